# LANE FLOW
FLOW_HOME ?= /opt/orfs/flow
LANE_WORK ?= $(CURDIR)/build/lane
LANE_VARIANT ?= base
LANE_RESULTS = $(LANE_WORK)/results/asap7/mee_lane/$(LANE_VARIANT)
LANE_LOGS = $(LANE_WORK)/logs/asap7/mee_lane/$(LANE_VARIANT)
LANE_PLACED = $(LANE_RESULTS)/3_place.odb

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the swap to SDFH expects DFFHQN everywhere.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(LANE_VARIANT) \
  NUM_CORES=8 DONT_USE_CELLS='$(LANE_DONT_USE)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract lane-early lane-check lane-check-fails lane-gate-fails

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

# CI stops here: the placement gate (flow/lane/check_setup.tcl) runs at the end of detailed placement.
lane-place: lane-floorplan
	$(LANE_ORFS) place
	@$(FLOW_HOME)/util/genElapsedTime.py -d $(LANE_LOGS) 2>/dev/null | tail -n 20 || true

# The gate must stop on a constraint that matches nothing.
lane-gate-fails: lane-place
	@if LANE_ODB=$(LANE_PLACED) LANE_SDC=tests/cases/lane_unmatched.sdc LANE_MODE=flow \
	  openroad -no_init -threads 8 -exit tests/cases/lane_gate.tcl > $(LANE_WORK)/gate_fails.log 2>&1; then \
	  echo "the placement gate passed tests/cases/lane_unmatched.sdc"; exit 1; \
	else \
	  grep "GATE FAIL" $(LANE_WORK)/gate_fails.log; echo "the placement gate stops on tests/cases/lane_unmatched.sdc, as it must"; \
	fi

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-grt: lane-cts
	$(LANE_ORFS) grt

lane-route: lane-grt
	$(LANE_ORFS) route

# Fill, extraction, the final database and the GDS
lane-final: lane-route
	$(LANE_ORFS) finish

# TIMING VIEWS
# One session a corner, from the SDC without a driving cell. The routed lane is the source once it
# exists, with the final stage's extracted parasitics. CI has only the placed lane.
LANE_CORNERS = slow typical fast
LANE_FINAL = $(LANE_RESULTS)/6_final.odb
LANE_ABSTRACT_SOURCE = $(if $(wildcard $(LANE_FINAL)),$(LANE_FINAL),$(LANE_PLACED))
LANE_ABSTRACT_SPEF = $(if $(wildcard $(LANE_FINAL)),$(wildcard $(LANE_RESULTS)/6_final.spef))
lane-abstract: lane-place
	mkdir -p $(LANE_WORK)/abstract
	@echo "lane abstract from $(LANE_ABSTRACT_SOURCE) $(LANE_ABSTRACT_SPEF)"
	for corner in $(LANE_CORNERS); do \
	  LANE_ODB=$(LANE_ABSTRACT_SOURCE) LANE_SPEF=$(LANE_ABSTRACT_SPEF) LANE_CORNER=$$corner LANE_VIEWS=$(LANE_WORK)/abstract LANE_ABSTRACT=1 LANE_MODE=func \
	  LANE_SDC=$(CURDIR)/constraints/mee_lane.sdc LANE_FLOW=$(CURDIR)/flow/lane FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads 8 -exit flow/lane/abstract.tcl > $(LANE_WORK)/abstract/$$corner.log 2>&1 \
	    || { tail -n 20 $(LANE_WORK)/abstract/$$corner.log; exit 1; }; \
	done

# EARLY SIGN-OFF AND FLOORPLAN CHECK
lane-early: lane-place
	signoff run signoff/mee_lane.toml --early $(LANE_PLACED) > $(LANE_WORK)/early.log 2>&1; status=$$?; \
	  cat $(LANE_WORK)/early.log; [ $$status -eq 0 ] && tail -n 1 $(LANE_WORK)/early.log | grep -q "SIGNOFF PARTIAL"

LANE_CHECK = LANE_CONFIG=flow/lane/config.mk openroad -no_init -threads 8 -exit scripts/check_floorplan.tcl

lane-check: lane-place
	LANE_ODB=$(LANE_PLACED) $(LANE_CHECK)

# The check must fail on a lane whose outline is moved off the top's M6 grid.
lane-check-fails: lane-place
	@if LANE_ODB=$(LANE_PLACED) LANE_EDIT=tests/cases/lane_off_grid.tcl $(LANE_CHECK) > $(LANE_WORK)/check_fails.log 2>&1; then \
	  echo "check_floorplan passed a lane off the track grid"; exit 1; \
	else \
	  grep "CHECK FAIL" $(LANE_WORK)/check_fails.log; echo "check_floorplan fails on tests/cases/lane_off_grid.tcl, as it must"; \
	fi
