# ROUTED ECO
# Starts from a kept copy of the detailed route (5_route_drt.odb), so that a rerun gives the same
# result, and writes 5_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# The copy is taken again whenever the detailed route's own output (5_3_fillcell.odb) has changed
# in content since the last copy, whatever the files' dates.
set routed $results/5_route_drt.odb
set source_sum [lindex [exec sha256sum $results/5_3_fillcell.odb] 0]
set kept_sum ""
if {[file exists $routed.source]} {
  set file [open $routed.source]
  set kept_sum [string trim [read $file]]
  close $file
}
if {![file exists $routed] || $kept_sum ne $source_sum} {
  file copy -force $results/5_route.odb $routed
  file copy -force $results/5_route.sdc $results/5_route_drt.sdc
  set file [open $routed.source w]
  puts $file $source_sum
  close $file
}
read_db $routed
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ENGINE_FLOW)/hold_cells.tcl
engine_free_hold_cells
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

# ROUTED TIMING
# OpenRCX, which reads setup as sign-off does
extract_and_constrain $results/5_4_eco_before.spef
slack_line 990 "routed"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.rpt

# ROUTED TIMING MET
# A top that meets the ECO's own margins on its first route, with no marker left by that route's
# cleanup (post_drt.tcl), keeps its wires: no repair and no second route.
set block [ord::get_db_block]
source $::env(ENGINE_FLOW)/lane_input_repeaters.tcl
source $::env(ENGINE_FLOW)/route_cleanup.tcl
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set lane_slew [engine_lane_input_slew_worst $block]
set first_markers [lindex [engine_route_markers $reports/5_route_drc.rpt] 0]
utl::info FLW 998 [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d load violations, lane inputs up to %.1f ps, %d router markers" \
  $routed_setup $routed_hold $slew_count $cap_count $lane_slew $first_markers]
if {$routed_setup >= $::env(ENGINE_ECO_SKIP_SETUP) && $routed_hold >= $::env(ENGINE_ECO_SKIP_HOLD) \
  && $slew_count == 0 && $cap_count == 0 && $lane_slew <= $::env(ENGINE_ECO_LANE_INPUT_SLEW) && $first_markers == 0} {
  utl::info FLW 999 "routed top within the ECO's margins: the first route stays"
  write_db $results/5_route.odb
  write_sdc -no_timestamp $results/5_route.sdc
  exit 0
}

# REPAIR
remove_fillers
source $::env(ENGINE_FLOW)/east_straps.tcl
source $::env(ENGINE_FLOW)/sweep.tcl
utl::info FLW 995 "[llength [engine_sweep_undriven_buffers $block]] buffers without a driven input taken out"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
# Changed nets estimated from the incremental global route, the others keep the extraction.
# Without estimates the repair times new nets without wires (EST-0027).
estimate_parasitics -global_routing
read_spef $results/5_4_eco_before.spef
source $::env(ENGINE_SDC)
source $::env(ENGINE_FLOW)/reset_stages.tcl
source $::env(ENGINE_FLOW)/pre_grt.tcl
repair_design -slew_margin $::env(ENGINE_ECO_SLEW_MARGIN) -cap_margin $::env(ENGINE_ECO_SLEW_MARGIN) -verbose
# Lane inputs that repair_design leaves above the threshold on the routed extraction
source $::env(ENGINE_FLOW)/lane_input_repeaters.tcl
utl::info FLW 985 "[engine_lane_input_repeaters $block $::env(ENGINE_ECO_LANE_INPUT_SLEW) $::env(ENGINE_ECO_LANE_INPUT_REPEATER)] lane input repeaters added"
repair_timing -setup -setup_margin $::env(ENGINE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
# Hold repair keeps setup above its own guard, since unguarded it spends the setup repair's margin
# before the route takes its share.
repair_timing -hold -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -setup_margin $::env(ENGINE_ECO_HOLD_SETUP_GUARD) -verbose
engine_hold_fallback $::env(ENGINE_ECO_HOLD_MARGIN) -setup_margin $::env(ENGINE_ECO_HOLD_SETUP_GUARD)
slack_line 991 "repaired, on the routed extraction and estimates for changed nets"

# LEGALISATION
# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
# New guides for changed nets only. Every signal wire goes, because with the old wires in place the
# router routes every net again over them.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
  }
}
# The incremental route may end with a few overflowing edges among the new cells (GRT-0116). The
# detailed router takes them as guides and sign-off's routing check judges the result, so the
# overflowing edges are only counted here.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
set overflow_edges 0
set overflow_total 0
if {[file exists $reports/congestion_eco.rpt]} {
  set file [open $reports/congestion_eco.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
      incr overflow_edges
      incr overflow_total $overflow
    }
  }
  close $file
}
if {[file exists $reports/congestion_eco.rpt]} {
  utl::info FLW 996 "ECO global route: $overflow_edges congested regions, overflow $overflow_total (congestion_eco.rpt)"
} else {
  utl::warn FLW 997 "ECO global route wrote no congestion report"
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 992 "$changed_cells new, resized or moved cells; wires of $destroyed nets destroyed, guides kept"

# ROUTE
# Markers that remain on M3 against a supply via stack cost that stack its V2 and V3 cuts
# (pdn_via_repair.tcl): the rail keeps its vias at the neighbouring straps.
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
source $::env(ENGINE_FLOW)/pdn_via_repair.tcl
source $::env(ENGINE_FLOW)/route_cleanup.tcl
engine_pdn_via_repair $reports/5_eco_drc.rpt
engine_route_cleanup $reports/5_eco_drc.rpt 2
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which drops the router's patches.
write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
extract_and_constrain $results/5_4_eco_after.spef
slack_line 993 "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.rpt
