# LIBRARIES
# The kit's own files of one corner, named as the platform names them: a glob also takes
# asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407, a second SIMPLE RVT library at FF.
proc corner_libraries {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach name [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                    OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                    SEQ_${flavor}_${tag}_nldm_220123.lib] {
      lappend files $directory/asap7sc7p5t_$name
    }
  }
  # The SRAMs have a typical view only.
  lappend files $directory/fakeram_256x128.lib $directory/fakeram7_64x256.lib
  return $files
}

# Runs a command with its messages printed and kept in a variable, errors still raised
proc capture {variable script} {
  upvar 1 $variable text
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  return -code $status $message
}

# PARASITIC ANNOTATION
# A driver without a load (a tie cell, an unused output) has no net to extract. Returns the
# count of those and the drivers with a load that lack parasitics in whole or in part.
proc drives_nothing {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    if {$found} {
      return 0
    }
  }
  return 1
}
proc unannotated {text} {
  set section ""
  set floating 0
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "unannotated" && [drives_nothing $name]} {
        incr floating
      } else {
        lappend missing "$section $name"
      }
    }
  }
  return [list $floating $missing]
}

# ROUTED DESIGN
# The final database, its extraction and the kit's Liberty of one corner, with the lane's view at
# the top. Returns what went wrong, an empty list when nothing did.
proc read_routed {level corner odb spef lane_lib} {
  set failures {}
  suppress_message STA 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  if {$level eq "mee_engine"} {
    read_liberty $lane_lib
  }
  read_db $odb
  # Sign-off writes its SPEF with '|' as the divider, so that names holding a '/' are read whole.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  capture text {read_spef $spef}
  sta::set_path_divider /
  set mismatches [regexp -all -inline -line {^\[WARNING STA-16(4[7-9]|5[0-7])\].*$} $text]
  if {[llength $mismatches]} {
    lappend failures "$spef names [llength $mismatches] objects that the database lacks, first: [lindex $mismatches 0]"
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  lassign [unannotated [utl::redirectStringEnd]] floating missing
  if {[llength $missing]} {
    lappend failures "[llength $missing] drivers with a load lack parasitics, first: [lindex $missing 0]"
  }
  return $failures
}

# Worst slack of one side in ps, from the report at three digits
proc worst_slack {side} {
  utl::redirectStringBegin
  report_worst_slack -$side -digits 3
  set text [utl::redirectStringEnd]
  if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    error "report_worst_slack -$side gave no slack: [string trim $text]"
  }
  return $slack
}
