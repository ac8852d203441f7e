# LANE CLOCK PINS
# A case script of scripts/flat_timing.tcl (FLAT_CASE), for the func mode at one corner. After flat
# timing has run, it reports each lane's clk pin (rising edge, transition and arrival) and the clock
# latency inside the lane, from the pin to the lane's registers, against the lane's timing view of
# that corner: the view is valid for a pin edge of at most lane_input_transition (the lane's SDC,
# 150 ps) and gives the lane's registers a latency from min_clock_tree_path to max_clock_tree_path.
# Verdict lines: "LANE CLOCK PASS" or "LANE CLOCK FAIL <reason>", in lane_clock_pins.txt.
#   LANE_CLOCK_VIEWS  folder of the lane's views (mee_lane_<corner>.lib)
#   LANE_CLOCK_SDC    the lane's SDC, which sets lane_input_transition
#   LANE_CLOCK_BAD    "load": a 60 fF load on each lane pin's top net (lane_clock_N, the last driver's), the failing case

set lane_clock_view $::env(LANE_CLOCK_VIEWS)/mee_lane_$corner.lib
set lane_clock_sdc $::env(LANE_CLOCK_SDC)
set lane_clock_bad [expr {[info exists ::env(LANE_CLOCK_BAD)] ? $::env(LANE_CLOCK_BAD) : ""}]
foreach file [list $lane_clock_view $lane_clock_sdc] {
  if {![file readable $file]} {
    fail file "$file is missing"
  }
}

rename finish flat_timing_finish
proc finish {} {
  lane_clock_report
  flat_timing_finish
}

proc lane_clock_report {} {
  set lines {}
  set misses {}
  set out_file $::reports/lane_clock_pins.txt
  set status [catch {lane_clock_figures lines misses} message]
  if {$status} {
    lappend misses "the report stopped: $message"
  }
  if {$::failures && ![llength $misses]} {
    lappend misses "flat timing failed to load or read its inputs ($::failures failures above)"
  }
  foreach miss $misses {
    lappend lines "LANE CLOCK FAIL $miss"
  }
  if {![llength $misses]} {
    lappend lines "LANE CLOCK PASS"
  }
  set out [open $out_file w]
  puts $out [join $lines "\n"]
  close $out
  foreach line $lines {
    puts $line
  }
}

proc lane_clock_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

proc lane_clock_figures {lines_name misses_name} {
  upvar 1 $lines_name lines $misses_name misses
  # The view's window
  set sdc [open $::lane_clock_sdc]
  set sdc_text [read $sdc]
  close $sdc
  if {![regexp -line {^set lane_input_transition ([0-9.]+)} $sdc_text -> edge_limit]} {
    lappend misses "$::lane_clock_sdc sets no lane_input_transition"
    return
  }
  set view [open $::lane_clock_view]
  set view_text [read $view]
  close $view
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $view_text -> latency($side)]} {
      lappend misses "$::lane_clock_view has no ${side}_clock_tree_path on clk"
      return
    }
  }
  lappend lines "lane clock pins, corner $::corner, mode $::mode"
  lappend lines "view $::lane_clock_view: pin edge at most [format %.1f $edge_limit] ps, registers [format %.1f $latency(min)] to [format %.1f $latency(max)] ps after the pin (rising)"

  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mee_lane" *] {get_full_name $cell}]]
  if {[llength $lanes] != 8} {
    lappend misses "[llength $lanes] lanes, not eight"
    return
  }
  if {$::lane_clock_bad eq "load"} {
    foreach lane $lanes {
      regexp {([0-9]+)$} $lane -> index
      set net [get_nets -quiet lane_clock_$index]
      if {[llength $net] != 1} {
        lappend misses "no top net lane_clock_$index for the failing case"
        return
      }
      set_load 60 $net
    }
    lappend lines "FAILING CASE: 60 fF on each lane pin's top net"
  } elseif {$::lane_clock_bad ne ""} {
    lappend misses "unknown LANE_CLOCK_BAD $::lane_clock_bad"
    return
  }

  # Clock pins of the registers and macros inside each lane
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_lane_[0-9]+)/} $name -> lane]} {
      dict lappend register_pins $lane $pin
    }
  }

  lappend lines [join {lane pin_slew_late_ps pin_slew_early_ps pin_arrival_early_ps pin_arrival_late_ps
    registers inside_early_ps inside_late_ps view_min_ps view_max_ps} "\t"]
  foreach lane $lanes {
    set pin [get_pins $lane/clk]
    set slew_late [sta::time_sta_ui [get_property $pin slew_max_rise]]
    set slew_early [sta::time_sta_ui [get_property $pin slew_min_rise]]
    set pin_early [sta::time_sta_ui [get_property $pin arrival_min_rise]]
    set pin_late [sta::time_sta_ui [get_property $pin arrival_max_rise]]
    if {max(abs($pin_early), abs($pin_late)) > 1e6} {
      lappend misses "$lane/clk has no rising clock edge"
      continue
    }
    if {![dict exists $register_pins $lane]} {
      lappend misses "$lane has no register clock pin"
      continue
    }
    set earliest 1e30
    set latest -1e30
    set edgeless 0
    foreach register [dict get $register_pins $lane] {
      set early [sta::time_sta_ui [get_property $register arrival_min_rise]]
      set late [sta::time_sta_ui [get_property $register arrival_max_rise]]
      if {max(abs($early), abs($late)) > 1e6} {
        incr edgeless
        continue
      }
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    set count [llength [dict get $register_pins $lane]]
    if {$edgeless} {
      lappend misses "$lane: $edgeless of $count register clock pins have no rising edge"
      continue
    }
    set inside_early [expr {$earliest - $pin_early}]
    set inside_late [expr {$latest - $pin_late}]
    lappend lines [join [list $lane [format %.1f $slew_late] [format %.1f $slew_early] [format %.1f $pin_early] \
      [format %.1f $pin_late] $count [format %.1f $inside_early] [format %.1f $inside_late] \
      [format %.1f $latency(min)] [format %.1f $latency(max)]] "\t"]
    if {$slew_late > $edge_limit} {
      lappend misses "$lane/clk edge [format %.1f $slew_late] ps, over the view's [format %.1f $edge_limit] ps"
    }
    if {$inside_early < $latency(min)} {
      lappend misses "$lane registers [format %.1f $inside_early] ps after the pin at the earliest, before the view's [format %.1f $latency(min)] ps"
    }
    if {$inside_late > $latency(max)} {
      lappend misses "$lane registers [format %.1f $inside_late] ps after the pin at the latest, beyond the view's [format %.1f $latency(max)] ps"
    }
  }
}
