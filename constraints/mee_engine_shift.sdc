# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The view cells take an early derate of 0.88, so that the top's hold checks see a lane's earliest
# launch as flat timing does. A view holds the lane's nominal clock-to-output, and the routed lane
# launches up to 11.4% sooner than that, more than the 5% above takes off. The late side keeps 1.05.
if {[llength [get_lib_cells -quiet */mee_lane]] > 0} {
  set_timing_derate -early -cell_delay 0.88 [get_lib_cells */mee_lane]
}

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input and the
# clock gates stay open.
# Flat timing leaves scan_en free (ENGINE_SCAN_EN=free), because OpenSTA passes no clock edge
# through a clock gate whose test enable is held at 1, and about three quarters of the register
# clock pins would go untimed. With no path timed from it (it does not change during shift),
# scan_en free times shift and functional paths at the shift clocks together. Sign-off holds
# scan_en at 1.
if {[info exists ::env(ENGINE_SCAN_EN)] && $::env(ENGINE_SCAN_EN) eq "free"} {
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
if {![info exists ::env(ENGINE_ABSTRACT)] || !$::env(ENGINE_ABSTRACT)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port has 40% of the shift period. The AXI4-Lite ports, its reset and the last scan
# chain belong to axil_clk, the rest to clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_block [at_mean_arrival axil_clk]

set register_block_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready axil_rst_n scan_in[16]}]
set register_block_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* scan_out[16]}]
set core_in [get_ports {rst_n engine_id* scan_en ing_up ing_cmd_valid ing_cmd_page* ing_cmd_len* ing_cmd_kind ing_rd_ready ing_valid ing_lane* ing_data* ing_last ctr_req_ready ctr_rsp_* egr_credit}]
set core_out [get_ports {ing_cmd_ready ing_rd_valid ing_rd_lane* ing_rd_page* ing_rd_len* ing_rd_kind ing_credit* ctr_req_valid ctr_req_write ctr_req_tag* ctr_req_addr* ctr_req_data* egr_up egr_valid egr_lane* egr_kind egr_last egr_data*}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register_block -max 2000 $register_block_in
set_input_delay {*}$register_block -min 0 $register_block_in
set_output_delay {*}$register_block -max 2000 $register_block_out
set_output_delay {*}$register_block -min 0 $register_block_out
