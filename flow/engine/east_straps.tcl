# EAST ZONE STRAPS
# Two east-zone M7 pairs go with their via stacks, which would take the M2 to M6 tracks among the
# egress merger's port registers and the east pins.
# Run after the grid, and in the ECO on an older database.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_east [[$block getDieArea] xMax]
set lane_width [[[ord::get_db] findMaster mee_lane] getWidth]
set lanes_east [expr {round([lindex $::env(ENGINE_COLUMNS) 3] * $micron) + $lane_width}]

set straps {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$center > $die_east - 6 * $micron || ($center > $lanes_east + 6 * $micron && $center < $lanes_east + 12 * $micron)} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set doomed {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4 M5 M6 M7}} {
        continue
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach strap $straps {
        if {$center >= [lindex $strap 0] && $center <= [lindex $strap 1]} {
          lappend doomed $box
          break
        }
      }
    }
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
utl::info FLW 948 "[llength $straps] east-zone M7 straps taken out with their via stacks ([llength $doomed] shapes)"
