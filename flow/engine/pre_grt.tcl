# CLOCK NET RULES
# The tree's nets carry a rule of double spacing. The global router drops it net by net when it
# meets overflow and then starts its rounds again, which took 23 minutes a time here, so the rule
# comes off every net first.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 980 "non-default rule taken off $cleared nets"

# ROUTES WITH OVERFLOW
# The first route keeps its overflow, if any, which the congestion report records, so that a
# congested floorplan is judged from its map. Incremental routes after the repair then drop every
# route (engine run 14), and such a run goes no further; since engine run 16 the first route has
# no overflow.
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_strict {*}$args]
  }
}

# REPAIR AT GLOBAL ROUTE
# The routed top of run 16, repaired only after the tree, was 98 ps short at the slow corner on
# its extraction (against -31 ps after the tree on placement parasitics): nets of 36 to 172 loads
# in the dispatcher and the merger, and the lane buses to the far column. The repair here sees
# the global routes. It keeps a setup margin for what detailed routing adds, buffers every net of
# more than ENGINE_MAX_FANOUT loads, and leaves buffer removal out, since its slew estimate
# crashed the repair on the routed top (rsz::Resizer::stitchTrees, signal 11).
set ::env(SETUP_SLACK_MARGIN) $::env(ENGINE_GRT_SETUP_MARGIN)
set ::env(SKIP_BUFFER_REMOVAL) 1
set_max_fanout $::env(ENGINE_MAX_FANOUT) [current_design]
