# CLOCK GROUPS
# After global placement, ahead of the scan stitch, clk is split into one register net for each
# group, each with a root buffer at the clk pin, so that the chains keep their shift hops inside
# one group. The lanes stay on clk until the tree (lane_trunk.tcl). Registers that
# exchange data with a lane sit in the lane-facing group, the stages one and two hops from them in
# groups of their own, and the rest in clk_regs. A clock gate joins the group of most of its
# registers. clock_schedule.tcl later delays each root to its group's arrival.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc group_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return lane
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[string match SDFH* $name] || [string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    return register
  }
  return logic
}

# Registers and lane inputs reached from a set of output pins through logic
proc group_reach {block start_iterms} {
  set registers {}
  set lane_input 0
  set seen {}
  set queue {}
  foreach iterm $start_iterms {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      switch [group_kind $inst] {
        register {
          if {$pin eq "D"} {
            dict set registers $inst 1
          }
        }
        lane {
          if {$pin ni {clk scan_en} && ![string match scan_in* $pin]} {
            set lane_input 1
          }
        }
        logic {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return [list [dict keys $registers] $lane_input]
}

# REGISTER GRAPH
set registers {}
set lanes {}
foreach inst [$block getInsts] {
  switch [group_kind $inst] {
    register {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lappend registers $inst
      }
    }
    lane {
      lappend lanes $inst
    }
  }
}
set neighbours {}
set facing {}
foreach register $registers {
  set outputs {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  lassign [group_reach $block $outputs] reached lane_input
  if {$lane_input} {
    dict set facing $register 1
  }
  foreach other $reached {
    dict lappend neighbours $register $other
    dict lappend neighbours $other $register
  }
}
foreach lane $lanes {
  set outputs {}
  foreach iterm [$lane getITerms] {
    if {[$iterm isOutputSignal] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
      lappend outputs $iterm
    }
  }
  foreach register [lindex [group_reach $block $outputs] 0] {
    dict set facing $register 1
  }
}

# HOPS FROM THE LANES
set hops {}
set frontier [dict keys $facing]
foreach register $frontier {
  dict set hops $register 0
}
for {set distance 1} {$distance <= 2 && [llength $frontier]} {incr distance} {
  set next {}
  foreach register $frontier {
    if {![dict exists $neighbours $register]} {
      continue
    }
    foreach other [dict get $neighbours $register] {
      if {![dict exists $hops $other]} {
        dict set hops $other $distance
        lappend next $other
      }
    }
  }
  set frontier $next
}

# Group of a register: 0 lane-facing, 1 and 2 hops from one, 3 the rest. With one group, every
# register is in clk_regs.
set ::single [expr {$::env(ENGINE_CLOCK_GROUPS) eq "single"}]
proc register_group {hops register} {
  if {$::single} {
    return 3
  }
  return [expr {[dict exists $hops $register] ? [dict get $hops $register] : 3}]
}

# GROUP NETS
set ::engine_clock_groups [expr {$::single ? {3 clk_regs} : {0 clk_lane_facing 1 clk_stage_1 2 clk_stage_2 3 clk_regs}}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::engine_group_roots {}
dict for {group name} $::engine_clock_groups {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block $root_master "clock_group_root_$group"]
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  $root setLocation [expr {$pin_x + 3 * $micron}] [expr {$pin_y + $group * 270}]
  $root setPlacementStatus PLACED
  dict set ::engine_group_roots $group $root
}

# Clock gates by the group of most of their registers
set counts {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [group_kind $inst] ne "gate"} {
    continue
  }
  set votes {0 0 1 0 2 0 3 0}
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {[$load isInputSignal] && [group_kind [$load getInst]] eq "register"} {
        dict incr votes [register_group $hops [$load getInst]]
      }
    }
  }
  set group 3
  set best 0
  foreach candidate [dict keys $::engine_clock_groups] {
    if {[dict get $votes $candidate] > $best} {
      set group $candidate
      set best [dict get $votes $candidate]
    }
  }
  $iterm disconnect
  $iterm connect [[[dict get $::engine_group_roots $group] findITerm Y] getNet]
  dict incr counts "gate $group"
}

# Registers straight on clk
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [group_kind $inst] ne "register"} {
    continue
  }
  set group [register_group $hops $inst]
  $iterm disconnect
  $iterm connect [[[dict get $::engine_group_roots $group] findITerm Y] getNet]
  dict incr counts "register $group"
}
foreach key [lsort [dict keys $counts]] {
  utl::info FLW 1001 "clock group [lindex $key 1]: [dict get $counts $key] [lindex $key 0]s"
}
utl::info FLW 1002 "[dict size $facing] lane-facing registers, [dict size $hops] within two hops of a lane"

set left {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_group_root_* [[$iterm getInst] getName]] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend left [[$iterm getInst] getName]
  }
}
if {[llength $left]} {
  utl::error FLW 1003 "[llength $left] loads left on clk, first [lrange $left 0 4]"
}
