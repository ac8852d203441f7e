# CLOCK SCHEDULE
# Clock gates move up their group's tree until their registers meet the group's free registers.
# Each group root then gets a delay chain: the lane-facing group to the lanes' register arrival
# (lane pin plus the view's latency), the stages one and two hops away a third and two thirds of
# the way from clk_regs to it. Arrivals are at the slow corner, midway between early and late.
set block [ord::get_db_block]

# Timer pins by their database names
set ::schedule_pins {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  dict set ::schedule_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
proc schedule_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  if {![dict exists $::schedule_pins $name]} {
    utl::error FLW 1016 "no timer pin for $name"
  }
  return [dict get $::schedule_pins $name]
}

proc schedule_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 1010 "no propagated clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc schedule_mean {pins} {
  if {![llength $pins]} {
    return ""
  }
  worst_slack -max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [schedule_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers below a net, through buffers and clock gates
proc schedule_sinks {net {gated_only 0} {behind_gate 0}} {
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[schedule_sinks [[$inst findITerm GCLK] getNet] $gated_only 1]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      lappend pins {*}[schedule_sinks [[$inst findITerm Y] getNet] $gated_only $behind_gate]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && (!$gated_only || $behind_gate)} {
      lappend pins [schedule_pin $iterm]
    }
  }
  return $pins
}

proc schedule_gates {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[string match BUF* $master]} {
      lappend gates {*}[schedule_gates [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

proc free_sinks {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[free_sinks [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [schedule_pin $iterm]
    }
  }
  return $pins
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# CLOCK GATES UP THE TREE
# Half a stage of lateness is left, about 15 ps.
estimate_parasitics -placement
set lifted 0
dict for {group root} $::engine_group_roots {
  set group_net [[$root findITerm Y] getNet]
  set free_mean [schedule_mean [free_sinks $group_net]]
  if {$free_mean eq ""} {
    continue
  }
  foreach gate [schedule_gates $group_net] {
    for {set step 0} {$step < 6} {incr step} {
      set gated [schedule_sinks [[$gate findITerm GCLK] getNet]]
      set late [expr {[schedule_mean $gated] - $free_mean}]
      set input [$gate findITerm CLK]
      set driver [net_driver [$input getNet]]
      if {$late < 15 || $driver eq "" || $driver eq $root} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      incr lifted
    }
  }
  utl::info FLW 1011 [format "group %s: free registers at %.1f ps" $group $free_mean]
}
utl::info FLW 1012 "$lifted clock gate moves up the tree"

# LANE REGISTER ARRIVAL
set view [open $::env(LANE_SLOW_LIB)]
set view_text [read $view]
close $view
set latency {}
foreach side {min max} {
  if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side] $view_text -> value]} {
    utl::error FLW 1013 "$::env(LANE_SLOW_LIB) gives no ${side}_clock_tree_path"
  }
  lappend latency $value
}
set view_latency [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_pins [schedule_pin [$inst findITerm clk]]
  }
}
set lane_registers [expr {[schedule_mean $lane_pins] + $view_latency}]
utl::info FLW 1014 [format "lane pins at %.1f ps, lane registers at %.1f ps (view latency %.1f ps)" \
  [expr {$lane_registers - $view_latency}] $lane_registers $view_latency]

# GROUP TARGETS
set means {}
dict for {group root} $::engine_group_roots {
  dict set means $group [schedule_mean [schedule_sinks [[$root findITerm Y] getNet]]]
}
if {[dict size $means] == 1} {
  set targets [dict create 3 $lane_registers]
} else {
  set base [dict get $means 3]
  set gap [expr {$lane_registers - $base}]
  set targets [dict create 0 $lane_registers 1 [expr {$base + 2 * $gap / 3}] 2 [expr {$base + $gap / 3}] 3 $base]
}
# A target earlier than its group's own arrival moves every target later.
set shift 0.0
dict for {group target} $targets {
  set shift [expr {max($shift, [dict get $means $group] - $target)}]
}
dict for {group target} $targets {
  dict set targets $group [expr {$target + $shift}]
}

# DELAY CHAINS
set ::engine_chain_lengths {}
proc schedule_chain {block root count master} {
  set source [[$root findITerm A] getNet]
  set load [$root findITerm A]
  set location [$root getLocation]
  set group [string range [$root getName] [string length clock_group_root_] end]
  for {set step 0} {$step < $count} {incr step} {
    set index [dict incr ::engine_chain_lengths $group]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_group_delay_${group}_$index"]
    set delayed [odb::dbNet_create $block "clock_group_delay_${group}_net_$index"]
    $delayed setSigType CLOCK
    $load disconnect
    $load connect $delayed
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set load [$buffer findITerm A]
  }
}
dict for {group root} $::engine_group_roots {
  set sinks [schedule_sinks [[$root findITerm Y] getNet]]
  set target [dict get $targets $group]
  set arrival [dict get $means $group]
  set added 0
  for {set round 0} {$round < 4 && $target - $arrival > 10} {incr round} {
    set before $arrival
    set count [expr {max(1, int(($target - $arrival) / 22.0))}]
    schedule_chain $block $root $count BUFx4_ASAP7_75t_L
    incr added $count
    estimate_parasitics -placement
    set arrival [schedule_mean $sinks]
    if {$arrival - $before < 5} {
      break
    }
  }
  utl::info FLW 1015 [format "group %s: %d delay buffers, %.1f ps against %.1f ps (%d sinks)" \
    $group $added $arrival $target [llength $sinks]]
}
detailed_placement
estimate_parasitics -placement
