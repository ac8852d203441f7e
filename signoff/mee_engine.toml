include = "signoff/mee_engine.limits.toml"
design = "designs/mee_engine.json"
patience = 4
# axil_clk is the DPU's divide-by-two of the core clock, its rising edges aligned with clk's at the
# engine's boundary (specification, Clocking): one synchronous pair, timed together.
related_clocks = [["axil_clk", "clk"]]

# The lane's views come from its own flow (make lane-abstract). Another folder can be given
# with -D lane_views=...
[vars]
lane_views = "build/lane/abstract"
lane_results = "build/lane/results/asap7/mee_lane/base"

[[mode]]
name = "func"
sdc = ["constraints/mee_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_engine_shift.sdc"]

[[macro]]
name = "mee_lane"
lef = "$lane_views/mee_lane.lef"
gds = "$lane_results/6_final.gds"
lib = { slow = "$lane_views/mee_lane_slow.lib", typical = "$lane_views/mee_lane_typical.lib", fast = "$lane_views/mee_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, "u_lane_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins and stitches the 17 chains after global placement; each of the 16 top chains runs through the top's flops ahead of its lane, so the stitch drives the lanes' scan inputs from those flops, which with scan_en = 0 reach only the unselected inputs of the lanes' scan muxes (make scan-shift-engine shifts every chain through them)"

[files]
synth = "build/engine/results/asap7/mee_engine/base/1_2_yosys.v"
odb = "build/engine/results/asap7/mee_engine/base/6_final.odb"
gds = "build/engine/results/asap7/mee_engine/base/6_final.gds"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "the slave answers OKAY (00) or SLVERR (10) to writes and OKAY to every read (interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are 32-bit words, so the two low address bits are not decoded, and write strobes are ignored (interface, AXI4-Lite)"
