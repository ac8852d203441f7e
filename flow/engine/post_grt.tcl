# CHECK AFTER GLOBAL ROUTE
# The stage's repairs read their own estimates: a net that a repair changes is timed from its
# Steiner tree, and the legalisation and incremental route after each repair move cells and
# lengthen wires once the repair has finished reading. Here every net is timed from its global
# route again, and setup under ENGINE_GRT_CHECK_MARGIN gets repair rounds of its own (slew and
# load, setup, hold), each on that reading, with only new and resized cells legalised and an
# incremental route after it.
source $::env(ENGINE_FLOW)/hold_cells.tcl

proc engine_grt_slack_line {id label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW $id [format "%s, %s corner: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $label $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc engine_grt_check {margin hold_margin rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    engine_grt_slack_line 1044 "global routes, before round $round"
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup >= $margin && $hold >= 0} {
      utl::info FLW 1045 [format "setup %.1f ps meets the %s ps margin on the global routes" $setup $margin]
      return
    }
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    engine_free_hold_cells
    # Slew and load first: a hold cell placed for placement estimates can drive a wire that the
    # global route made long (engine run 36: an HB4xp67 driving 29 fF at 687 ps).
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
    if {[worst_slack -max] < $margin} {
      repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_gate_cloning \
        -skip_buffer_removal -verbose
    }
    if {[worst_slack -min] < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin -setup_margin $margin -verbose
    }
    # Only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
      }
    }
    utl::info FLW 1046 "round $round: $changed new, resized or moved cells"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_check_$round.rpt
  }
  estimate_parasitics -global_routing
  engine_grt_slack_line 1047 "global routes, after $rounds rounds"
}

engine_grt_check $::env(ENGINE_GRT_CHECK_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(ENGINE_GRT_CHECK_ROUNDS)
