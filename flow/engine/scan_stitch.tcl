# SCAN STITCH
# Chain 2L runs from scan_in through the dispatcher's flops for lane L into the lane's chain 0, and
# chain 2L+1 from the lane's chain 1 through its dock. The other clk flops are shared out by
# position: those west of the die's middle ahead of the lanes, those east of it behind them. Chain 16
# holds the axil_clk flops. SDFH has only QN, so every stage inverts the shifted data.
if {$::env(ENGINE_CLOCK_TREE) eq "grouped"} {
  source $::env(ENGINE_FLOW)/clock_groups.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] dx]
set strip_width [expr {6 * $dbu}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Clock port behind a flop
proc clock_root {block iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order by strips
proc chain_order {entries start strip_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set strip [expr {int(abs($x - $start) / $strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Flops grouped by clock net, keeping shift paths inside one branch
proc clock_groups {entries start strip_width} {
  set groups {}
  foreach entry $entries {
    set clock [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend groups [expr {$clock eq "NULL" ? "" : [$clock getName]}] $entry
  }
  set centres {}
  dict for {clock members} $groups {
    set x 0
    set y 0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $members]
    lappend centres [list $clock [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach clock [chain_order $centres $start $strip_width] {
    lappend order {*}[chain_order [dict get $groups $clock] $start $strip_width]
  }
  return $order
}

# Near-equal consecutive slices
proc slices {entries count start strip_width} {
  set order [chain_order $entries $start $strip_width]
  set result {}
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members {}
    foreach inst [lrange $order $first $last] {
      lappend members [list $inst {*}[$inst getLocation]]
    }
    lappend result $members
  }
  return $result
}

# Chain threading
proc thread {block start_net order} {
  set previous $start_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[regsub -all {\W} [$flop getName] {_}]"]
      $qn connect $previous
    }
  }
  return $previous
}

# Chain end to its port, through a port buffer
proc drive_port {block port_name source_net location} {
  set net [port_net $block $port_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      if {[llength [$net getITerms]] != 1} {
        utl::error FLW 934 "$port_name shares its tie cell [$inst getName]"
      }
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
      set input_net [$input getNet]
      $input disconnect
      if {$input_net ne "NULL" && ![llength [$input_net getBTerms]]} {
        set left [$input_net getITerms]
        if {[llength $left] == 1 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $left 0] getInst]
          set left {}
        }
        if {![llength $left]} {
          odb::dbNet_destroy $input_net
        }
      }
      $input connect $source_net
      beside_port $block $inst $port_name
      return
    } else {
      $driver disconnect
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_[regsub -all {\W} $port_name {}]"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
}

# Port buffer moved beside its port
proc beside_port {block inst port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc input_buffer {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      beside_port $block $inst $port_name
    }
  }
}

# FLOPS BY CHAIN
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mee_lane"} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 935 "expected lanes 0 to 7, found [dict keys $lanes]"
}

set bus_flops {}
set dock_flops {}
set west_flops {}
set east_flops {}
set register_flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  set clock [clock_root $block [$inst findITerm CLK]]
  if {$clock eq "axil_clk"} {
    lappend register_flops $entry
  } elseif {$clock ne "clk"} {
    lappend unknown $name
  } elseif {[regexp {^u_dispatcher/lane_bus\[([0-7])\]\.} $name -> lane]} {
    dict lappend bus_flops $lane $entry
  } elseif {[regexp {^dock\[([0-7])\]\.u_lane_dock/} $name -> lane]} {
    dict lappend dock_flops $lane $entry
  } elseif {$x < $die_width / 2} {
    lappend west_flops $entry
  } else {
    lappend east_flops $entry
  }
}
if {[llength $unknown]} {
  utl::error FLW 936 "[llength $unknown] flops on no known clock: [lrange $unknown 0 9]"
}
set west_shares [slices $west_flops 16 0 $strip_width]
set east_shares [slices $east_flops 16 $die_width $strip_width]

# CHAINS 0 TO 15
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [dict get $lanes [expr {$chain / 2}]]
  set lane_chain [expr {$chain % 2}]
  set ahead [lindex $west_shares $chain]
  set behind [lindex $east_shares $chain]
  if {$lane_chain == 0 && [dict exists $bus_flops [expr {$chain / 2}]]} {
    lappend ahead {*}[dict get $bus_flops [expr {$chain / 2}]]
  }
  if {$lane_chain == 1 && [dict exists $dock_flops [expr {$chain / 2}]]} {
    lappend behind {*}[dict get $dock_flops [expr {$chain / 2}]]
  }

  # into the lane
  set lane_in [$lane findITerm "scan_in\[$lane_chain\]"]
  set in_net [$lane_in getNet]
  if {$in_net eq "NULL"} {
    utl::error FLW 937 "[$lane getName]/scan_in\[$lane_chain\] is not connected"
  }
  $lane_in disconnect
  input_buffer $block "scan_in\[$chain\]"
  set ahead_order [clock_groups $ahead 0 $strip_width]
  set last [thread $block $in_net $ahead_order]
  $lane_in connect $last

  # out of the lane
  set lane_out [$lane findITerm "scan_out\[$lane_chain\]"]
  set out_net [$lane_out getNet]
  if {$out_net ne "NULL"} {
    $lane_out disconnect
    if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
      odb::dbNet_destroy $out_net
    }
  }
  set lane_net [odb::dbNet_create $block "scan_lane_[expr {$chain / 2}]_out_$lane_chain"]
  $lane_out connect $lane_net
  lassign [$lane_out getAvgXY] found pin_x pin_y
  set behind_order [clock_groups $behind $pin_x $strip_width]
  set last [thread $block $lane_net $behind_order]
  set end_location [expr {[llength $behind_order] ? [[lindex $behind_order end] getLocation] : [list $pin_x $pin_y]}]
  drive_port $block "scan_out\[$chain\]" $last $end_location
  utl::info FLW 933 "scan chain $chain: [llength $ahead_order] flops, [$lane getName] chain $lane_chain, [llength $behind_order] flops"
}

# CHAIN 16
set order [clock_groups $register_flops 0 $strip_width]
if {![llength $order]} {
  utl::error FLW 938 "no axil_clk flops for chain 16"
}
set last [thread $block [port_net $block "scan_in\[16\]"] $order]
input_buffer $block "scan_in\[16\]"
drive_port $block "scan_out\[16\]" $last [[lindex $order end] getLocation]
utl::info FLW 933 "scan chain 16: [llength $order] flops"

# CHAIN HEADS
# Each head moves to the output of its port's input buffer, and the string, now unloaded, goes.
# Timing-driven global placement buffers the pre-stitch net from a scan input to its lane, and a
# head left on that string's last net runs far east and back to a first flop near the west edge.
proc port_buffer_net {block port_name} {
  set net [port_net $block $port_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
proc head_pin {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
set moved_heads 0
for {set chain 0} {$chain < 17} {incr chain} {
  set start [port_buffer_net $block "scan_in\[$chain\]"]
  set head [head_pin $start]
  if {$head eq ""} {
    utl::error FLW 929 "no SI pin found behind scan_in\[$chain\]"
  }
  if {[$head getNet] ne $start} {
    $head disconnect
    $head connect $start
    incr moved_heads
  }
}
source $::env(ENGINE_FLOW)/sweep.tcl
set unloaded [engine_sweep_unloaded_buffers $block]
utl::info FLW 928 "$moved_heads chain heads moved to their port buffers, [llength $unloaded] unloaded buffers taken out"

# UNDRIVEN REPEATERS
set removed [engine_sweep_undriven_buffers $block]
utl::info FLW 939 "[llength $removed] buffers without a driven input taken out"
