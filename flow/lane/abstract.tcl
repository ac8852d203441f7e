# One corner a session: with several corners loaded, every view gets the slow clock-to-output.
set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# The kit's versions, as the flow reads them: a glob also found a second SIMPLE_RVT_FF file.
foreach flavor {LVT RVT SLVT} {
  foreach file [list AO_${flavor}_${corner_tag}_nldm_211120.lib.gz INVBUF_${flavor}_${corner_tag}_nldm_220122.lib.gz \
      OA_${flavor}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner_tag}_nldm_211120.lib.gz \
      SEQ_${flavor}_${corner_tag}_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$file
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x256.lib

# DESIGN
# Routed lane with its SPEF and tree, else placed
set spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name mee_lane_$corner -cell_name mee_lane $views/mee_lane_$corner.lib

# INPUT SLEW LIMIT
# Every input pin but the clock gets the lane's input transition as its max_transition, so that the
# top's repair and sign-off hold the edge at which the views' constraints were taken.
if {![info exists ::lane_input_transition]} {
  error "$::env(LANE_SDC) sets no lane_input_transition"
}
set file [open $views/mee_lane_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set limited 0
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin ne "" && $pin ne "clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend output "${indent}max_transition : $::lane_input_transition;"
    incr limited
  }
  if {[regexp {^\s*direction :} $line]} {
    set pin ""
  }
}
if {!$limited} {
  error "no input pin found in $views/mee_lane_$corner.lib"
}
set file [open $views/mee_lane_$corner.lib w]
puts -nonewline $file [join $output "\n"]
close $file
puts "max_transition of $::lane_input_transition ps on $limited input pins of mee_lane_$corner"
report_checks -path_delay max -format end > $views/mee_lane_$corner.checks

# LAYOUT VIEW
# Slow session only. Obstructions: the whole lane on M1 to M4, M5 clear of the south pin band, and
# the lane's own M6 shapes, since strips over every usable M6 track cost the top's global route
# most of its M6 and M7 capacity over the lanes.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [expr {round(0.5 * $dbu)}] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_factor 0 $views/mee_lane.lef

  # PIN ACCESS
  # A pin's own wire, as an obstruction, left the top's router no access point (DRT-0073). A wire in
  # line with its pin is left out, and any other is cut back to the pin's end.
  set file [open $views/mee_lane.lef]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set layer ""
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN } $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS} $line]} {
      set section obstruction
    }
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
      lappend pins [list $layer $x1 $y1 $x2 $y2]
    }
  }
  set clipped 0
  set output {}
  set layer ""
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} {
      set section obstruction
    }
    regexp {^\s*LAYER (\S+)} $line -> layer
    set keep 1
    if {$section eq "obstruction" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
      foreach pin $pins {
        lassign $pin pin_layer px1 py1 px2 py2
        if {$pin_layer eq $layer && $x2 - $x1 < 1.0 && $x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
          incr clipped
          if {$x1 >= $px1 && $x2 <= $px2} {
            set keep 0
          } elseif {$y2 > $py2 && $py1 <= $y1} {
            set line "$head$x1 $py2 $x2 $y2$tail"
            set y1 $py2
          } else {
            set keep 0
          }
        }
      }
    }
    if {$keep} {
      lappend output $line
    }
  }
  set file [open $views/mee_lane.lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  utl::info FLW 970 "$clipped obstructions at the lane's pins left out or cut back"
}
