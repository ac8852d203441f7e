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
