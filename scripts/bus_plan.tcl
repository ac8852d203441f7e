# Figures of the lane buses on the routed top: for each lane and direction, the repeaters between
# the lane's pin and the register at the other end, the routed length on each layer and the worst
# setup slack through the lane's pins.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUS_PLAN_ODB)
set ::clock_tree_built 1
read_sdc $::env(BUS_PLAN_SDC)
if {[info exists ::env(BUS_PLAN_SPEF)] && $::env(BUS_PLAN_SPEF) ne ""} {
  read_spef $::env(BUS_PLAN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5 M6 M7}

# Routed length of a net on each layer, from its wire's path shapes
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::new_dbWirePathItr]
  $iterator begin $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + max([$shape getDX], [$shape getDY]) / 1000.0}]
    }
  }
  return $lengths
}

# Walks from a lane pin through buffers and inverters to the far register, and returns the nets passed
proc bus_path {iterm} {
  set nets {}
  set current $iterm
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$current getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set next ""
    if {[$current isInputSignal]} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set next $candidate
        }
      }
      if {$next eq ""} {
        break
      }
      set inst [$next getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set current [$inst findITerm A]
    } else {
      set loads {}
      foreach candidate [$net getITerms] {
        if {[$candidate isInputSignal] && [$candidate getInst] ne [$current getInst]} {
          lappend loads $candidate
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set current [$inst findITerm Y]
    }
  }
  return $nets
}

puts [format "%-6s %-4s %5s %9s %s %9s" lane bus pins repeaters [join [lmap layer $layers {format %7s $layer}] ""] "slack"]
foreach lane {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_lane_$lane]
  foreach direction {in out} {
    set pins 0
    set nets 0
    set totals {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match ${direction}_* $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      set path [bus_path $iterm]
      incr nets [llength $path]
      foreach net $path {
        dict for {layer length} [layer_lengths $net] {
          if {![dict exists $totals $layer]} { dict set totals $layer 0.0 }
          dict set totals $layer [expr {[dict get $totals $layer] + $length}]
        }
      }
    }
    set repeaters [expr {$pins ? double($nets - $pins) / $pins : 0}]
    set paths [find_timing_paths -path_delay max -through [get_pins u_lane_$lane/${direction}_*] -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]
    set row [join [lmap layer $layers {format %7.0f [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]}] ""]
    puts [format "%-6s %-4s %5d %9.1f %s %9.1f" $lane $direction $pins $repeaters $row $slack]
  }
}
