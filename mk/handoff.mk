# HAND-OFF
# Views, netlists, parasitics, constraints and reports of the routed engine and its lane, taken
# from both levels' final databases and the committed files. Nothing here runs the flow.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_JOBS ?= 3
HANDOFF_LANE_VIEWS ?= $(if $(ENGINE_LANE_VIEWS),$(abspath $(ENGINE_LANE_VIEWS)),$(LANE_WORK)/abstract)
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff
HANDOFF_FLAT ?= $(CURDIR)/build/flat
# make engine-bus-plan prints its tables into the flow's run log.
HANDOFF_BUS_PLAN ?= $(ENGINE_LOGS)/run.log
HANDOFF_CASES ?= $(CURDIR)/build/handoff_cases

HANDOFF_INPUTS = FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_JOBS=$(HANDOFF_JOBS) \
	ENGINE_RESULTS=$(abspath $(ENGINE_RESULTS)) LANE_RESULTS=$(abspath $(LANE_RESULTS)) \
	HANDOFF_LANE_VIEWS=$(abspath $(HANDOFF_LANE_VIEWS)) HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) \
	HANDOFF_FLAT=$(abspath $(HANDOFF_FLAT)) HANDOFF_BUS_PLAN=$(abspath $(HANDOFF_BUS_PLAN))

.PHONY: handoff handoff-fails handoff-sdc handoff-sdc-check-fails

handoff:
	@$(HANDOFF_INPUTS) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) bash scripts/handoff/handoff.sh

# The read-back must stop on an SDC that names a port the engine does not have, and the hand-off
# must stop, naming the file, when an input is missing.
handoff-fails:
	@mkdir -p $(HANDOFF_CASES)
	@if env -u ENGINE_MODE -u ENGINE_SCAN_EN -u ENGINE_ABSTRACT FLOW_HOME=$(FLOW_HOME) HANDOFF_CHECK=sdc HANDOFF_LEVEL=mee_engine \
	  HANDOFF_CORNER=slow HANDOFF_LANE_LEF=$(abspath $(HANDOFF_LANE_VIEWS))/mee_lane.lef \
	  HANDOFF_LANE_LIB=$(abspath $(HANDOFF_LANE_VIEWS))/mee_lane_slow.lib HANDOFF_NETLIST=$(abspath $(ENGINE_RESULTS))/6_final.v \
	  HANDOFF_SDC=$(CURDIR)/tests/cases/handoff_unmatched.sdc \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/readback.tcl > $(HANDOFF_CASES)/unmatched.log 2>&1; then \
	  echo "the read-back passed tests/cases/handoff_unmatched.sdc"; exit 1; \
	elif grep -q "^HANDOFF FAIL .*egr_vaild" $(HANDOFF_CASES)/unmatched.log; then \
	  grep "^HANDOFF FAIL" $(HANDOFF_CASES)/unmatched.log; \
	  echo "the read-back fails on tests/cases/handoff_unmatched.sdc, as it must"; \
	else \
	  echo "the read-back failed on tests/cases/handoff_unmatched.sdc, but not on egr_vaild"; tail -n 5 $(HANDOFF_CASES)/unmatched.log; exit 1; \
	fi
	@if $(HANDOFF_INPUTS) HANDOFF_LANE_VIEWS=$(HANDOFF_CASES)/no_views HANDOFF_DIR=$(HANDOFF_CASES)/missing \
	  bash scripts/handoff/handoff.sh > $(HANDOFF_CASES)/missing.log 2>&1; then \
	  echo "the hand-off passed without the lane's views"; exit 1; \
	elif grep -q "missing: $(HANDOFF_CASES)/no_views/mee_lane.lef" $(HANDOFF_CASES)/missing.log; then \
	  grep "missing:\|HANDOFF FAIL" $(HANDOFF_CASES)/missing.log; \
	  echo "the hand-off stops on missing lane views, naming them, as it must"; \
	else \
	  echo "the hand-off failed without the lane's views, but named no missing file"; tail -n 5 $(HANDOFF_CASES)/missing.log; exit 1; \
	fi

# STANDALONE CONSTRAINTS
# The mode SDCs without the sign-off helper, and their read-back, for the levels given and in a
# folder of their own. The flow's extraction stands for every corner, and the constraints are
# the work tree's.
HANDOFF_SDC_DIR ?= $(CURDIR)/build/handoff_sdc
HANDOFF_SDC_LEVELS ?= mee_engine mee_lane

handoff-sdc:
	@rm -rf $(HANDOFF_SDC_DIR) && mkdir -p $(HANDOFF_SDC_DIR)/spef $(HANDOFF_SDC_DIR)/lib
	@for level in $(HANDOFF_SDC_LEVELS); do \
	  results=$$([ $$level = mee_engine ] && echo $(abspath $(ENGINE_RESULTS)) || echo $(abspath $(LANE_RESULTS))); \
	  for corner in SS TT FF; do ln -s $$results/6_final.spef $(HANDOFF_SDC_DIR)/spef/$${level}_$$corner.spef; done; \
	  $(PYTHON) scripts/handoff/modes.py signoff/$$level.toml $$level $(HANDOFF_SDC_DIR)/sdc > /dev/null || exit 1; \
	done
	@for corner in slow typical fast; do ln -s $(abspath $(HANDOFF_LANE_VIEWS))/mee_lane_$$corner.lib $(HANDOFF_SDC_DIR)/lib/; done
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_SDC_DIR) HANDOFF_SDC_LEVELS='$(HANDOFF_SDC_LEVELS)' \
	  ENGINE_RESULTS=$(abspath $(ENGINE_RESULTS)) LANE_RESULTS=$(abspath $(LANE_RESULTS)) bash scripts/handoff/standalone_sdc.sh

# The standalone read-back must refuse a file that still sources the helper, before it reads it,
# and a standalone file of the lane's functional mode with one budget moved by 0.1 ps.
handoff-sdc-check-fails:
	@mkdir -p $(HANDOFF_CASES)
	@if FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=mee_lane HANDOFF_CORNER=slow HANDOFF_ODB=$(abspath $(LANE_RESULTS))/6_final.odb \
	  HANDOFF_SPEF=$(abspath $(LANE_RESULTS))/6_final.spef HANDOFF_SDC=$(CURDIR)/tests/cases/standalone_with_helper.sdc \
	  HANDOFF_REFERENCE=$(HANDOFF_CASES)/no_reference \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/sdc_readback.tcl > $(HANDOFF_CASES)/standalone_with_helper.log 2>&1; then \
	  echo "the standalone read-back passed tests/cases/standalone_with_helper.sdc"; exit 1; \
	elif grep -q "^HANDOFF FAIL .*sources a file: source /opt/signoff/sdc.tcl" $(HANDOFF_CASES)/standalone_with_helper.log \
	    && grep -q "^HANDOFF FAIL .*calls the helper" $(HANDOFF_CASES)/standalone_with_helper.log; then \
	  grep "^HANDOFF FAIL" $(HANDOFF_CASES)/standalone_with_helper.log; \
	  echo "the standalone read-back refuses tests/cases/standalone_with_helper.sdc, as it must"; \
	else \
	  echo "the standalone read-back failed on tests/cases/standalone_with_helper.sdc, but not on the helper"; \
	  tail -n 5 $(HANDOFF_CASES)/standalone_with_helper.log; exit 1; \
	fi
	@rm -rf $(HANDOFF_CASES)/standalone && mkdir -p $(HANDOFF_CASES)/standalone
	@$(PYTHON) scripts/handoff/modes.py signoff/mee_lane.toml mee_lane $(HANDOFF_CASES)/standalone/sdc > /dev/null
	@env -u LANE_MODE -u LANE_ABSTRACT FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=mee_lane HANDOFF_CORNER=slow \
	  HANDOFF_ODB=$(abspath $(LANE_RESULTS))/6_final.odb HANDOFF_SPEF=$(abspath $(LANE_RESULTS))/6_final.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_CASES)/standalone/sdc/mode_mee_lane_func.sdc \
	  HANDOFF_STANDALONE=$(HANDOFF_CASES)/standalone/reference/standalone.sdc HANDOFF_REFERENCE=$(HANDOFF_CASES)/standalone/reference \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/standalone_sdc.tcl > $(HANDOFF_CASES)/standalone/reference.log 2>&1 \
	  || { echo "no reference session for the moved budget"; tail -n 5 $(HANDOFF_CASES)/standalone/reference.log; exit 1; }
	@sed -f tests/cases/standalone_moved_budget.sed $(HANDOFF_CASES)/standalone/reference/standalone.sdc > $(HANDOFF_CASES)/standalone/moved_budget.sdc
	@if cmp -s $(HANDOFF_CASES)/standalone/reference/standalone.sdc $(HANDOFF_CASES)/standalone/moved_budget.sdc; then \
	  echo "tests/cases/standalone_moved_budget.sed moved no budget"; exit 1; \
	fi
	@if FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=mee_lane HANDOFF_CORNER=slow HANDOFF_ODB=$(abspath $(LANE_RESULTS))/6_final.odb \
	  HANDOFF_SPEF=$(abspath $(LANE_RESULTS))/6_final.spef HANDOFF_SDC=$(HANDOFF_CASES)/standalone/moved_budget.sdc \
	  HANDOFF_REFERENCE=$(HANDOFF_CASES)/standalone/reference \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/sdc_readback.tcl > $(HANDOFF_CASES)/standalone/moved_budget.log 2>&1; then \
	  echo "the standalone read-back passed a budget moved by 0.1 ps"; exit 1; \
	elif grep -q "^HANDOFF FAIL .*constraints only with the helper, first: set_input_delay 636.3000 .*in_" $(HANDOFF_CASES)/standalone/moved_budget.log; then \
	  grep "^HANDOFF FAIL" $(HANDOFF_CASES)/standalone/moved_budget.log | cut -c 1-240; \
	  echo "the standalone read-back fails on a budget moved by 0.1 ps, as it must"; \
	else \
	  echo "the standalone read-back failed on the moved budget, but not on its port delays"; \
	  tail -n 5 $(HANDOFF_CASES)/standalone/moved_budget.log; exit 1; \
	fi
