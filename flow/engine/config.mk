ENGINE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ENGINE_FLOW := $(ENGINE_ROOT)/flow/engine

export DESIGN_NAME     = mee_engine
export DESIGN_NICKNAME = mee_engine
export PLATFORM        = asap7

# LANE VIEWS
# The lane flow writes its abstract here; a different folder can be given on make's command line.
LANE_VIEWS ?= $(ENGINE_ROOT)/build/lane/abstract
LANE_GDS ?= $(ENGINE_ROOT)/build/lane/results/asap7/mee_lane/base/6_final.gds
export LANE_LEF       = $(LANE_VIEWS)/mee_lane.lef
export LANE_SLOW_LIB  = $(LANE_VIEWS)/mee_lane_slow.lib
export LANE_FAST_LIB  = $(LANE_VIEWS)/mee_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export ADDITIONAL_GDS  = $(LANE_GDS)

# SYNTHESIS
# The lane is a black box by its Liberty view, so none of its own files are read here.
ENGINE_UNITS = clock_gate reset_synchronizer ingress_port dispatcher lane_dock counter_table_port \
	egress_merger axil_regs key_commit mee_engine
export VERILOG_FILES = $(foreach unit,$(ENGINE_UNITS),$(ENGINE_ROOT)/rtl/$(unit).sv)
export SDC_FILE      = $(ENGINE_ROOT)/constraints/mee_engine_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mee_lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
# The stock adder map strings half adders into ripple chains (1.6 ns for the 64-bit sequence
# counter); without it Yosys maps adders to Kogge-Stone carry logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# FLOORPLAN
# Zones, channels and spine in um; the lane's outline comes from its LEF.
export ENGINE_WEST_ZONE = 40
export ENGINE_EAST_ZONE = 30
export ENGINE_CHANNEL = 8
export ENGINE_SPINE   = 40
ENGINE_GEOMETRY := $(shell awk -v west_zone=$(ENGINE_WEST_ZONE) -v east_zone=$(ENGINE_EAST_ZONE) -v channel=$(ENGINE_CHANNEL) -v spine=$(ENGINE_SPINE) -f $(ENGINE_FLOW)/die.awk $(LANE_LEF) 2>/dev/null)
export DIE_AREA  = 0 0 $(word 1,$(ENGINE_GEOMETRY)) $(word 3,$(ENGINE_GEOMETRY))
export CORE_AREA = 0 0.27 $(word 1,$(ENGINE_GEOMETRY)) $(word 2,$(ENGINE_GEOMETRY))
export ENGINE_COLUMNS = $(wordlist 4,7,$(ENGINE_GEOMETRY))
export ENGINE_ROWS    = $(wordlist 8,9,$(ENGINE_GEOMETRY))
export ENGINE_WEST_UNITS = u_core_reset|u_axil_reset|u_ingress_port|u_dispatcher|u_counter_table_port|u_key_commit|u_axil_regs
export ENGINE_EAST_UNITS = u_egress_merger
export ENGINE_DOCKS = dock.[0-7]..u_lane_dock
export ENGINE_STRIP = 6
export ENGINE_DOCK_HEIGHT = 8
export ENGINE_FENCE_DENSITY = 0.5
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
# The channels between lanes hold no cells: a row halo of half a channel cuts their rows away, so
# neither the placer nor the tap inserter can use them. A placement blockage would do the same,
# but the placer then counts its area in every fence.
export MACRO_ROWS_HALO_X = $(shell echo "$(ENGINE_CHANNEL) / 2" | bc -l)
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# PINS
export ENGINE_PINS = $(ENGINE_FLOW)/pins.tcl
export ENGINE_PIN_LAYERS = M4 M6
export IO_PLACER_H = $(ENGINE_PIN_LAYERS)
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement inflates the dispatcher's cells past what its fence can hold.
# Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/adopt.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/place_repair.tcl
# Repeaters that global placement left over a lane travel to the spine, up to the lane's height.
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 170}

# CLOCK TREE
# The trunk is rooted at mid-spine, halfway between the two zones' centres, with equal branches to
# the zones and a tap at each lane column, so that the port registers of both edges sit near one
# mean arrival. The clk pin is at the spine's height on the west edge for that reason. Docks and the
# dispatcher's lane-bus registers are clocked near the lanes' own port-register latency, which the
# lane's timing view gives.

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
