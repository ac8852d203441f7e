source /opt/signoff/sdc.tcl

# MODE
# func and shift are the sign-off modes. The flow runs in mode flow, with the functional clock and
# scan_en left free, so that the shift paths get hold repair too.
set lane_mode func
if {[info exists ::env(LANE_MODE)]} {
  set lane_mode $::env(LANE_MODE)
}
set lane_period [expr {$lane_mode eq "shift" ? 5000.0 : 909.0}]

# CLK
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so their delays get a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# CASE ANALYSIS
if {$lane_mode eq "func"} {
  # Functional mode never shifts. The chains are only exercised with scan_en at 1.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  # Shift mode holds every scan flop on its SI input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Every lane input is driven by a spine repeater, and every output sees the stub to the next
# repeater. The top holds every lane input, the clock included, to 150 ps of transition at SS,
# the max_transition of the lane's views. The views are written without the driver, because
# write_timing_model would count its delay into every arc, and take their setup constraints at
# that edge and their hold constraints at an ideal one.
set lane_input_transition 150.0
if {[info exists ::env(LANE_ABSTRACT)] && $::env(LANE_ABSTRACT)} {
  set_input_transition -max $lane_input_transition [all_inputs]
  set_input_transition -min 0.0 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Budgets count from the mean clock arrival at the lane's registers, as shares of the period
# outside the lane (max) and as the earliest arrival that the top gives (min), both read on the
# routed top.
set outside [at_mean_arrival clk]

# INPUT BUS
# The far columns' input bus needs 70% of the period outside. The near columns' bus arrives
# early, so the top holds every input bus bit 40 ps past the mean clock arrival, and the lane's
# input paths need no hold buffers that would slow the far columns.
set input_bus [get_ports {in_up in_valid in_kind[*] in_last in_data[*]}]
set_input_delay {*}$outside -max [expr {0.70 * $lane_period}] $input_bus
set_input_delay {*}$outside -min 40.0 $input_bus
set input_credits [get_ports {in_credit_data in_credit_desc in_credit_key}]
set_output_delay {*}$outside -max [expr {0.60 * $lane_period}] $input_credits
set_output_delay {*}$outside -min 0 $input_credits

# OUTPUT BUS
set output_bus [get_ports {out_up out_valid out_kind[*] out_last out_data[*] out_cipher_req}]
set_output_delay {*}$outside -max [expr {0.60 * $lane_period}] $output_bus
set_output_delay {*}$outside -min 0 $output_bus
set output_grants [get_ports {out_grant_cipher out_grant_trailer out_ctr_credit}]
set_input_delay {*}$outside -max [expr {0.55 * $lane_period}] $output_grants
set_input_delay {*}$outside -min 0 $output_grants

# TRAILER HEAD
set trailer_head [get_ports {trl_ready trl_seq[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $lane_period}] $trailer_head
set_output_delay {*}$outside -min 0 $trailer_head

# RESET
set_input_delay {*}$outside -max [expr {0.20 * $lane_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
# In the flow scan_en gets no outside delay, because its setup only counts in shift mode at 5 ns.
set scan_budget [expr {0.60 * $lane_period}]
set scan_enable_budget [expr {$lane_mode eq "flow" ? 0.0 : $scan_budget}]
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
