set start [clock seconds]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set reference $::env(HANDOFF_REFERENCE)
set label "standalone $level [file tail $sdc] $corner"
set failures {}
source [file join [file dirname [info script]] common.tcl]

proc finish {} {
  foreach failure $::failures {
    puts "HANDOFF FAIL $::label: $failure"
  }
  if {[llength $::failures] == 0} {
    puts "HANDOFF PASS $::label"
  }
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# TEXT
# A file that still leans on the sign-off installation or on the environment is refused before
# it is read, so that this session never sources the helper.
if {![file readable $sdc]} {
  lappend failures "$sdc is missing"
  finish
}
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
  incr number
  foreach {pattern what} {
    {\msource\M} "sources a file"
    {at_mean_arrival|clock_arrival} "calls the helper"
    {/opt/signoff} "names the sign-off installation"
    {\menv\(} "reads the environment"
    {\minfo\s+exists\M} "asks whether a variable exists"
  } {
    if {[regexp $pattern $line]} {
      lappend failures "line $number $what: [string trim $line]"
    }
  }
}
if {[llength $failures]} {
  finish
}
foreach file [list $reference/constraints.sdc $reference/slack.txt] {
  if {![file readable $file]} {
    lappend failures "no reference from the helper's session: $file is missing"
  }
}
if {[llength $failures]} {
  finish
}

# DESIGN
set lane_lib [expr {$level eq "mee_engine" ? $::env(HANDOFF_LANE_LIB) : ""}]
set failures [read_routed $level $corner $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $lane_lib]
if {[llength $failures]} {
  finish
}

# CONSTRAINTS
# Any warning at all while the file is read counts, an object that matches nothing among them.
if {[catch {capture read_text {read_sdc $sdc}} message]} {
  lappend failures "$sdc: $message"
  finish
}
foreach line [split $read_text "\n"] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
    lappend failures "reading $sdc: $line"
  }
}
if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
  lappend failures "the helper was loaded in this session"
}

# AGAINST THE HELPER'S SESSION
# Both sessions write what they hold, and the two must agree line for line: port delays with
# their reference pins, and every other constraint.
proc written_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $channel
  return [lsort $lines]
}
set written [file join $reference standalone_[pid].sdc]
write_sdc -no_timestamp $written
set here [written_lines $written]
file delete $written
set there [written_lines $reference/constraints.sdc]

set only_here {}
set only_there {}
foreach line $here {
  if {[lsearch -exact -sorted $there $line] < 0} {
    lappend only_here $line
  }
}
foreach line $there {
  if {[lsearch -exact -sorted $here $line] < 0} {
    lappend only_there $line
  }
}
if {[llength $only_there]} {
  lappend failures "[llength $only_there] constraints only with the helper, first: [lindex $only_there 0]"
}
if {[llength $only_here]} {
  lappend failures "[llength $only_here] constraints only in $sdc, first: [lindex $only_here 0]"
}

set delays [lsearch -all -inline -regexp $here {^set_(input|output)_delay }]
set pins {}
foreach line $delays {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {![dict exists $pins $clock] || $pin ni [dict get $pins $clock]} {
      dict lappend pins $clock $pin
    }
  }
}
puts "HANDOFF $label: [llength $delays] port delays, [llength $here] constraints as with the helper"
dict for {clock clock_pins} $pins {
  puts "HANDOFF $label: port budgets of $clock count from [join $clock_pins {, }]"
}
if {[dict size $pins] == 0} {
  lappend failures "no port delay has a reference pin"
}

# SLACK
# The slack must agree with the helper's session to 0.1 ps.
set channel [open $reference/slack.txt]
set figures [read $channel]
close $channel
foreach {side name} {max setup min hold} {
  if {![regexp -line "^$name (\\S+)$" $figures -> theirs]} {
    lappend failures "no $name slack in $reference/slack.txt"
    continue
  }
  set ours [worst_slack $side]
  puts "HANDOFF $label: worst $name $ours ps, with the helper $theirs ps"
  if {$ours ne $theirs && abs($ours - $theirs) >= 0.05} {
    lappend failures "worst $name slack $ours ps against $theirs ps with the helper"
  }
}
puts "HANDOFF $label: read back at [expr {[clock seconds] - $start}] s"
finish
