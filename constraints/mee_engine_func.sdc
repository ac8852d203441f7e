# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axil_clk -period 1818 [get_ports axil_clk]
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
# Functional mode holds the scan enable low, so the clock gates' test inputs and the
# scan muxes are not timed. The flow runs in mode flow with scan_en left free, so that
# the shift paths get hold repair too.
set engine_mode func
if {[info exists ::env(ENGINE_MODE)]} {
  set engine_mode $::env(ENGINE_MODE)
}
if {$engine_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_block [at_mean_arrival axil_clk]
# The budgets count from the mean arrival of the top's own registers. The flow repairs input hold
# 20 ps beyond the budget, because flat timing counts from the mean over every register, the lanes'
# included, which sits earlier. Sign-off keeps the budget.
set input_hold [expr {$engine_mode eq "flow" ? -20 : 0}]

# ingress
set ingress_in [get_ports {ing_up ing_cmd_valid ing_cmd_page* ing_cmd_len* ing_cmd_kind ing_rd_ready ing_valid ing_lane* ing_data* ing_last}]
set ingress_out [get_ports {ing_cmd_ready ing_rd_valid ing_rd_lane* ing_rd_page* ing_rd_len* ing_rd_kind ing_credit*}]
set_input_delay {*}$core -max 400 $ingress_in
set_input_delay {*}$core -min $input_hold $ingress_in
set_output_delay {*}$core -max 400 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# counter table
set table_in [get_ports {ctr_req_ready ctr_rsp_*}]
set table_out [get_ports {ctr_req_valid ctr_req_write ctr_req_tag* ctr_req_addr* ctr_req_data*}]
set_input_delay {*}$core -max 450 $table_in
set_input_delay {*}$core -min $input_hold $table_in
set_output_delay {*}$core -max 450 $table_out
set_output_delay {*}$core -min 0 $table_out

# egress
set egress_out [get_ports {egr_up egr_valid egr_lane* egr_kind egr_last egr_data*}]
set_input_delay {*}$core -max 400 [get_ports egr_credit]
set_input_delay {*}$core -min $input_hold [get_ports egr_credit]
set_output_delay {*}$core -max 400 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# AXI4-Lite
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$register_block -max 900 $axil_in
set_input_delay {*}$register_block -min 0 $axil_in
set_output_delay {*}$register_block -max 900 $axil_out
set_output_delay {*}$register_block -min 0 $axil_out

# resets, straps and scan
# Chains 0 to 15 run through clk registers and chain 16 through the axil_clk registers.
set core_in [get_ports {rst_n engine_id* scan_en}]
set core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set register_block_in [get_ports {axil_rst_n scan_in[16]}]
set_input_delay {*}$core -max 364 $core_in
# In the flow scan_en is free, so that the shift paths get hold repair, and its setup is left out,
# since the enable's tree across the die takes longer than the functional period. The scan inputs
# keep their setup, because sign-off times each into its chain's first SI pin in func mode too.
if {$engine_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core -min $input_hold $core_in
set_output_delay {*}$core -max 364 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register_block -max 728 $register_block_in
set_input_delay {*}$register_block -min 0 $register_block_in
set_output_delay {*}$register_block -max 728 [get_ports {scan_out[16]}]
set_output_delay {*}$register_block -min 0 [get_ports {scan_out[16]}]
