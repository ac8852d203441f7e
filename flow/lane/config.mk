# DESIGN
export LANE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export LANE_FLOW := $(LANE_ROOT)/flow/lane

export PLATFORM = asap7
export DESIGN_NAME ?= mee_lane
export DESIGN_NICKNAME ?= $(DESIGN_NAME)

# RTL list from design.json, as sign-off reads it
LANE_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_ROOT)/designs/mee_lane.json)
export VERILOG_FILES ?= $(addprefix $(LANE_ROOT)/,$(LANE_FILES))
export SDC_FILE = $(LANE_ROOT)/constraints/mee_lane.sdc
export LANE_SDC = $(SDC_FILE)
export LANE_MODE = flow

# MACROS
LANE_MACROS = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/rc.tcl

# SYNTHESIS
# LVT first, for LVT flops and clock buffers; DONT_USE_CELLS from mk/lane.mk
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# FLOORPLAN
# Width a multiple of 0.432 um, height 0.032 um above a multiple of the M6 pitch, so that N and MX
# copies keep the lane's M5 and M6 tracks on the top's grid.
export LANE_WIDTH ?= 102.384
export LANE_HEIGHT ?= 153.632
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 1.080 1.080 $(shell python3 -c 'print(round($(LANE_WIDTH) - 1.08, 3), round($(LANE_HEIGHT) - 1.08, 3))')
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/m6_tracks.tcl

# PLACEMENT
# No stock metrics (minutes a stage); the placement gate prints the figures
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/check_setup.tcl

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold repair keeps 20 ps, since flat timing of the top reads the lane's own hold paths into the
# trailer SRAM a few ps worse at FF in some of the eight placements than the lane's sign-off does.
export HOLD_SLACK_MARGIN = 20
# Repair keeps 20 ps of setup, since detailed routing takes 10 to 18 ps from the global route's
# estimate.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# 20% below the 320 ps limit, since extraction reads slews up to 8% above the estimates
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# FINAL STAGE
# No drop analysis: sign-off computes it from the M6 pins
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
