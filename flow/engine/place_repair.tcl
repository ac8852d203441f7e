# SETUP REPAIR
# Placement ends with a setup repair against placement parasitics. Hold waits for the clock tree.
# New buffers inside a fence join its group before they are legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0 -verbose
source $::env(ENGINE_FLOW)/adopt.tcl
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
