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
