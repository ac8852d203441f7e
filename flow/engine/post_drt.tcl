# ROUTE CLEANUP
# The first route's markers are cleared in its own session, as after the ECO's route, so that a top
# whose routed timing already meets the ECO's margins keeps these wires (eco.tcl).
source $::env(ENGINE_FLOW)/pdn_via_repair.tcl
source $::env(ENGINE_FLOW)/route_cleanup.tcl
engine_pdn_via_repair $::env(REPORTS_DIR)/5_route_drc.rpt
engine_route_cleanup $::env(REPORTS_DIR)/5_route_drc.rpt 2
