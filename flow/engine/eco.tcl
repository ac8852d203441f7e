# ECO on the routed top, a stage of its own between the route and the final stage: repair on the
# routed top's own extraction, then a full global and detailed route.
#
# The detailed router's database (5_route.odb) is kept as 5_route_drt.odb, and the stage always
# starts from that copy, so that running it again gives the same result; its output takes the name
# 5_route.odb, from which the final stage makes the fill, the reports and the GDS.
#
# Repair on global-route parasitics left 241 pins over the slew limit and -15.4 ps of setup on the
# routed top (engine run 17). Here the top is extracted with OpenRCX and the platform's rules (one
# set for both corners; on run 17 this gave -15.4 ps setup, as sign-off did), the SDC is sourced
# again on the routed tree, and repair_design and repair_timing run on that extraction, with
# estimates for the nets that they change. Only new and resized cells move. A detailed route in
# the same session as the repair started again from every net while the old wires stood (engine
# run 16, 714,242 violations at a tenth of its first round), so every signal wire is destroyed
# and the top is routed again from a fresh global route. On run 17 that took slew misses from 241
# to 76 but lost setup (-15.4 to -39.8 ps) to the new wires and left two markers (engine run 18),
# so the stage is not in the chain of make engine-final.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set routed $results/5_route_drt.odb
if {![file exists $routed] || [file mtime $results/5_3_fillcell.odb] > [file mtime $routed]} {
  file copy -force $results/5_route.odb $routed
  file copy -force $results/5_route.sdc $results/5_route_drt.sdc
}
read_db $routed
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
proc extract_and_constrain {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  source $::env(ENGINE_SDC)
}
proc slack_line {id label} {
  foreach corner {slow fast} {
    utl::info FLW $id [format "%s, %s corner: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $label $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
extract_and_constrain $results/5_4_eco_before.spef
slack_line 990 "routed"
report_check_types -max_slew -violators > $reports/eco_before_slew.rpt

set block [ord::get_db_block]
remove_fillers
source $::env(ENGINE_FLOW)/sweep.tcl
utl::info FLW 995 "[llength [engine_sweep_undriven_buffers $block]] buffers without a driven input taken out"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(ENGINE_FLOW)/pre_grt.tcl
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -verbose
slack_line 991 "repaired, on the routed extraction and estimates for changed nets"

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
utl::info FLW 992 "$changed new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal wire goes, and the top is routed again from a fresh global route.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 996 "wires of $destroyed nets destroyed"
pin_access
global_route -congestion_report_file $reports/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
extract_and_constrain $results/5_4_eco_after.spef
slack_line 993 "after the ECO"
report_check_types -max_slew -violators > $reports/eco_after_slew.rpt
write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
