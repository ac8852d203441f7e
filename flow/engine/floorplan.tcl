# LANES
# North row 0 to 3 (N), south row 4 to 7 (MX), pin edges facing the spine
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set columns $::env(ENGINE_COLUMNS)
lassign $::env(ENGINE_ROWS) south_row north_row
set lane_master [[ord::get_db] findMaster mee_lane]
set lane_width [expr {[$lane_master getWidth] / double($micron)}]
set lane_height [expr {[$lane_master getHeight] / double($micron)}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mee_lane"} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    lappend lanes [list $index [$inst getName]]
  }
}
if {[llength $lanes] != 8 || [lsort -integer -unique [lmap lane $lanes {lindex $lane 0}]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 1 "expected lanes 0 to 7, found: $lanes"
}

foreach lane $lanes {
  lassign $lane index name
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_row] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_row] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
source $::env(ENGINE_PINS)

# REGIONS
# Zone fences leave a strip on their lane side for port buffers and repeaters, and are only as tall
# as their cells need at ENGINE_FENCE_DENSITY: the placer spreads a unit over its whole fence (a
# dispatcher over the full height lost 800 ps). Dock fences sit under their lane's output pins.
proc region {block micron name x1 y1 x2 y2 cells} {
  if {[llength $cells] == 0} {
    utl::error FLW 3 "region $name holds no cell"
  }
  # fences on whole sites and rows
  set site [expr {round(0.054 * $micron)}]
  set row [expr {round(0.270 * $micron)}]
  set left [expr {$site * int(ceil($x1 * $micron / $site - 1e-6))}]
  set bottom [expr {$row * int(ceil($y1 * $micron / $row - 1e-6))}]
  set right [expr {$site * int(floor($x2 * $micron / $site + 1e-6))}]
  set top [expr {$row * int(floor($y2 * $micron / $row + 1e-6))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 2 "region $name holds [llength $cells] cells in [format %.1f [expr {($right - $left) / double($micron)}]] x [format %.1f [expr {($top - $bottom) / double($micron)}]] um"
}

proc cell_area {cells micron} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
  }
  return $area
}

set core_width [expr {[[$block getCoreArea] xMax] / double($micron)}]
set west_edge [lindex $columns 0]
set east_edge [expr {[lindex $columns 3] + $lane_width}]
set spine_low [expr {$south_row + $lane_height}]
set strip $::env(ENGINE_STRIP)
set west_strip $::env(ENGINE_WEST_STRIP)
set dock_height $::env(ENGINE_DOCK_HEIGHT)

set units {}
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  if {[llength $path] > 1} {
    dict lappend units [string map {\\ {}} [lindex $path 0]] $inst
  }
}

set west_cells {}
set east_cells {}
set docks {}
dict for {unit cells} $units {
  if {[regexp "^($::env(ENGINE_WEST_UNITS))\$" $unit]} {
    lappend west_cells {*}$cells
  } elseif {[regexp "^($::env(ENGINE_EAST_UNITS))\$" $unit]} {
    lappend east_cells {*}$cells
  } elseif {[regexp "^($::env(ENGINE_DOCKS))\$" $unit]} {
    regexp {([0-9]+)} $unit -> index
    dict set docks $index $cells
  }
}

# zone fences
set spine_middle [expr {($spine_low + $north_row) / 2}]
set west_width [expr {$west_edge - $west_strip}]
set west_height [expr {[cell_area $west_cells $micron] / $west_width / $::env(ENGINE_FENCE_DENSITY)}]
region $block $micron west_zone 0 [expr {$spine_middle - $west_height / 2}] $west_width [expr {$spine_middle + $west_height / 2}] $west_cells
set east_width [expr {$core_width - $east_edge - $strip}]
set east_height [expr {[cell_area $east_cells $micron] / $east_width / $::env(ENGINE_FENCE_DENSITY)}]
region $block $micron east_zone [expr {$east_edge + $strip}] [expr {$spine_middle - $east_height / 2}] $core_width [expr {$spine_middle + $east_height / 2}] $east_cells

if {[lsort -integer [dict keys $docks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 4 "expected docks 0 to 7 matching $::env(ENGINE_DOCKS), found [dict keys $docks]"
}

# dock fences
dict for {index cells} $docks {
  set x1 [expr {[lindex $columns [expr {$index % 4}]] + $lane_width / 2}]
  set x2 [expr {[lindex $columns [expr {$index % 4}]] + $lane_width}]
  if {$index < 4} {
    set y2 [expr {$north_row - 1}]
    region $block $micron dock_$index $x1 [expr {$y2 - $dock_height}] $x2 $y2 $cells
  } else {
    set y1 [expr {$spine_low + 1}]
    region $block $micron dock_$index $x1 $y1 $x2 [expr {$y1 + $dock_height}] $cells
  }
}
