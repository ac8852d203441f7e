# ENGINE FLOORPLAN CHECK
# Reads the lane placements back from the placed top. Like flat timing and the figures, it reads
# whatever database it is given and runs no part of the flow first.
ENGINE_FLOORPLAN_ODB ?= $(ENGINE_RESULTS)/3_place.odb
ENGINE_FLOORPLAN_CHECK = ENGINE_CONFIG=flow/engine/config.mk ENGINE_DIE=flow/engine/die.awk \
	openroad -no_init -threads 2 -exit scripts/check_engine_floorplan.tcl

.PHONY: engine-floorplan-check engine-floorplan-check-fails engine-clock-census engine-clock-census-fails engine-clock-branches

engine-floorplan-check:
	ENGINE_ODB=$(ENGINE_FLOORPLAN_ODB) $(ENGINE_FLOORPLAN_CHECK)

# The check must fail on lane 6 moved off the top's tracks by a fraction of a track.
engine-floorplan-check-fails:
	@mkdir -p $(ENGINE_BUILD)
	@if ENGINE_ODB=$(ENGINE_FLOORPLAN_ODB) ENGINE_EDIT=tests/cases/engine_lane_off_grid.tcl $(ENGINE_FLOORPLAN_CHECK) \
	  > $(ENGINE_BUILD)/floorplan_check_fails.log 2>&1; then \
	  echo "check_engine_floorplan passed a lane off the top's tracks"; exit 1; \
	elif grep -q "^CHECK FAIL: u_lane_6: .* off the top's M5 tracks" $(ENGINE_BUILD)/floorplan_check_fails.log \
	  && grep -q "^CHECK FAIL: u_lane_6: .* off the top's M6 tracks" $(ENGINE_BUILD)/floorplan_check_fails.log; then \
	  grep "CHECK FAIL" $(ENGINE_BUILD)/floorplan_check_fails.log; \
	  echo "check_engine_floorplan fails on tests/cases/engine_lane_off_grid.tcl, as it must"; \
	else \
	  echo "check_engine_floorplan failed on tests/cases/engine_lane_off_grid.tcl, but not on u_lane_6's tracks"; \
	  tail -n 5 $(ENGINE_BUILD)/floorplan_check_fails.log; exit 1; \
	fi

# CLOCK CENSUS
# Hold buffers by cause and zone, tree insertion, register group arrivals, the unshared clock paths
# of the crossings and the clock OCV of the lane bus stages, one session a corner side by side. By
# default on the routed top with sign-off's extraction (about 2 minutes). An empty
# ENGINE_CENSUS_SPEF estimates the wires instead, from the global routes for a 5_* stage and from
# placement otherwise, with the engine flow's LAYER_PARASITICS_FILE, for example
#   make engine-clock-census ENGINE_CENSUS_STAGE=4_cts ENGINE_CENSUS_SPEF=
# Earlier stage databases tell the stage of each hold buffer.
ENGINE_CENSUS = $(ENGINE_BUILD)/census
ENGINE_CENSUS_STAGE ?= 6_final
ENGINE_CENSUS_SPEF ?= $(CURDIR)/build/signoff/mee_engine/parasitics/%CORNER%.spef
ENGINE_CENSUS_ESTIMATE = $(if $(filter 5_%,$(ENGINE_CENSUS_STAGE)),global_route,placement)
ENGINE_CENSUS_STAGES = $(strip \
	$(if $(filter 5_% 6_%,$(ENGINE_CENSUS_STAGE)),tree=$(ENGINE_RESULTS)/4_cts.odb) \
	$(if $(filter-out 5_1_grt,$(filter 5_% 6_%,$(ENGINE_CENSUS_STAGE))),global_route=$(ENGINE_RESULTS)/5_1_grt.odb))
ENGINE_CENSUS_SESSION = CENSUS_RC=$(CURDIR)/flow/lane/rc.tcl CENSUS_LANE_VIEWS=$(abspath $(FLAT_LANE_VIEWS)) \
	CENSUS_SDC=$(CURDIR)/constraints/mee_engine_func.sdc openroad -no_init -threads 2 -exit scripts/clock_census.tcl
engine-clock-census:
	@mkdir -p $(ENGINE_CENSUS)
	@status=0; pids=""; for corner in slow fast; do \
	  CENSUS_CORNER=$$corner CENSUS_REPORTS=$(ENGINE_CENSUS) CENSUS_ODB=$(ENGINE_RESULTS)/$(ENGINE_CENSUS_STAGE).odb \
	    CENSUS_SPEF=$(ENGINE_CENSUS_SPEF) CENSUS_ESTIMATE=$(ENGINE_CENSUS_ESTIMATE) CENSUS_STAGES="$(ENGINE_CENSUS_STAGES)" \
	    $(ENGINE_CENSUS_SESSION) > $(ENGINE_CENSUS)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(ENGINE_CENSUS)/slow/summary.txt $(ENGINE_CENSUS)/fast/summary.txt; exit $$status

# The census must stop on a tree database whose lane clock pins hang on no clock net.
ENGINE_CENSUS_FAILS = $(ENGINE_BUILD)/census_fails
engine-clock-census-fails:
	@mkdir -p $(ENGINE_CENSUS_FAILS)
	@if CENSUS_CORNER=fast CENSUS_REPORTS=$(ENGINE_CENSUS_FAILS) CENSUS_ODB=$(ENGINE_RESULTS)/4_cts.odb CENSUS_SPEF= \
	  CENSUS_EDIT=tests/cases/census_lanes_unclocked.tcl $(ENGINE_CENSUS_SESSION) > $(ENGINE_CENSUS_FAILS)/fast.log 2>&1; then \
	  echo "clock_census passed a top without lane clock pins"; exit 1; \
	elif grep -q "^CENSUS ERROR: lane clock pins: 0 of the 8" $(ENGINE_CENSUS_FAILS)/fast.log; then \
	  grep "CENSUS ERROR" $(ENGINE_CENSUS_FAILS)/fast.log; \
	  echo "clock_census fails on tests/cases/census_lanes_unclocked.tcl, as it must"; \
	else \
	  echo "clock_census failed on tests/cases/census_lanes_unclocked.tcl, but not on the lane clock pins"; \
	  tail -n 5 $(ENGINE_CENSUS_FAILS)/fast.log; exit 1; \
	fi

# REGISTER TREE BRANCHES
# Load and slew of the register tree's level-3 branches on the routed top, and the same with every
# branch resized in the timer only (scripts/clock_branches.tcl), at the slow and typical corners.
ENGINE_BRANCHES = $(ENGINE_BUILD)/branches
engine-clock-branches:
	@mkdir -p $(ENGINE_BRANCHES)
	@status=0; pids=""; for corner in slow typical; do \
	  BRANCH_CORNER=$$corner BRANCH_REPORTS=$(ENGINE_BRANCHES) BRANCH_ODB=$(ENGINE_RESULTS)/6_final.odb \
	    BRANCH_SPEF=$(CURDIR)/build/signoff/mee_engine/parasitics/%CORNER%.spef \
	    BRANCH_LANE_VIEWS=$(abspath $(FLAT_LANE_VIEWS)) BRANCH_SDC=$(CURDIR)/constraints/mee_engine_func.sdc \
	    openroad -no_init -threads 2 -exit scripts/clock_branches.tcl > $(ENGINE_BRANCHES)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(ENGINE_BRANCHES)/slow.txt $(ENGINE_BRANCHES)/typical.txt; exit $$status

# EAST ZONE DROP MAP
# Drop maps of the east zone (x from 500 um to the edge, y 140 to 260 um: the egress merger and
# the east pins) from the voltage tables of the engine's last sign-off run.
ENGINE_IR_MAP = build/engine/ir_map
ENGINE_IR_TABLES ?= build/signoff/mee_engine/ir
.PHONY: engine-ir-map
engine-ir-map:
	@mkdir -p $(ENGINE_IR_MAP)
	@for net in VSS VDD; do \
	  python3 scripts/ir_map.py $(ENGINE_IR_TABLES)/$$net.voltage.csv $$net 0.7 500 140 563.7 260 \
	    $(ENGINE_IR_MAP)/east_$$net.png || exit 1; \
	done
