ENGINE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ENGINE_FLOW := $(ENGINE_ROOT)/flow/engine

export DESIGN_NAME     = mee_engine
export DESIGN_NICKNAME = mee_engine
export PLATFORM        = asap7

# LANE VIEWS
# Lane flow's abstract, or a folder given to make
LANE_VIEWS ?= $(ENGINE_ROOT)/build/lane/abstract
LANE_GDS ?= $(ENGINE_ROOT)/build/lane/results/asap7/mee_lane/base/6_final.gds
export LANE_LEF       = $(LANE_VIEWS)/mee_lane.lef
export LANE_SLOW_LIB  = $(LANE_VIEWS)/mee_lane_slow.lib
export LANE_FAST_LIB  = $(LANE_VIEWS)/mee_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export ADDITIONAL_GDS  = $(LANE_GDS)

# SYNTHESIS
# Lane as a black box
ENGINE_UNITS = clock_gate reset_synchronizer ingress_port dispatcher lane_dock counter_table_port \
	egress_merger axil_regs key_commit mee_engine
export VERILOG_FILES = $(foreach unit,$(ENGINE_UNITS),$(ENGINE_ROOT)/rtl/$(unit).sv)
export SDC_FILE      = $(ENGINE_ROOT)/constraints/mee_engine_func.sdc
export ENGINE_SDC    = $(SDC_FILE)
export ENGINE_MODE   = flow
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mee_lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
# No stock adder map: its ripple chains took 1.6 ns on the 64-bit sequence counter, where Yosys
# maps Kogge-Stone carry logic without it.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# FLOORPLAN
# Sizes in um, lane outline from its LEF. The spine is as tall as the west zone's fence, so that
# the dispatcher's outputs run straight into it rather than over the first lane column.
export ENGINE_WEST_ZONE = 100
export ENGINE_EAST_ZONE = 30
export ENGINE_CHANNEL = 8
export ENGINE_SPINE   = 90
ENGINE_GEOMETRY := $(shell awk -v west_zone=$(ENGINE_WEST_ZONE) -v east_zone=$(ENGINE_EAST_ZONE) -v channel=$(ENGINE_CHANNEL) -v spine=$(ENGINE_SPINE) -f $(ENGINE_FLOW)/die.awk $(LANE_LEF) 2>/dev/null)
export DIE_AREA  = 0 0 $(word 1,$(ENGINE_GEOMETRY)) $(word 3,$(ENGINE_GEOMETRY))
export CORE_AREA = 0 0.27 $(word 1,$(ENGINE_GEOMETRY)) $(word 2,$(ENGINE_GEOMETRY))
export ENGINE_COLUMNS = $(wordlist 4,7,$(ENGINE_GEOMETRY))
export ENGINE_ROWS    = $(wordlist 8,9,$(ENGINE_GEOMETRY))
export ENGINE_WEST_UNITS = u_core_reset|u_axil_reset|u_ingress_port|u_dispatcher|u_counter_table_port|u_key_commit|u_axil_regs
export ENGINE_EAST_UNITS = u_egress_merger
export ENGINE_DOCKS = dock.[0-7]..u_lane_dock
export ENGINE_STRIP = 6
# The west zone's strip is wider: every lane bus leaves the zone there and turns into the spine's
# height, between the zone's densest cells and the first lane column.
export ENGINE_WEST_STRIP = 20
export ENGINE_DOCK_HEIGHT = 8
export ENGINE_FENCE_DENSITY = 0.5
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/scan_swap.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
# Row halo of half a channel, so no cell or tap lands in the channels; a placement blockage would
# count in every fence's area.
export MACRO_ROWS_HALO_X = $(shell echo "$(ENGINE_CHANNEL) / 2" | bc -l)
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/east_straps.tcl

# PINS
export ENGINE_PINS = $(ENGINE_FLOW)/pins.tcl
export ENGINE_PIN_LAYERS = M4 M6
export IO_PLACER_H = $(ENGINE_PIN_LAYERS)
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
# Off: it inflates the dispatcher past its fence; congestion is judged at global route
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/scan_stitch.tcl
export ENGINE_SCAN_ENABLE_TREE ?= 1
ifeq ($(ENGINE_SCAN_ENABLE_TREE),1)
export PRE_RESIZE_TCL = $(ENGINE_FLOW)/scan_enable_tree.tcl
endif
export PRE_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/adopt.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/place_repair.tcl
# Repeaters over a lane reach the spine
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 170}

# CLOCK TREE
# Lane clock pins balanced against their views' insertion delay (202 to 258 ps), so lane and top
# port registers come out near one arrival. Fences come off first (pre_cts.tcl).
# ENGINE_CLOCK_TREE: shared (release 1.1: lanes and clock gates on one tree, registers behind a
# delay chain), merged (free registers in clusters on that tree, a last driver at each lane pin,
# lanes delayed to the registers) or grouped (lane trunk of its own, register groups scheduled to
# the lanes' arrival)
export ENGINE_CLOCK_TREE ?= merged
# Grouped tree: one register group at the lanes' arrival (single) or groups by hops from a lane
export ENGINE_CLOCK_GROUPS ?= single
ifeq ($(ENGINE_CLOCK_TREE),grouped)
# The builder balances the registers behind clock gates against the free ones by the gates'
# insertion delay; the lanes' trunk is rebuilt after it (lane_spine.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {$(CTS_BUF_LIST)}
endif
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(ENGINE_ROOT)/flow/lane/rc.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# Fifty rounds (the router's default), then routes kept with any overflow (pre_grt.tcl), so that a
# congested floorplan is judged from its map. The incremental routes after the repairs reroute
# only the nets that the repairs touched, so any overflow left by this route ends the stage
# (GRT-0116): it has to end at zero.
# No resistance-aware layer assignment, since its incremental route after the repair can end in
# congestion (GRT-0116), which only the first route is allowed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/pre_grt.tcl
# Hold repair with the kit's largest delay cell (hold_cells.tcl); empty for the platform's list
export ENGINE_HOLD_CELLS ?= HB4xp67_ASAP7_75t_R
# Repair at global route (pre_grt.tcl)
export SKIP_INCREMENTAL_REPAIR = 0
export ENGINE_GRT_SETUP_MARGIN = 20
# Then every net timed from its global route, with repair rounds while setup is under this margin
# (post_grt.tcl); engine run 36's detailed route took 43 ps more than that reading.
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/post_grt.tcl
export ENGINE_GRT_CHECK_MARGIN = 30
export ENGINE_GRT_CHECK_ROUNDS = 2
export ENGINE_MAX_FANOUT = 24
# No antenna repair, as the kit has no diode and the repair drops the routes that the extraction
# reads
export SKIP_ANTENNA_REPAIR = 1
# 25 rounds, since a route can still be converging at 15. A top that does not converge lists its
# violations.
export DETAILED_ROUTE_END_ITERATION = 25
# Supply vias under the ECO route's last M3 markers go, as those markers sit against supply via
# stacks (pdn_via_repair.tcl, after the router, from its report). Not the router's own
# -repair_pdn_vias: its check of the whole die after the route took the session over the
# machine's 47 GB (engine run 35). Both routes end with it and with cleanup rounds.
export ENGINE_PDN_VIA_LAYER = M3
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/post_drt.tcl

# ECO
# None where the first route meets these margins on the ECO's extraction, with no router marker
# and no slew, load or lane input miss; sign-off's fast corner read hold 2.9 ps under this
# extraction on engine run 17.
export ENGINE_ECO_SKIP_SETUP = 5
export ENGINE_ECO_SKIP_HOLD = 5
# Repair on the routed extraction (eco.tcl), with margins for what the new route takes back. Hold
# stays at 15 ps, since at 25 ps the repair runs on for long without converging.
export ENGINE_ECO_SLEW_MARGIN = 30
export ENGINE_ECO_SETUP_MARGIN = 35
export ENGINE_ECO_HOLD_MARGIN = 15
# Setup that the ECO's hold repair keeps for the route
export ENGINE_ECO_HOLD_SETUP_GUARD = 15
# Lane inputs above this slew after repair_design get a repeater of their own
# (lane_input_repeaters.tcl), 20 ps under the lanes' 150 ps limit for what the route and sign-off's
# extraction add
export ENGINE_ECO_LANE_INPUT_SLEW = 130
export ENGINE_ECO_LANE_INPUT_REPEATER = BUFx4f_ASAP7_75t_L

# FINAL STAGE
# Undriven buffers out (pre_final.tcl)
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW)/pre_final.tcl
# No drop analysis: sign-off computes it from the bumps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
