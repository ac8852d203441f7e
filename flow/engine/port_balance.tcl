# PORT REGISTER BALANCE
# East-edge port registers see clk early, about 50 ps once routed. Early registers get delay
# buffers, late ones an earlier leaf. The mean is over every clk register, as for the port budgets,
# without clock gates and lanes.
set block [ord::get_db_block]

# Clock pin arrival, midway early to late
proc port_clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 971 "no propagated clk arrival at [get_full_name $pin] at corner $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Sink mean and port spread
# A worst slack first: arrivals are searched only as far as a report asks.
proc port_spread {sinks ports corner} {
  worst_slack -max
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [port_clock_arrival $pin $corner]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set arrivals {}
  set spread 0.0
  foreach pin $ports {
    set arrival [port_clock_arrival $pin $corner]
    dict set arrivals $pin $arrival
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  return [list $mean $spread $arrivals]
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# SINKS
set sinks {}
set sink_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[is_sink $inst]} {
    lappend sinks $pin
    dict set sink_pins [$inst getName] $pin
  }
}
if {![llength $sinks]} {
  utl::error FLW 972 "no clk register found"
}

# PORT REGISTERS
# scan_en left out, held at 0 in func
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_insts {}
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_property $path endpoint_clock]
  if {$clock ne "" && [get_name $clock] eq "clk"} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    dict set port_insts [$inst getName] $inst
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set clock [get_property $path startpoint_clock]
  if {$clock ne "" && [get_name $clock] eq "clk"} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    dict set port_insts [$inst getName] $inst
  }
}
set ports {}
dict for {name inst} $port_insts {
  if {[dict exists $sink_pins $name]} {
    lappend ports [dict get $sink_pins $name]
  }
}
if {![llength $ports]} {
  utl::error FLW 973 "no clk register on a port path"
}

# DELAY BUFFERS
# One more buffer a round for each register over 12 ps early
set threshold 12
lassign [port_spread $sinks $ports slow] mean spread_before arrivals
set fast_before [lindex [port_spread $sinks $ports fast] 1]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set groups {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $mean - $threshold} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  if {![dict size $groups]} {
    break
  }
  dict for {net_name loads} $groups {
    set source [$block findNet $net_name]
    set count [llength $loads]
    if {$count <= 4} {
      set master BUFx2_ASAP7_75t_L
    } elseif {$count <= 12} {
      set master BUFx3_ASAP7_75t_L
    } else {
      set master BUFx4_ASAP7_75t_L
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_delay_$added"]
    set delayed [odb::dbNet_create $block "port_delay_net_$added"]
    $delayed setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [port_spread $sinks $ports slow] mean spread arrivals
}
# LATE REGISTERS
# A register over 25 ps late moves to the leaf within 40 um that brings it nearest the mean, behind
# the same clock gate or none, so that no register changes its gating.
proc port_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
proc port_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set late_threshold 25
set ::late_reach [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ::leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [port_net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr flops
    }
  }
  if {$flops} {
    lappend ::leaf_nets $net
  }
}
# Clock input to an earlier leaf
# Same root, within reach, and at least 10 ps nearer the mean
proc port_move_earlier {iterm arrival mean} {
  set current [$iterm getNet]
  set current_driver [port_net_driver $current]
  if {$current_driver eq ""} {
    return 0
  }
  set current_pin [port_sta_pin $current_driver]
  if {$current_pin eq ""} {
    return 0
  }
  set wire [expr {$arrival - [port_clock_arrival $current_pin slow]}]
  set root [port_clock_root $current]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_error [expr {abs($arrival - $::mean)}]
  foreach net $::leaf_nets {
    if {$net eq $current} {
      continue
    }
    set driver [port_net_driver $net]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $::late_reach} {
      continue
    }
    if {[port_clock_root $net] ne $root} {
      continue
    }
    set driver_pin [port_sta_pin $driver]
    if {$driver_pin eq ""} {
      continue
    }
    set predicted [expr {[port_clock_arrival $driver_pin slow] + $wire}]
    if {abs($predicted - $mean) < $best_error - 10} {
      set best $net
      set best_error [expr {abs($predicted - $mean)}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  return 1
}

# Failing that, its clock gate moves, with all the gate's registers
lassign [port_spread $sinks $ports slow] ::mean spread arrivals
set moved_late 0
set moved_gates {}
dict for {pin arrival} $arrivals {
  if {$arrival <= $::mean + $late_threshold} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[port_move_earlier $iterm $arrival $::mean]} {
    incr moved_late
    continue
  }
  set root [port_clock_root [$iterm getNet]]
  if {$root eq "" || [string match "port *" $root] || [lsearch -exact $moved_gates $root] >= 0} {
    continue
  }
  set gate [$block findInst $root]
  if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL"} {
    continue
  }
  if {[port_move_earlier [$gate findITerm CLK] $arrival $::mean]} {
    lappend moved_gates $root
  }
}
if {$moved_late || [llength $moved_gates]} {
  estimate_parasitics -placement
}
utl::info FLW 975 "$moved_late port registers more than $late_threshold ps late moved to an earlier leaf, [llength $moved_gates] clock gates moved for theirs"
lassign [port_spread $sinks $ports slow] mean spread_after arrivals
set worst_pin ""
dict for {pin arrival} $arrivals {
  if {$worst_pin eq "" || abs($arrival - $mean) > abs([dict get $arrivals $worst_pin] - $mean)} {
    set worst_pin $pin
  }
}
utl::info FLW 976 [format "farthest port register at slow: %s, %+.1f ps from the mean" [get_full_name $worst_pin] [expr {[dict get $arrivals $worst_pin] - $mean}]]
set fast_after [lindex [port_spread $sinks $ports fast] 1]
utl::info FLW 974 [format "%d port clock buffers for %d port registers, spread from the mean %.1f to %.1f ps at slow (%.1f to %.1f ps at fast)" $added [llength $ports] $spread_before $spread_after $fast_before $fast_after]
