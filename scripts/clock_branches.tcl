# The register tree's level-3 branches of a routed top: each branch's cell, fan-out, load and output
# slew, the worst clock-pin slew under each leaf, and the same figures with every branch resized to
# BRANCH_CELL in the timer only (nothing is written back). A report, not a check: it fails only when
# an input is missing or the tree has no branches.
set start_time [clock seconds]
set corner $::env(BRANCH_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set reports $::env(BRANCH_REPORTS)
file mkdir $reports
set out [open $reports/$corner.txt w]
proc note {line} {
  puts $line
  puts $::out $line
}
proc give_up {message} {
  note "BRANCHES ERROR: $message"
  close $::out
  exit 1
}

# INPUTS
set odb_file $::env(BRANCH_ODB)
set spef_file [string map [list %CORNER% $corner_tag] $::env(BRANCH_SPEF)]
set lane_view $::env(BRANCH_LANE_VIEWS)/mee_lane_$corner.lib
set sdc $::env(BRANCH_SDC)
set resized_cell [expr {[info exists ::env(BRANCH_CELL)] ? $::env(BRANCH_CELL) : "BUFx16f_ASAP7_75t_L"}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  lappend libraries \
    $library_dir/asap7sc7p5t_AO_${flavor}_${corner_tag}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${flavor}_${corner_tag}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${flavor}_${corner_tag}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner_tag}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${flavor}_${corner_tag}_nldm_220123.lib
}
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x256.lib $lane_view
foreach file [concat $libraries [list $odb_file $spef_file $sdc]] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
note "register tree branches, corner $corner"
note "design $odb_file"
note "parasitics $spef_file"

# DESIGN
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set branches [get_cells -quiet clkbuf_3_*_1_clk_regs]
if {![llength $branches]} {
  give_up "no level-3 branch clkbuf_3_*_1_clk_regs in the design"
}

# Each leaf buffer on a branch's output net, and the worst slew at a clock pin that it drives.
proc leaves_of {branch} {
  set net [get_nets -of_objects [get_pins [get_full_name $branch]/Y]]
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lappend found [get_cells -of_objects $pin]
  }
  return $found
}
proc worst_sink {leaf} {
  set net [get_nets -of_objects [get_pins [get_full_name $leaf]/Y]]
  set worst 0.0
  set name ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name]
}

proc table {tag} {
  note ""
  note "$tag"
  note [format "%-24s %-22s %6s %8s %9s %10s %s" branch cell leaves load_fF slew_ps worst_pin pin]
  foreach branch $::branches {
    set y [get_pins [get_full_name $branch]/Y]
    set net [get_nets -of_objects $y]
    sta::redirect_string_begin
    report_net -digits 1 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
      give_up "no total capacitance in the report of [get_full_name $net]"
    }
    set leaves [leaves_of $branch]
    set worst 0.0
    set worst_name ""
    foreach leaf $leaves {
      lassign [worst_sink $leaf] slew name
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
      }
    }
    note [format "%-24s %-22s %6d %8.1f %9.1f %10.1f %s" [get_full_name $branch] [get_property $branch ref_name] \
      [llength $leaves] $load [get_property $y slew_max] $worst $worst_name]
  }
}

table "as routed"
foreach branch $branches {
  replace_cell $branch $resized_cell
}
table "every branch as $resized_cell (timer only, same wires)"
note ""
note "run time [expr {[clock seconds] - $start_time}] s"
close $out
exit 0
