# SCAN ENABLE TREE
# Left to the fan-out repair, the untimed enable became one chain of over a hundred buffers. Its
# loads are split by placement into clusters of at most 16, each driven from its centre, and the
# drivers again in groups of at most 6 up to one root, so the enable has a few stages to every
# load. repair_design then adds repeaters on the long upper nets but keeps the topology, since no
# net exceeds the fan-out limit.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 980 "scan_en drives no net"
}
# Past the port buffer
set port_loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

proc scan_tree_point {iterm} {
  if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} in halves across the longer side until each part holds at most limit
proc scan_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set parts [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($parts / 2.0)) * $limit}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_tree_split [lrange $sorted $half end] $limit]]
}

proc scan_tree_level {block items limit master prefix level} {
  set drivers {}
  set index 0
  foreach group [scan_tree_split $items $limit] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_${level}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_${level}_$index"]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# LOADS
# The timing-driven placement has already buffered the enable by fan-out: those buffers go, and
# their loads come back onto the enable's net.
proc scan_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_tree_loads $output]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set loads {}
foreach iterm [scan_tree_loads $scan_enable] {
  $iterm disconnect
  $iterm connect $scan_enable
  lappend loads [list $iterm {*}[scan_tree_point $iterm]]
}
if {[llength $loads] < 2} {
  utl::error FLW 981 "scan_en has [llength $loads] loads"
}

# LEVELS
set items [scan_tree_level $block $loads 16 BUFx4f_ASAP7_75t_L scan_enable_buffer 0]
set sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set level 1
while {[llength $items] > 1} {
  set master [lindex $sizes [expr {min($level - 1, [llength $sizes] - 1)}]]
  set items [scan_tree_level $block $items 6 $master scan_enable_buffer $level]
  incr level
}
[lindex $items 0 0] connect $scan_enable
utl::info FLW 982 "scan_en tree of $level levels over [llength $loads] loads"
