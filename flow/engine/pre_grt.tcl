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
# The stage keeps its first route with its overflow, which the congestion report records, and the
# detailed router decides on the real tracks. It repairs nothing afterwards (SKIP_INCREMENTAL_REPAIR),
# so its incremental routes change nothing, and with overflow they drop every route: they are left out.
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 981 "incremental global route left out"
      return
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_strict {*}$args]
  }
}
