# EAST EDGE PORT BUFFERS
# Before legalisation every port buffer east of the last strap pair moves to within 4 um of it, so
# that the east pins' output buffers draw their current over half as much VSS rail.
# A placement blockage over the strip is no substitute, since global placement counts it against
# every region and diverges (GPL-0305).
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set last_strap 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box xMax] > $last_strap} {
        set last_strap [$box xMax]
      }
    }
  }
}
set keep_out [expr {$last_strap + round(4.0 * $micron)}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $keep_out} {
    $inst setLocation [expr {$keep_out - [$box getDX]}] [$box yMin]
    incr moved
  }
}
utl::info FLW 949 "$moved port buffers moved west of x = [expr {$keep_out / double($micron)}] um"
