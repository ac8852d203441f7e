# LANE TRUNK
# clk keeps only the group roots and the lanes' last drivers. Each lane pin has its own BUFx12f
# 2 um outside the lane, so its edge and wire stay as the views were written for; the tree
# builder only buffers the trunk to these drivers.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
set trunk [odb::dbNet_create $block clk_lane_trunk]
$trunk setSigType CLOCK
set trunk_root [odb::dbInst_create $block $root_master clock_lane_root]
[$trunk_root findITerm A] connect $clock_net
[$trunk_root findITerm Y] connect $trunk
$trunk_root setLocation [expr {$pin_x + 3 * $micron}] [expr {$pin_y - 270}]
$trunk_root setPlacementStatus PLACED
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach lane $lanes {
  regexp {([0-9]+)$} [$lane getName] -> index
  set lane_pin [$lane findITerm clk]
  set box [$lane_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane_box [$lane getBBox]
  set offset [expr {2 * $micron}]
  if {abs($y - [$lane_box yMin]) < abs($y - [$lane_box yMax])} {
    set y [expr {[$lane_box yMin] - $offset - [$driver_master getHeight]}]
  } else {
    set y [expr {[$lane_box yMax] + $offset}]
  }
  set driver [odb::dbInst_create $block $driver_master "lane_clock_driver_$index"]
  set pin_net [odb::dbNet_create $block "lane_clock_$index"]
  $pin_net setSigType CLOCK
  $lane_pin disconnect
  $lane_pin connect $pin_net
  [$driver findITerm Y] connect $pin_net
  [$driver findITerm A] connect $trunk
  $driver setLocation [expr {$x - [$driver_master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
}


set ::engine_group_roots {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[regexp {^clock_group_root_([0-9])$} [$inst getName] -> group]} {
    dict set ::engine_group_roots $group $inst
  } elseif {[$inst getName] ne "clock_lane_root"} {
    utl::error FLW 1004 "[$inst getName] left on clk ahead of the tree"
  }
}
if {![dict size $::engine_group_roots]} {
  utl::error FLW 1005 "no clock group root on clk"
}
