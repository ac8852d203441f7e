# LANE RESET STAGES
# Back on the clock at their lane's own clock pin, which arrives ahead of the registers by the
# lane's insertion delay. The repair below mends the hold of the path into the first stage.
set block [ord::get_db_block]
foreach flop $::engine_lane_reset_flops {
  lassign $flop name lane
  set lane_clock [[[$block findInst u_lane_$lane] findITerm clk] getNet]
  [[$block findInst $name] findITerm CLK] connect $lane_clock
}
utl::info FLW 942 "[llength $::engine_lane_reset_flops] lane reset flops on their lanes' clock nets"

source $::env(ENGINE_FLOW)/tree_branches.tcl
source $::env(ENGINE_FLOW)/reset_stages.tcl

# CONSTRAINTS AGAIN
# Port budgets count from the tree's mean arrival, which only exists now.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement
source $::env(ENGINE_FLOW)/clock_balance.tcl
source $::env(ENGINE_FLOW)/port_balance.tcl
source $::env(ENGINE_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# REPAIR
repair_timing_helper -repair_tns 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
