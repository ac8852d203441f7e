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

# Lane port budgets from the routed top (engine run 22), in percent of the period outside the lane,
# counted from the mean clock arrival at the lane's registers: [earliest, latest]. The far columns'
# input bus takes 70%, and the top holds it at least 40 ps (4.4% at 909 ps) past the mean arrival,
# so that the lane's input paths carry no hold buffers. Every lane input is driven by a BUFx4
# repeater in the spine, and every output sees about 20 um of wire (3.5 fF) and the next
# repeater's pin, 5 fF in all. Named entries tighten the first.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [4.4, 20]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_up", "in_valid", "in_kind*", "in_last", "in_data*"]
modes = ["func", "shift"]
input_pct = [4.4, 70]

[[timing.port]]
name = ["out_grant_cipher", "out_grant_trailer", "out_ctr_credit"]
modes = ["func", "shift"]
input_pct = [0, 55]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "shift"]
input_pct = [0, 60]

# The latency bench taps the lanes' ports inside the engine, so it also holds the lane's credit
# rules that the engine's ports cannot show (no descriptor credit before the cache clear).
[[extra_bench]]
top = "latency_tb"
files = [
  "rtl/reset_synchronizer.sv",
  "rtl/ingress_port.sv",
  "rtl/dispatcher.sv",
  "rtl/lane_dock.sv",
  "rtl/counter_table_port.sv",
  "rtl/egress_merger.sv",
  "rtl/axil_regs.sv",
  "rtl/key_commit.sv",
  "rtl/mee_engine.sv",
  "tb/latency_tb.sv"
]
inc = ["tb"]
plusargs = ["+test=latency"]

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
