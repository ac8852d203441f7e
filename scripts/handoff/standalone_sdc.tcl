set start [clock seconds]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode_file $::env(HANDOFF_MODE_SDC)
set standalone $::env(HANDOFF_STANDALONE)
set reference $::env(HANDOFF_REFERENCE)
set label "reference $level [file rootname [file tail $mode_file]] $corner"
source [file join [file dirname [info script]] common.tcl]

proc give_up {failures} {
  foreach failure $failures {
    puts "HANDOFF FAIL $::label: $failure"
  }
  exit 1
}

# DESIGN
set lane_lib [expr {$level eq "mee_engine" ? $::env(HANDOFF_LANE_LIB) : ""}]
set failures [read_routed $level $corner $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $lane_lib]
if {[llength $failures]} {
  give_up $failures
}

# CONSTRAINTS WITH THE HELPER
# The mode file sets what sign-off sets and sources the project's SDC, which sources the helper.
if {[catch {capture text {read_sdc $mode_file}} message]} {
  give_up [list "$mode_file: $message"]
}
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $text]
if {[llength $unmatched]} {
  give_up [list "$mode_file matches nothing in [llength $unmatched] places, first: [lindex $unmatched 0]"]
}
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
  give_up [list "$mode_file left no reference pin in ::clock_arrival::chosen"]
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  if {[dict exists $references $clock]} {
    give_up [list "two reference pins for $clock"]
  }
  dict set references $clock [get_full_name $::clock_arrival::chosen($key)]
  puts "HANDOFF $label: port budgets of $clock count from [dict get $references $clock]"
}

# REFERENCE FIGURES
file mkdir $reference
write_sdc -no_timestamp $reference/constraints.sdc
set setup [worst_slack max]
set hold [worst_slack min]
set file [open $reference/slack.txt w]
puts $file "setup $setup"
puts $file "hold $hold"
close $file
puts "HANDOFF $label: worst setup $setup ps, worst hold $hold ps, at [expr {[clock seconds] - $start}] s"

# STANDALONE SDC
# The mode is played again in an interpreter of its own, in which every SDC command is written out
# as it is called instead of being applied, an object query stands for its own text, and each
# at_mean_arrival for the reference pin that the helper picked above. What the mode leaves out
# (another mode's branches, the flow's settings) is thus never written.
set objects {}
set lines {}
set pending {}
set gap 0
set budgets 0

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_clocks all_inputs all_outputs all_registers}
set commands {create_clock create_generated_clock set_clock_groups set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
  set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
  set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path
  set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_sense}

# A query that matches nothing in the design is left out, as the mode's own reading leaves it out.
# -quiet is dropped, so that a reader without the object is told.
proc query {command args} {
  set options {}
  set patterns {}
  foreach word $args {
    if {[string match -* $word]} {
      if {$word ne "-quiet"} {
        lappend options $word
      }
    } else {
      lappend patterns {*}$word
    }
  }
  set quiet [expr {[string match get_* $command] ? "-quiet" : ""}]
  if {[llength [$command {*}$quiet {*}$options {*}[expr {[llength $patterns] ? [list $patterns] : {}}]]] == 0} {
    if {"-quiet" in $args} {
      return ""
    }
    error "$command $args matches nothing in the design"
  }
  set token "@sdc[dict size $::objects]"
  dict set ::objects $token [list $command $options $patterns]
  return $token
}

proc object_text {tokens} {
  lassign [dict get $::objects [lindex $tokens 0]] command options patterns
  foreach token [lrange $tokens 1 end] {
    lassign [dict get $::objects $token] other_command other_options other_patterns
    if {$other_command ne $command || $other_options ne $options} {
      error "cannot write [join $tokens] as one query"
    }
    lappend patterns {*}$other_patterns
  }
  set words [list $command {*}$options]
  if {[llength $patterns]} {
    lappend words "\{[join $patterns]\}"
  }
  return "\[[join $words]\]"
}

proc word_text {word} {
  if {[regexp {^@sdc[0-9]+$} $word]} {
    return [object_text [list $word]]
  }
  if {$word eq ""} {
    error "an empty object list, which would widen the command to the whole design"
  }
  if {![catch {llength $word} count] && $count > 1} {
    set tokens 1
    foreach element $word {
      if {![regexp {^@sdc[0-9]+$} $element]} {
        set tokens 0
      }
    }
    if {$tokens} {
      return [object_text $word]
    }
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [string trimright [string trimright [format %.6f $word] 0] .]
  }
  if {[string match {*[@]sdc*} $word]} {
    error "an object query inside the word '$word'"
  }
  return [list $word]
}

proc record {command args} {
  set words [list $command]
  foreach word $args {
    lappend words [word_text $word]
  }
  if {[llength $::pending] || ($::gap && [llength $::lines])} {
    if {[llength $::lines]} {
      lappend ::lines ""
    }
    if {[lindex $::pending end] eq ""} {
      set ::pending [lrange $::pending 0 end-1]
    }
    lappend ::lines {*}$::pending
    set ::pending {}
    set ::budgets 0
  }
  set ::gap 0
  lappend ::lines [join $words]
  return ""
}

proc reference_of {clock} {
  if {![dict exists $::references $clock]} {
    error "at_mean_arrival $clock: the helper picked no reference pin for $clock"
  }
  set ::budgets 1
  set token "@sdc[dict size $::objects]"
  dict set ::objects $token [list get_pins {} [list [dict get $::references $clock]]]
  return [list -clock $clock -reference_pin $token]
}

# The files that the mode sources are played one command at a time, so that their comments are
# written above the commands that follow them.
proc play {file} {
  if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
    return
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set outer [interp eval sdc {info script}]
  interp eval sdc [list info script $file]
  set commented [expr {$file ne $::mode_file}]
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq ""} {
      if {[regexp {^\s*#} $line]} {
        if {$commented} {
          lappend ::pending [string trim $line]
        }
        continue
      }
      # Comments over commands that wrote nothing end at the next blank line, except those over
      # the helper's call, which tell where the budgets count from.
      if {[string trim $line] eq ""} {
        set ::gap 1
        if {!$::budgets} {
          set ::pending {}
        } elseif {[llength $::pending] && [lindex $::pending end] ne ""} {
          lappend ::pending ""
        }
        continue
      }
    }
    append command $line "\n"
    if {[info complete $command]} {
      interp eval sdc [list uplevel #0 $command]
      set command ""
    }
  }
  interp eval sdc [list info script $outer]
}

interp create sdc
foreach command $queries {
  interp alias sdc $command {} query $command
}
foreach command $commands {
  interp alias sdc $command {} record $command
}
interp alias sdc at_mean_arrival {} reference_of
interp alias sdc source {} play
interp eval sdc {
  proc unknown {args} {
    error "no standalone form for the command '[lindex $args 0]'"
  }
}
if {[catch {play $mode_file} message]} {
  give_up [list "$mode_file played without the helper: $message"]
}
set file [open $standalone w]
puts $file "# Generated by scripts/handoff/standalone_sdc.tcl from [file tail $mode_file] and the routed $level"
puts $file ""
puts $file [join $lines "\n"]
close $file
puts "HANDOFF $label: [llength $lines] lines written to $standalone at [expr {[clock seconds] - $start}] s"
exit 0
