include = "signoff/mee_lane.limits.toml"
design = "designs/mee_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/mee_lane.sdc"]
vars = { LANE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mee_lane.sdc"]
vars = { LANE_MODE = "shift" }

# Lane port budgets from the bus plan. A spine hop to the farthest lane takes about 300 ps at SS after a
# 50 ps clock-to-output, so the top keeps 60% of the period (545 ps) for every port, the reset included,
# which the lane registers at its edge. Every lane input is driven by a BUFx4 repeater in the spine, and
# every output sees about 20 um of wire (3.5 fF) and the next repeater's pin, 5 fF in all.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its SDFH scan twin and stitches both chains after global placement"

[files]
synth = "build/lane/results/asap7/mee_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/mee_lane/base/6_final.odb"
gds = "build/lane/results/asap7/mee_lane/base/6_final.gds"
