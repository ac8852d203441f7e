set level $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set spef $::env(FIGURES_SPEF)
set out [open $::env(FIGURES_OUT) w]
proc figure {name value} {
  puts $::out "$name $value"
  puts "$::level $::corner: $name $value"
}
figure odb $::env(FIGURES_ODB)

# LIBRARIES
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavor {LVT RVT SLVT} {
  foreach file [list AO_${flavor}_${corner_tag}_nldm_211120.lib.gz INVBUF_${flavor}_${corner_tag}_nldm_220122.lib.gz \
                  OA_${flavor}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner_tag}_nldm_211120.lib.gz \
                  SEQ_${flavor}_${corner_tag}_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$file
  }
}
if {$level eq "lane"} {
  read_liberty $library_dir/fakeram_256x128.lib
  read_liberty $library_dir/fakeram7_64x256.lib
} else {
  read_liberty $::env(FIGURES_LANE_VIEWS)/mee_lane_$corner.lib
}
read_db $::env(FIGURES_ODB)

# CELLS AND AREA
# Cells are the instances with signal pins, so taps, fillers and decaps are left out, and macros are
# counted apart. The utilization counts cells, taps, decaps and macros over the core, without fillers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set counts {LVT 0 RVT 0 SLVT 0 other 0}
set areas {LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0}
set macros 0
set macro_area 0.0
set lanes 0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr macros
    set macro_area [expr {$macro_area + [area $master]}]
    if {[$master getName] eq "mee_lane"} {
      incr lanes
    }
    continue
  }
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
      set physical_area [expr {$physical_area + [area $master]}]
    }
    continue
  }
  set flavor other
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix
  if {[info exists suffix]} {
    set flavor [dict get {SL SLVT L LVT R RVT} $suffix]
    unset suffix
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + [area $master]}]
}
foreach flavor {LVT RVT SLVT other} {
  figure cells_$flavor [dict get $counts $flavor]
  figure area_${flavor}_um2 [format %.3f [dict get $areas $flavor]]
}
figure macros $macros
figure macro_area_um2 [format %.3f $macro_area]
figure lane_instances $lanes
figure physical_area_um2 [format %.3f $physical_area]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
figure die_width_um [format %.3f [expr {double([$die dx]) / $dbu}]]
figure die_height_um [format %.3f [expr {double([$die dy]) / $dbu}]]
figure core_width_um [format %.3f [expr {double([$core dx]) / $dbu}]]
figure core_height_um [format %.3f [expr {double([$core dy]) / $dbu}]]

# CLOCKS
# A placed database has no clock tree, so its clocks are left unmeasured.
if {$spef eq ""} {
  figure clocks unmeasured
  close $out
  exit
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
set skews {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check
  set skew_text [sta::redirect_string_end]
  set clock_name ""
  foreach line [split $skew_text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} {
      continue
    }
    if {[regexp [format {^\s*(-?[0-9.]+) %s skew} $check] $line -> skew]} {
      dict set skews $clock_name $check $skew
    }
  }
}
# Insertion is the early and late arrival of the rising edge at the register clock pins. At the top,
# the lanes' clock pins are kept apart.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latency {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set where [expr {[[[$pin instance] cell] name] eq "mee_lane" ? "lane_pins" : "registers"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![dict exists $latency $where]} {
      dict set latency $where [list 0 $early $late]
    }
    lassign [dict get $latency $where] count low high
    dict set latency $where [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
  }
  dict for {where value} $latency {
    lassign $value count low high
    figure clock_${name}_${where} $count
    figure clock_${name}_${where}_insertion_min_ps [format %.1f $low]
    figure clock_${name}_${where}_insertion_max_ps [format %.1f $high]
  }
  foreach check {setup hold} {
    if {[dict exists $skews $name $check]} {
      figure clock_${name}_${check}_skew_ps [dict get $skews $name $check]
    }
  }
}
# The clock trunk's roots: from the port, each chain of single-load buffers ends at the buffer whose
# output first splits. Where that buffer is one of the port's long-wire repeaters (wire*, max_length*)
# splitting toward two trees (the register tree and the tree of the lanes and gates), each tree's
# own root counts.
proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc trunk_roots {driver net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [trunk_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set driver $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {$driver ne "" && [regexp {^(wire|max_length)[0-9]+$} [$driver getName]]} {
    set roots {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend roots {*}[trunk_roots $inst [[$inst findITerm Y] getNet]]
      }
    }
    if {[llength $roots]} {
      return $roots
    }
  }
  return [list $driver]
}
if {$level eq "top"} {
  set roots [trunk_roots "" [[$block findBTerm clk] getNet]]
  set index 0
  foreach root $roots {
    if {$root eq ""} {
      figure clock_clk_root_$index port
      continue
    }
    set box [$root getBBox]
    figure clock_clk_root_$index [$root getName]
    figure clock_clk_root_${index}_loads [llength [trunk_loads [[$root findITerm Y] getNet]]]
    figure clock_clk_root_${index}_x_um [format %.3f [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]]
    figure clock_clk_root_${index}_y_um [format %.3f [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]]
    incr index
  }
  figure clock_clk_roots $index
}
figure clocks measured
close $out
