# FLAT TIMING
# One sta session for each corner and mode, on both levels' final netlists and SPEFs. With
# FLAT_DEVELOPMENT=1 the top comes from its placed database instead, with estimated parasitics and
# ideal clocks, and nothing it prints is a sign-off figure.
FLAT_BUILD := $(CURDIR)/build/flat
FLAT_DEVELOPMENT ?= 0
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_JOBS ?= 2
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_OUT = $(FLAT_BUILD)/development
FLAT_TOP_NETLIST = $(FLAT_OUT)/mee_engine.v
FLAT_TOP_SPEF = $(FLAT_OUT)/mee_engine.spef
FLAT_TOP_INPUTS = $(FLAT_TOP_NETLIST)
else
# The final netlists and the corners' extractions that the sign-off runs wrote
FLAT_OUT = $(FLAT_BUILD)
FLAT_TOP_NETLIST = $(CURDIR)/build/signoff/mee_engine/layout/final.v
FLAT_TOP_SPEF = $(CURDIR)/build/signoff/mee_engine/parasitics/%CORNER%.spef
FLAT_TOP_INPUTS =
endif
FLAT_LANE_NETLIST = $(CURDIR)/build/signoff/mee_lane/layout/final.v
FLAT_LANE_SPEF = $(CURDIR)/build/signoff/mee_lane/parasitics/%CORNER%.spef
FLAT_STA = FLOW_HOME=$(FLOW_HOME) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	sta -no_splash -threads 4 -exit $(CURDIR)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-fails lane-boundary figures-data figures figures-fails

# Placed top's netlist and estimated SPEF
$(FLAT_BUILD)/development/mee_engine.v: $(wildcard $(ENGINE_RESULTS)/3_place.odb)
	@mkdir -p $(FLAT_BUILD)/development
	FLOW_HOME=$(FLOW_HOME) FLAT_DEVELOPMENT_ODB=$(ENGINE_RESULTS)/3_place.odb \
	  FLAT_DEVELOPMENT_NETLIST=$@ FLAT_DEVELOPMENT_SPEF=$(FLAT_BUILD)/development/mee_engine.spef \
	  openroad -no_init -threads 4 -exit scripts/flat_development_top.tcl > $(FLAT_BUILD)/development/development_top.log 2>&1 \
	  || { tail -n 20 $(FLAT_BUILD)/development/development_top.log; rm -f $@; exit 1; }

# FLAT_JOBS sessions run side by side (about 6 GB each), and a corner's modes finish before the next corner starts.
flat-timing: $(FLAT_TOP_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@status=0; rm -f $(FLAT_OUT)/summary.txt; \
	for corner in $(FLAT_CORNERS); do \
	  start=$$(date +%s); pids=""; \
	  for mode in $(FLAT_MODES); do \
	    mkdir -p $(FLAT_OUT)/$${corner}_$$mode; rm -f $(FLAT_OUT)/$${corner}_$$mode/summary.txt; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode ENGINE_MODE=$$mode ENGINE_SCAN_EN=free FLAT_SDC=$(CURDIR)/constraints/mee_engine_$$mode.sdc \
	      FLAT_REPORTS=$(FLAT_OUT)/$${corner}_$$mode $(FLAT_STA) > $(FLAT_OUT)/$${corner}_$$mode/sta.log 2>&1 & \
	    pids="$$pids $$!"; \
	    if [ $$(echo $$pids | wc -w) -ge $(FLAT_JOBS) ]; then \
	      for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
	    fi; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  echo "corner $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    summary=$(FLAT_OUT)/$${corner}_$$mode/summary.txt; \
	    if [ -f $$summary ]; then cat $$summary; else echo "FLAT FAIL $$corner $$mode: no summary, see $(FLAT_OUT)/$${corner}_$$mode/sta.log"; status=1; fi; \
	    echo; \
	  done; \
	done > $(FLAT_OUT)/summary.txt; \
	echo "flat timing: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# Each lane's worst boundary paths as the top's sign-off reads them, with the lanes' timing views, beside
# flat timing's (make flat-timing first). The table goes to $(FLAT_OUT)/lane_boundary.txt.
FLAT_LANE_VIEWS ?= $(LANE_WORK)/abstract
lane-boundary:
	@for corner in slow fast; do \
	  mkdir -p $(FLAT_OUT)/views_$${corner}_func; \
	  FLAT_CORNER=$$corner FLAT_MODE=func ENGINE_MODE=func ENGINE_SCAN_EN=free FLAT_SDC=$(CURDIR)/constraints/mee_engine_func.sdc \
	    FLAT_LANE_VIEWS=$(abspath $(FLAT_LANE_VIEWS)) FLAT_REPORTS=$(FLAT_OUT)/views_$${corner}_func $(FLAT_STA) \
	    > $(FLAT_OUT)/views_$${corner}_func/sta.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/lane_boundary.py $(FLAT_OUT)/views_slow_func/summary.txt $(FLAT_OUT)/views_fast_func/summary.txt \
	  $(FLAT_OUT)/slow_func/summary.txt $(FLAT_OUT)/fast_func/summary.txt | tee $(FLAT_OUT)/lane_boundary.txt

# Each case must make the check fail for its own reason: a late output delay on egr_valid must show
# as a failing setup endpoint there, and a lane read without its SPEF as unannotated drivers in that lane.
flat-timing-fails: $(FLAT_TOP_INPUTS)
	@mkdir -p $(FLAT_OUT)/case_late_egress $(FLAT_OUT)/case_lane_without_spef
	@FLAT_CORNER=slow FLAT_MODE=func ENGINE_MODE=func FLAT_SDC=$(CURDIR)/constraints/mee_engine_func.sdc \
	  FLAT_CASE_SDC=$(CURDIR)/tests/cases/flat_late_egress.sdc FLAT_REPORTS=$(FLAT_OUT)/case_late_egress \
	  $(FLAT_STA) > $(FLAT_OUT)/case_late_egress/sta.log 2>&1 & egress=$$!; \
	FLAT_CORNER=slow FLAT_MODE=func ENGINE_MODE=func FLAT_SDC=$(CURDIR)/constraints/mee_engine_func.sdc \
	  FLAT_CASE=$(CURDIR)/tests/cases/flat_lane_without_spef.tcl FLAT_REPORTS=$(FLAT_OUT)/case_lane_without_spef \
	  $(FLAT_STA) > $(FLAT_OUT)/case_lane_without_spef/sta.log 2>&1 & spef=$$!; \
	status=0; \
	if wait $$egress; then \
	  echo "flat timing passed tests/cases/flat_late_egress.sdc"; status=1; \
	elif grep -q "^setup .* egr_valid$$" $(FLAT_OUT)/case_late_egress/failing_endpoints.txt 2>/dev/null; then \
	  grep "FLAT FAIL setup" $(FLAT_OUT)/case_late_egress/summary.txt; grep "^setup .* egr_valid$$" $(FLAT_OUT)/case_late_egress/failing_endpoints.txt; \
	  echo "flat timing fails on tests/cases/flat_late_egress.sdc, as it must"; \
	else \
	  echo "flat timing failed on tests/cases/flat_late_egress.sdc, but not at egr_valid"; tail -n 5 $(FLAT_OUT)/case_late_egress/sta.log; status=1; \
	fi; \
	if wait $$spef; then \
	  echo "flat timing passed tests/cases/flat_lane_without_spef.tcl"; status=1; \
	elif grep -q "^FLAT FAIL parasitics: u_lane_5: " $(FLAT_OUT)/case_lane_without_spef/summary.txt 2>/dev/null; then \
	  grep "^FLAT FAIL parasitics" $(FLAT_OUT)/case_lane_without_spef/summary.txt; \
	  echo "flat timing fails on tests/cases/flat_lane_without_spef.tcl, as it must"; \
	else \
	  echo "flat timing failed on tests/cases/flat_lane_without_spef.tcl, but not on u_lane_5's parasitics"; tail -n 5 $(FLAT_OUT)/case_lane_without_spef/sta.log; status=1; \
	fi; \
	exit $$status

# LANE CLOCK PINS
# Each lane pin's rising edge and the latency inside each lane in flat timing (func, SS and FF), against
# the lane's views (scripts/lane_clock_pins.tcl). Not part of make signoff; run after it.
LANE_CLOCK_OUT = $(FLAT_OUT)/lane_clock_pins
LANE_CLOCK_VIEWS = $(if $(ENGINE_LANE_VIEWS),$(abspath $(ENGINE_LANE_VIEWS)),$(LANE_WORK)/abstract)
LANE_CLOCK_STA = FLAT_MODE=func ENGINE_MODE=func ENGINE_SCAN_EN=free FLAT_SDC=$(CURDIR)/constraints/mee_engine_func.sdc \
	FLAT_CASE=$(CURDIR)/scripts/lane_clock_pins.tcl LANE_CLOCK_VIEWS=$(LANE_CLOCK_VIEWS) \
	LANE_CLOCK_SDC=$(CURDIR)/constraints/mee_lane.sdc $(FLAT_STA)

.PHONY: lane-clock-pins lane-clock-pins-fails
lane-clock-pins: $(FLAT_TOP_INPUTS)
	@status=0; pids=""; \
	for corner in slow fast; do \
	  mkdir -p $(LANE_CLOCK_OUT)/$$corner; rm -f $(LANE_CLOCK_OUT)/$$corner/lane_clock_pins.txt; \
	  FLAT_CORNER=$$corner FLAT_REPORTS=$(LANE_CLOCK_OUT)/$$corner $(LANE_CLOCK_STA) > $(LANE_CLOCK_OUT)/$$corner/sta.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for corner in slow fast; do \
	  report=$(LANE_CLOCK_OUT)/$$corner/lane_clock_pins.txt; \
	  if [ ! -f $$report ]; then echo "LANE CLOCK FAIL $$corner: no report, see $(LANE_CLOCK_OUT)/$$corner/sta.log"; status=1; \
	  else cat $$report; [ "$$(tail -n 1 $$report)" = "LANE CLOCK PASS" ] || status=1; fi; \
	done; \
	exit $$status

# The failing case: 60 fF on each lane pin's net at SS
lane-clock-pins-fails: $(FLAT_TOP_INPUTS)
	@mkdir -p $(LANE_CLOCK_OUT)/case_load; rm -f $(LANE_CLOCK_OUT)/case_load/lane_clock_pins.txt
	@FLAT_CORNER=slow FLAT_REPORTS=$(LANE_CLOCK_OUT)/case_load LANE_CLOCK_BAD=load $(LANE_CLOCK_STA) \
	  > $(LANE_CLOCK_OUT)/case_load/sta.log 2>&1; \
	report=$(LANE_CLOCK_OUT)/case_load/lane_clock_pins.txt; \
	if [ ! -f $$report ]; then echo "no report on the failing case, see $(LANE_CLOCK_OUT)/case_load/sta.log"; exit 1; fi; \
	cat $$report; \
	if grep -q "^LANE CLOCK FAIL u_lane_[0-9]*/clk edge" $$report; then echo "the lane clock check fails on 60 fF at the lane pins, as it must"; \
	else echo "the lane clock check did not fail on the pins' edges with 60 fF at the lane pins"; exit 1; fi

# DESIGN FIGURES
# Vt share, outline and clocks of the lane and the top, one openroad session for each level and corner.
# The top's lane views are those its flow reads.
FIGURES_OUT = $(FLAT_OUT)/figures
FIGURES_LANE_VIEWS = $(if $(ENGINE_LANE_VIEWS),$(abspath $(ENGINE_LANE_VIEWS)),$(LANE_WORK)/abstract)
ifeq ($(FLAT_DEVELOPMENT),1)
FIGURES_TOP = FIGURES_ODB=$(ENGINE_RESULTS)/3_place.odb FIGURES_SPEF=
FIGURES_OPTIONS = --development
else
FIGURES_TOP = FIGURES_ODB=$(ENGINE_RESULTS)/6_final.odb FIGURES_SPEF=$(ENGINE_RESULTS)/6_final.spef
FIGURES_OPTIONS =
endif
FIGURES_LANE = FIGURES_ODB=$(LANE_RESULTS)/6_final.odb FIGURES_SPEF=$(LANE_RESULTS)/6_final.spef
FIGURES_SESSION = FLOW_HOME=$(FLOW_HOME) LANE_MODE=func LANE_ABSTRACT=0 ENGINE_MODE=func FIGURES_LANE_VIEWS=$(FIGURES_LANE_VIEWS) \
	openroad -no_init -threads 4 -exit $(CURDIR)/scripts/figures.tcl

figures-data:
	@mkdir -p $(FIGURES_OUT)
	@status=0; pids=""; \
	for corner in slow fast; do \
	  rm -f $(FIGURES_OUT)/lane_$$corner.txt $(FIGURES_OUT)/top_$$corner.txt; \
	  $(FIGURES_LANE) FIGURES_LEVEL=lane FIGURES_CORNER=$$corner FIGURES_SDC=$(CURDIR)/constraints/mee_lane.sdc \
	    FIGURES_OUT=$(FIGURES_OUT)/lane_$$corner.txt $(FIGURES_SESSION) > $(FIGURES_OUT)/lane_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  $(FIGURES_TOP) FIGURES_LEVEL=top FIGURES_CORNER=$$corner FIGURES_SDC=$(CURDIR)/constraints/mee_engine_func.sdc \
	    FIGURES_OUT=$(FIGURES_OUT)/top_$$corner.txt $(FIGURES_SESSION) > $(FIGURES_OUT)/top_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h -A3 "^\[ERROR\|^Error" $(FIGURES_OUT)/*.log; fi

figures: figures-data
	@$(PYTHON) scripts/figures.py $(FIGURES_OPTIONS) $(FIGURES_OUT) > $(FIGURES_OUT)/summary.txt; status=$$?; \
	cat $(FIGURES_OUT)/summary.txt; exit $$status

# A 5% limit must fail on the lane's SLVT share, and a clock root tolerance of 0.01% on the root.
figures-fails: figures-data
	@if $(PYTHON) scripts/figures.py --slvt-limit 5 $(FIGURES_OPTIONS) $(FIGURES_OUT) > $(FIGURES_OUT)/fails.txt; then \
	  echo "figures passed a 5% SLVT limit"; exit 1; \
	elif grep "^FIGURES FAIL: lane: SLVT share" $(FIGURES_OUT)/fails.txt; then \
	  echo "figures fail on the lane's SLVT share under a 5% limit, as they must"; \
	else \
	  echo "figures failed under a 5% limit, but not on the lane's SLVT share"; cat $(FIGURES_OUT)/fails.txt; exit 1; \
	fi
	@if $(PYTHON) scripts/figures.py --root-tolerance 0.01 $(FIGURES_OPTIONS) $(FIGURES_OUT) > $(FIGURES_OUT)/fails_root.txt; then \
	  echo "figures passed a clock root tolerance of 0.01%"; exit 1; \
	elif grep "^FIGURES FAIL: top: clk root" $(FIGURES_OUT)/fails_root.txt; then \
	  echo "figures fail on the clock root under a 0.01% tolerance, as they must"; \
	else \
	  echo "figures failed under a 0.01% root tolerance, but not on the root"; cat $(FIGURES_OUT)/fails_root.txt; exit 1; \
	fi
