# SCAN SHIFT SIMULATION
SCAN_BUILD := $(CURDIR)/build/scan
SCAN_MODELS := tests/models/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --jobs 8 $(addprefix --model ,$(SCAN_MODELS))
SCAN_LANE = --top mee_lane --netlist $(LANE_RESULTS)/6_final.v --chains 0-1:clk --reset rst_n
SCAN_ENGINE = --top mee_engine --netlist $(ENGINE_RESULTS)/6_final.v --netlist $(LANE_RESULTS)/6_final.v \
  --chains 0-15:clk 16:axil_clk --reset rst_n --reset axil_rst_n

.PHONY: scan-shift scan-shift-lane scan-shift-engine scan-shift-fails

# Until the engine's routed netlist exists, scan-shift fails on it.
scan-shift: scan-shift-lane scan-shift-engine

scan-shift-lane:
	$(SCAN_SHIFT) $(SCAN_LANE) --build $(SCAN_BUILD)/lane

scan-shift-engine:
	$(SCAN_SHIFT) $(SCAN_ENGINE) --build $(SCAN_BUILD)/engine

# The check must fail on a lane whose first scan flop has its scan enable tied low.
scan-shift-fails:
	@mkdir -p $(SCAN_BUILD)
	@if $(SCAN_SHIFT) $(SCAN_LANE) --edit tests/cases/scan_lost_enable.sed --build $(SCAN_BUILD)/lane_fails \
	  > $(SCAN_BUILD)/lane_fails.log 2>&1; then \
	  cat $(SCAN_BUILD)/lane_fails.log; echo "the scan shift check passed tests/cases/scan_lost_enable.sed"; exit 1; \
	elif grep "bits wrong" $(SCAN_BUILD)/lane_fails.log; then \
	  echo "the scan shift check fails on tests/cases/scan_lost_enable.sed, as it must"; \
	else \
	  cat $(SCAN_BUILD)/lane_fails.log; echo "the scan shift check stopped before it compared the chains"; exit 1; \
	fi
