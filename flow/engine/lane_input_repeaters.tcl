# LANE INPUT REPEATERS
# A lane input still above the threshold after repair_design, on the parasitics loaded, gets a
# repeater of its own (the resizer's insert_buffer) halfway from the net's driver to the lane pin,
# shared by that lane's inputs on the net. repair_design buffers by its own Steiner estimate of the
# wire, which can pass a long routed net that the extraction fails.

proc engine_pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc engine_lane_input_slew_worst {block} {
  set worst 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mee_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set worst [expr {max($worst, [engine_pin_slew [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]])}]
    }
  }
  return $worst
}

proc engine_lane_input_repeaters {block threshold master} {
  set groups {}
  set slews {}
  set measured 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mee_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        utl::error FLW 981 "lane input $name not found in the timing graph"
      }
      set slew [engine_pin_slew $pin]
      incr measured
      if {$slew > $threshold} {
        dict lappend groups "[$net getName] [$inst getName]" $iterm
        dict set slews $name $slew
      }
    }
  }
  if {!$measured} {
    utl::error FLW 982 "no lane input measured"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  dict for {key loads} $groups {
    set net [[lindex $loads 0] getNet]
    set driver_xy ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_xy [lrange [$iterm getAvgXY] 1 2]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver_xy eq ""} {
      utl::error FLW 983 "net [$net getName] to a lane input has no driver"
    }
    set x 0
    set y 0
    set pins {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins [get_pins $name]
      utl::info FLW 984 [format "lane_input_repeater_%d on %s for %s (%.1f ps)" $added [$net getName] \
        $name [dict get $slews $name]]
    }
    # Halfway between the driver and the loads' centre, in microns
    set count [llength $loads]
    set location [list [expr {([lindex $driver_xy 0] + $x / $count) / 2.0 / $dbu}] \
      [expr {([lindex $driver_xy 1] + $y / $count) / 2.0 / $dbu}]]
    # -net is for several loads only (RSZ-0069 otherwise)
    set net_option {}
    if {$count > 1} {
      set net_option [list -net [get_nets -of_objects [lindex $pins 0]]]
    }
    insert_buffer -buffer_cell $master {*}$net_option -load_pins $pins -location $location \
      -buffer_name "lane_input_repeater_$added" -net_name "lane_input_repeater_net_$added"
    incr added
  }
  return $added
}
