set start_time [clock seconds]
set corner $::env(CENSUS_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set reports $::env(CENSUS_REPORTS)/$corner
file mkdir $reports

# RESULTS
set summary {}
proc note {line} {
  puts $line
  lappend ::summary $line
}
proc finish {status} {
  note "run time [expr {[clock seconds] - $::start_time}] s"
  set out [open $::reports/summary.txt w]
  puts $out [join $::summary "\n"]
  close $out
  exit $status
}
proc give_up {message} {
  note "CENSUS ERROR: $message"
  finish 1
}
proc capture {variable script} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  return -code $status $message
}
proc fmt {value} {
  return [format %.1f $value]
}
proc table_line {out fields} {
  puts $out [join $fields "\t"]
}
# A table in the summary with its columns aligned, and the same rows in a TSV file
proc note_table {title file header rows} {
  set out [open $::reports/$file w]
  table_line $out $header
  foreach row $rows {
    table_line $out $row
  }
  close $out
  set widths [lrepeat [llength $header] 0]
  foreach row [list $header {*}$rows] {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  note $title
  foreach row [list $header {*}$rows] {
    set fields [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
    foreach field [lrange $row 1 end] width [lrange $widths 1 end] {
      lappend fields [format %*s $width $field]
    }
    note "  [join $fields "  "]"
  }
}

# INPUTS
set odb_file $::env(CENSUS_ODB)
set spef_file [string map [list %CORNER% $corner_tag] [expr {[info exists ::env(CENSUS_SPEF)] ? $::env(CENSUS_SPEF) : ""}]]
# Without an extraction the wires are estimated, from placement or from the global routes
set estimate ""
set rc_file ""
if {$spef_file eq ""} {
  set estimate placement
  if {[info exists ::env(CENSUS_ESTIMATE)] && $::env(CENSUS_ESTIMATE) ne ""} {
    set estimate $::env(CENSUS_ESTIMATE)
  }
  if {$estimate ni {placement global_route}} {
    give_up "CENSUS_ESTIMATE is $estimate, not placement or global_route"
  }
  if {![info exists ::env(CENSUS_RC)] || $::env(CENSUS_RC) eq ""} {
    give_up "estimated parasitics need the flow's layer RC file in CENSUS_RC"
  }
  set rc_file $::env(CENSUS_RC)
}
set lane_view $::env(CENSUS_LANE_VIEWS)/mee_lane_$corner.lib
set sdc $::env(CENSUS_SDC)
# Earlier stage databases, as "tree=FILE global_route=FILE", tell where each hold buffer was inserted
set stage_odbs [expr {[info exists ::env(CENSUS_STAGES)] ? $::env(CENSUS_STAGES) : ""}]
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
set sram_cells {fakeram_256x128 fakeram7_64x256}
foreach cell $sram_cells {
  lappend libraries $library_dir/$cell.lib
}
lappend libraries $lane_view
set stage_files {}
foreach item $stage_odbs {
  lassign [split $item =] stage file
  dict set stage_files $stage $file
}

note "clock census, corner $corner, mode [expr {[info exists ::env(ENGINE_MODE)] ? $::env(ENGINE_MODE) : "func"}]"
note "design $odb_file"
if {$estimate eq ""} {
  note "parasitics $spef_file"
} else {
  note "parasitics estimated from [expr {$estimate eq "placement" ? "placement" : "the global routes"}], wire RC of $rc_file"
}
note "lane view $lane_view"
note "constraints $sdc"
foreach file [concat $libraries [list $odb_file $sdc] [expr {$estimate eq "" ? $spef_file : $rc_file}] [dict values $stage_files]] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# LIBRARIES AND DESIGN
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDefUnits]
if {[info exists ::env(CENSUS_EDIT)] && $::env(CENSUS_EDIT) ne ""} {
  note "edit $::env(CENSUS_EDIT)"
  source $::env(CENSUS_EDIT)
}
set ::clock_tree_built 1
if {$estimate eq ""} {
  capture spef_text {read_spef $spef_file}
  set mismatches [regexp -all -line {^Warning 16(4[7-9]|5[0-7]):.*$} $spef_text]
  if {$mismatches} {
    give_up "$spef_file names $mismatches objects that the design lacks"
  }
  read_sdc $sdc
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source $rc_file
  # The clocks must exist before the estimate, which gives clock nets the clock layer's RC. The
  # SDC is read again after it, so that the port budgets count from the estimated tree.
  read_sdc $sdc
  if {$estimate eq "global_route"} {
    if {![grt::have_routes]} {
      give_up "$odb_file holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  array unset ::clock_arrival::chosen
  read_sdc $sdc
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock_name reference
  note "port budgets of $clock_name count from $reference"
}
if {$estimate eq ""} {
  capture annotation_text {report_parasitic_annotation}
  regexp -line {^Found ([0-9]+) unannotated drivers} $annotation_text -> unannotated
  regexp -line {^Found ([0-9]+) partially unannotated drivers} $annotation_text -> partial
  note "unannotated drivers $unannotated, partially annotated $partial (dummy clock loads and unused outputs among them)"
}
sta::worst_slack_cmd max
note "loaded in [expr {[clock seconds] - $start_time}] s"

# FLOORPLAN ZONES
# West and east zones lie beyond the lane columns, the spine between the two lane rows. A cell
# inside a column's span but off the spine stands in a channel or at the die's edge.
set lanes {}
set columns {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mee_lane"} {
    continue
  }
  set box [$inst getBBox]
  dict set lanes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set columns [$box xMin] [$box xMax]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle < [[$block getDieArea] yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {[dict size $lanes] != 8} {
  give_up "[dict size $lanes] lane instances, not eight"
}
set column_edges [lsort -integer [dict keys $columns]]
set west_edge [lindex $column_edges 0]
set east_edge [dict get $columns [lindex $column_edges end]]
set column_lanes {}
dict for {lane box} $lanes {
  dict lappend column_lanes [lsearch $column_edges [lindex $box 0]] [string map {u_lane_ {}} $lane]
}
proc zone {x y} {
  if {$x < $::west_edge} {
    return west
  }
  if {$x > $::east_edge} {
    return east
  }
  set column 0
  for {set index 1} {$index < [llength $::column_edges]} {incr index} {
    set left [lindex $::column_edges $index]
    set right [dict get $::columns [lindex $::column_edges [expr {$index - 1}]]]
    if {$x >= ($left + $right) / 2} {
      set column $index
    }
  }
  set lanes [join [lsort [dict get $::column_lanes $column]] /]
  if {$y >= $::south_top && $y <= $::north_bottom} {
    return "spine $lanes"
  }
  return "beside lanes $lanes"
}
note "zones: west x < [fmt [expr {double($west_edge) / $micron}]] um, east x > [fmt [expr {double($east_edge) / $micron}]] um,\
 spine y [fmt [expr {double($south_top) / $micron}]] to [fmt [expr {double($north_bottom) / $micron}]] um"

# CLOCK NETWORK
# Walked forward from each clock port through buffers, inverters and clock gates. Every clock net
# keeps its parent net and its tree: the first tree-builder root (clkbuf_0_*) met from the port.
# Sinks are keyed by their STA pin names.
proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}
proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc output_net {inst} {
  set iterm [output_term $inst]
  return [expr {$iterm eq "" ? "" : [$iterm getNet]}]
}
set clock_parent {}
set clock_tree {}
set clock_driver {}
set clock_cells {}
set clock_gates {}
set dummy_loads {}
set clock_sinks {}
set clock_other {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set net [$port getNet]
    dict set clock_parent [$net getName] ""
    dict set clock_tree [$net getName] "trunk [$port getName]"
    dict set clock_driver [$net getName] [list port [$port getName]]
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set tree [dict get $clock_tree [$net getName]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set term [[$iterm getMTerm] getName]
        if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
          set kind [expr {[$master isBlock] ? ([lsearch -exact $sram_cells [$master getName]] >= 0 ? "sram" : "lane") : "register"}]
          set pin [get_full_name [sta::find_pin "[$inst getName]/$term"]]
          dict set clock_sinks $pin [list $kind $tree [$net getName]]
          continue
        }
        if {[string match ICG* [$master getName]] && $term eq "CLK"} {
          dict set clock_gates [$inst getName] [list $tree [$net getName]]
        } elseif {[is_buffer $master] && [output_net $inst] eq ""} {
          dict set dummy_loads [$inst getName] [$master getName]
          continue
        } elseif {[is_buffer $master]} {
          dict set clock_cells [$inst getName] [$master getName]
        } else {
          dict lappend clock_other [$inst getName] $term
          continue
        }
        set next [output_net $inst]
        if {$next eq "" || [dict exists $clock_parent [$next getName]]} {
          continue
        }
        set next_tree $tree
        if {[string match "trunk *" $tree] && [regexp {^clkbuf_0_} [$inst getName]]} {
          set next_tree [$inst getName]
        }
        dict set clock_parent [$next getName] [$net getName]
        dict set clock_tree [$next getName] $next_tree
        dict set clock_driver [$next getName] [list [$inst getName] [[[output_term $inst] getMTerm] getName]]
        lappend queue $next
      }
    }
  }
}
if {![dict size $clock_sinks]} {
  give_up "no clock sink reached from the clock ports"
}
if {[dict size $clock_other]} {
  note "clock nets also reach [dict size $clock_other] other cells, first [lindex [dict keys $clock_other] 0]"
}

proc tree_label {tree} {
  switch -- $tree {
    clkbuf_0_clk_regs {return "register tree"}
    clkbuf_0_clk {return "macro tree"}
    clkbuf_0_axil_clk {return "axil_clk tree"}
    default {return $tree}
  }
}

# Whether a clock gate stands between the port and a net
proc behind_gate {net} {
  while {$net ne ""} {
    if {[dict exists $::clock_gates [lindex [dict get $::clock_driver $net] 0]]} {
      return 1
    }
    set net [dict get $::clock_parent $net]
  }
  return 0
}

proc clock_ancestry {net} {
  set nets {}
  while {$net ne ""} {
    set nets [linsert $nets 0 $net]
    set net [dict get $::clock_parent $net]
  }
  return $nets
}

# STA pin of a clock net's driver
proc driver_pin {net} {
  lassign [dict get $::clock_driver $net] name term
  if {$name eq "port"} {
    return [sta::find_pin $term]
  }
  return [sta::find_pin "$name/$term"]
}

set arrival_cache {}
proc arrivals {pin} {
  if {![dict exists $::arrival_cache $pin]} {
    dict set ::arrival_cache $pin [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return [dict get $::arrival_cache $pin]
}

# Last clock net shared by two clock pins' networks, as its driver pin with its early and late arrival
proc common_point {first_net second_net} {
  if {$first_net eq "" || $second_net eq ""} {
    return [list none 0.0 0.0]
  }
  set common ""
  foreach first [clock_ancestry $first_net] second [clock_ancestry $second_net] {
    if {$first ne $second || $first eq ""} {
      break
    }
    set common $first
  }
  if {$common eq ""} {
    return [list none 0.0 0.0]
  }
  set pin [driver_pin $common]
  return [list [get_full_name $pin] {*}[arrivals $pin]]
}

# Clock pin and clock net of the cell that launches from or captures at a pin
proc clock_of {pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  foreach term {CLK clk} {
    if {[dict exists $::clock_sinks "$inst_name/$term"]} {
      return [list "$inst_name/$term" [lindex [dict get $::clock_sinks "$inst_name/$term"] 2]]
    }
  }
  return {}
}

# TREE CELLS
proc cell_group {name} {
  switch -regexp -- $name {
    {^clkbuf_} {return "tree builder buffers (clkbuf)"}
    {delaybuf_} {return "tree builder delay buffers (delaybuf)"}
    {^register_delay_} {return "register tree delay chain"}
    {^axil_clk_delay_} {return "axil_clk delay chain"}
    {^port_delay_} {return "port register delay buffers"}
    {^lane_reset_clkbuf_} {return "lane reset stage buffers"}
    {^(wire|max_length)[0-9]+$} {return "repair buffers on clock nets"}
  }
  return "other clock cells"
}
set cell_groups {}
proc count_cell {group master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}]
  if {![dict exists $::cell_groups $group]} {
    dict set ::cell_groups $group {0 0 0.0}
  }
  lassign [dict get $::cell_groups $group] buffers inverters total
  if {[regexp {INV} $master_name]} {
    incr inverters
  } else {
    incr buffers
  }
  dict set ::cell_groups $group [list $buffers $inverters [expr {$total + $area}]]
}
dict for {name master_name} $clock_cells {
  count_cell [cell_group $name] $master_name
}
dict for {name master_name} $dummy_loads {
  count_cell "dummy loads (clkload)" $master_name
}
set out [open $reports/clock_cells.tsv w]
table_line $out {group buffers inverters area_um2}
set all_buffers 0
set all_inverters 0
set all_area 0.0
dict for {group value} $cell_groups {
  lassign $value buffers inverters area
  table_line $out [list $group $buffers $inverters [format %.2f $area]]
  note "clock cells, $group: $buffers buffers, $inverters inverters, [format %.2f $area] um2"
  incr all_buffers $buffers
  incr all_inverters $inverters
  set all_area [expr {$all_area + $area}]
}
close $out
note "clock cells, all: $all_buffers buffers, $all_inverters inverters, [format %.2f $all_area] um2; [dict size $clock_gates] clock gates"

# INSERTION DELAY
# Early and late arrival of the rising edge at each clock pin, from the clock's edge at the port
# (the SDC's driving cell at the port included). The mean is taken midway between the two.
proc sink_group {name kind tree net} {
  set label [tree_label $tree]
  switch -- $kind {
    lane {return "lane clk pins"}
    sram {return "SRAM clock pins"}
  }
  if {[string match lane_reset* $name]} {
    return "lane reset stages, $label"
  }
  if {[behind_gate $net]} {
    return "registers behind a gate, $label"
  }
  return "registers, $label"
}
set groups {}
foreach {name value} $clock_sinks {
  lassign $value kind tree net
  set pin [sta::find_pin $name]
  dict lappend groups [sink_group $name $kind $tree $net] $pin
  if {$kind eq "register"} {
    dict lappend groups [expr {[tree_label $tree] eq "axil_clk tree" ? "all axil_clk registers" : "all clk registers"}] $pin
  }
}
dict for {name value} $clock_gates {
  lassign $value tree net
  dict lappend groups "clock gates, [tree_label $tree]" [sta::find_pin "$name/CLK"]
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_cells [[$inst getMaster] getName]] >= 0} {
    incr sram_count
  }
}
note "SRAM instances at the top: $sram_count"
set out [open $reports/insertion.tsv w]
table_line $out {group pins min_ps mean_ps max_ps spread_ps}
foreach group [lsort [dict keys $groups]] {
  set low 1e30
  set high -1e30
  set total 0.0
  set count 0
  set edgeless 0
  foreach pin [dict get $groups $group] {
    lassign [arrivals $pin] early late
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      incr edgeless
      continue
    }
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    note "insertion, $group: no pin reached by a rising edge ($edgeless pins)"
    continue
  }
  set mean [expr {$total / $count}]
  table_line $out [list $group $count [fmt $low] [fmt $mean] [fmt $high] [fmt [expr {$high - $low}]]]
  note "insertion, $group: $count pins, [fmt $low] / [fmt $mean] / [fmt $high] ps (min / mean / max), spread [fmt [expr {$high - $low}]] ps[expr {$edgeless ? ", $edgeless pins without an edge" : ""}]"
}
close $out

# The lane view's own clock latency, as write_timing_model put it on the clk pin
set view [open $lane_view]
set view_text [read $view]
close $view
set lane_latency {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  if {[regexp $pattern $view_text -> latency]} {
    dict set lane_latency $side $latency
    note "lane view, clk to its registers, $side: [fmt $latency] ps"
  } else {
    note "lane view: no ${side}_clock_tree_path on clk"
  }
}
if {[dict size $lane_latency] != 2} {
  give_up "the lane view gives no clock latency"
}
# A lane's registers are taken to be clocked midway through the view's range.
set lane_register_latency [expr {([dict get $lane_latency min] + [dict get $lane_latency max]) / 2}]

# LANE PINS
set lane_clocks 0
foreach value [dict values $clock_sinks] {
  if {[lindex $value 0] eq "lane"} {
    incr lane_clocks
  }
}
if {$lane_clocks != [dict size $lanes]} {
  give_up "lane clock pins: $lane_clocks of the [dict size $lanes] lanes' reached from the clock ports"
}
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins u_lane_*/*] {
  set direction [get_property $pin direction]
  if {$direction eq "input" && ![string match */clk [get_full_name $pin]]} {
    lappend lane_inputs $pin
  } elseif {$direction eq "output"} {
    lappend lane_outputs $pin
  }
}
if {![llength $lane_inputs] || ![llength $lane_outputs]} {
  give_up "the lanes show [llength $lane_inputs] data inputs and [llength $lane_outputs] outputs"
}

# PORT REGISTERS
# Clocked at the end of a timed path from an input (scan_en left out, as in the flow's port
# balance) or at the start of one to an output
proc register_clock_pin {pin_name} {
  set clock [clock_of $pin_name]
  if {![llength $clock] || [lindex [dict get $::clock_sinks [lindex $clock 0]] 0] ne "register"} {
    return ""
  }
  return [lindex $clock 0]
}
set port_registers {}
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] eq "scan_en" ? [continue] : $port}}]
foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set clock_pin [register_clock_pin [get_full_name [get_property $path_end endpoint]]]
  if {$clock_pin ne ""} {
    dict set port_registers $clock_pin 1
  }
}
set input_registers [dict size $port_registers]
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set clock_pin [register_clock_pin [get_full_name [get_property $path_end startpoint]]]
  if {$clock_pin ne ""} {
    dict set port_registers $clock_pin 1
  }
}
if {!$input_registers || $input_registers == [dict size $port_registers]} {
  give_up "port registers: $input_registers on input paths, [expr {[dict size $port_registers] - $input_registers}] more on output paths"
}
note "port registers: [dict size $port_registers], $input_registers of them on input paths"

# LANE-FACING REGISTERS
# The dispatcher's lane bus stages, the docks, and the egress merger's registers that capture from
# a lane output
set lane_facing {}
set facing_parts {dispatcher 0 docks 0 merger 0}
foreach {name value} $clock_sinks {
  if {[lindex $value 0] ne "register"} {
    continue
  }
  if {[regexp {^u_dispatcher/lane_bus\\?\[} $name]} {
    dict set lane_facing $name 1
    dict incr facing_parts dispatcher
  } elseif {[regexp {^dock\\?\[[0-9]+\\?\]\.u_lane_dock/} $name]} {
    dict set lane_facing $name 1
    dict incr facing_parts docks
  }
}
foreach path_end [find_timing_paths -through $lane_outputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  if {![string match u_egress_merger/* $name]} {
    continue
  }
  set clock_pin [register_clock_pin $name]
  if {$clock_pin ne "" && ![dict exists $lane_facing $clock_pin]} {
    dict set lane_facing $clock_pin 1
    dict incr facing_parts merger
  }
}
dict for {part count} $facing_parts {
  if {!$count} {
    give_up "lane-facing registers: none found in the $part"
  }
}
note "lane-facing registers: [dict get $facing_parts dispatcher] dispatcher lane bus, [dict get $facing_parts docks] dock, [dict get $facing_parts merger] egress merger"

# REGISTER GROUPS
# clk arrival of the top's registers by group, of the lane clock pins, and of the lanes' registers
# as a lane pin's arrival plus its view's latency (min early, max late)
set group_names {"port registers" "lane-facing registers" "stages between" "gated registers" "lane clock pins" "lane registers, by lane"}
set members {}
set both 0
foreach {name value} $clock_sinks {
  lassign $value kind tree net
  if {$kind eq "sram" || [string match *axil_clk* [tree_label $tree]]} {
    continue
  }
  lassign [arrivals [sta::find_pin $name]] early late
  if {$kind eq "lane"} {
    dict lappend members "lane clock pins" [list $early $late]
    dict lappend members "lane registers, by lane" [list [expr {$early + [dict get $lane_latency min]}] [expr {$late + [dict get $lane_latency max]}]]
    continue
  }
  set port [dict exists $port_registers $name]
  set facing [dict exists $lane_facing $name]
  if {$port} {
    dict lappend members "port registers" [list $early $late]
  }
  if {$facing} {
    dict lappend members "lane-facing registers" [list $early $late]
  }
  if {$port && $facing} {
    incr both
  } elseif {!$port && !$facing} {
    dict lappend members "stages between" [list $early $late]
  }
  if {[behind_gate $net]} {
    dict lappend members "gated registers" [list $early $late]
  }
}
set rows {}
foreach group $group_names {
  set low 1e30
  set high -1e30
  set total 0.0
  set count 0
  set edgeless 0
  foreach pair [expr {[dict exists $members $group] ? [dict get $members $group] : {}}] {
    lassign $pair early late
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      incr edgeless
      continue
    }
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    give_up "register groups: no $group reached by a rising clk edge ($edgeless pins without one)"
  }
  if {$edgeless} {
    note "register groups: $edgeless $group without a rising clk edge, left out"
  }
  lappend rows [list $group $count [fmt $low] [fmt [expr {$total / $count}]] [fmt $high]]
}
note_table "clk arrival by register group at $corner_tag (min early, mean midway, max late)" register_groups.tsv \
  {group pins min_ps mean_ps max_ps} $rows
if {$both} {
  note "register groups: $both registers are both port and lane-facing registers and count in both groups"
}

# WORST PATHS
# report_checks also sets up the path report format that the per-path reports below use.
foreach side {max min} {
  capture text {report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 2}
  set out [open $reports/worst_$side.rpt w]
  puts $out $text
  close $out
}

# SKEW
capture skew_text {
  report_clock_skew -setup
  report_clock_skew -hold
}
set out [open $reports/skew.rpt w]
puts $out $skew_text
close $out
foreach line [split $skew_text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> skew check]} {
    note "report_clock_skew $clock_name $check: $skew ps"
  }
}

# POWER
# No activity file is read, so the figures rest on OpenSTA's default activity.
capture power_text {report_power}
set out [open $reports/power.rpt w]
puts $out $power_text
close $out
if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total share]} {
  note "power, clock group (default activity): [format %.2f [expr {$total * 1e3}]] mW ($share of the top's own cells; internal [format %.2f [expr {$internal * 1e3}]], switching [format %.2f [expr {$switching * 1e3}]] mW)"
} else {
  note "power: no clock group in report_power"
}

# HOLD BUFFERS
# The hold repair names its buffers hold<N>, under the hierarchy prefix of the net it splits.
set hold_buffers {}
set hold_masters {}
set core_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr core_cells
  }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
set same_masters 0
foreach inst [$block getInsts] {
  if {[dict exists $hold_masters [[$inst getMaster] getName]] && ![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr same_masters
  }
}
note "hold buffers: [llength $hold_buffers] instances named hold<N> among $core_cells cells ([format %.1f [expr {100.0 * [llength $hold_buffers] / $core_cells}]]%); masters $hold_masters; $same_masters other instances of those masters"
if {$estimate ne ""} {
  note "hold buffers are counted as this database holds them, before any hold repair of a later stage"
}

# Stage that inserted each, by the names present in earlier databases
set stage_of {}
dict for {stage file} $stage_files {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set present 0
  set count 0
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr present
      if {![dict exists $stage_of [$inst getName]]} {
        dict set stage_of [$inst getName] $stage
        incr count
      }
    }
  }
  odb::dbDatabase_destroy $database
  note "hold buffers in the $stage database: $present, of them $count new ($file)"
}

# Loads at the end of a buffer chain, as {pin master} or {port "port"}
proc chain_loads {net depth} {
  set loads {}
  if {$depth > 400} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list [$bterm getName] port]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]] && [output_net $inst] ne ""} {
      lappend loads {*}[chain_loads [output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName]]
    }
  }
  return $loads
}

# Driver at the head of a buffer chain, as an instance/pin or port name
proc chain_driver {net} {
  for {set depth 0} {$depth < 400 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}

# Facts of a timed path, taken before any other query can free it: its ends, slack, the hold
# buffers on it with their delay, and its full report with STA's reconvergence credit (always, or
# only for a path with hold buffers)
proc path_facts {path_end {report_all 1}} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set facts [dict create start $start end $end slack [get_property $path_end slack] crpr 0.0 report ""]
  foreach {role property} {start_clock startpoint_clock end_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    dict set facts $role [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
  }
  set on_path {}
  set delay 0.0
  set previous 0.0
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/Y$} $pin_name -> buffer] && [regexp {(^|/)hold[0-9]+$} $buffer]} {
      dict set on_path [string map {\\ {}} $buffer] [expr {$arrival - $previous}]
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  dict set facts on_path $on_path
  dict set facts buffers [dict size $on_path]
  dict set facts delay $delay
  if {$report_all || [dict size $on_path]} {
    sta::set_report_path_format full_clock_expanded
    capture text {sta::report_path_end $path_end}
    set crpr 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $text -> crpr
    dict set facts crpr [expr {abs($crpr)}]
    dict set facts report $text
  }
  return $facts
}

# Clock figures of a path: launch and capture clock pins with their early and late arrivals and
# trees, and the common point. A port's budget counts from the SDC's reference register, whose
# clock pin stands in for the port's.
proc clock_figures {facts} {
  set nets {}
  foreach role {launch capture} pin_name [list [dict get $facts start] [dict get $facts end]] clock_name [list [dict get $facts start_clock] [dict get $facts end_clock]] {
    set clock [clock_of $pin_name]
    if {![llength $clock] && [string first / $pin_name] < 0} {
      foreach key [array names ::clock_arrival::chosen "$clock_name,*"] {
        set clock [clock_of [get_full_name $::clock_arrival::chosen($key)]]
      }
    }
    if {[llength $clock]} {
      lassign $clock clock_pin net
      dict set facts $role [list $clock_pin {*}[arrivals [sta::find_pin $clock_pin]] [tree_label [dict get $::clock_tree $net]]]
    } else {
      set net ""
      dict set facts $role [list - 0.0 0.0 [expr {[string first / $pin_name] < 0 ? "port" : "unclocked"}]]
    }
    lappend nets $net
  }
  dict set facts common [common_point {*}$nets]
  # The check launches late and captures early (setup), or the other way round (hold), so against
  # the midpoint of early and late it pays half of each side's spread, less STA's credit.
  lassign [dict get $facts launch] launch_pin launch_early launch_late
  lassign [dict get $facts capture] capture_pin capture_early capture_late
  dict set facts ocv [expr {($launch_late - $launch_early + $capture_late - $capture_early) / 2 - [dict get $facts crpr]}]
  set skew ""
  if {$launch_pin ne "-" && $capture_pin ne "-"} {
    set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
    foreach pin [list $capture_pin $launch_pin] sign {1 -1} {
      if {[regexp {^u_lane_[0-9]+/clk$} $pin]} {
        set skew [expr {$skew + $sign * $::lane_register_latency}]
      }
    }
  }
  dict set facts skew $skew
  return $facts
}

proc is_scan_pin {pin master} {
  return [expr {[regexp {/(SI|SE)$} $pin] && [regexp {^(SDF|ICG)} $master] || [regexp {^u_lane_[0-9]+/scan_} $pin] || [regexp {^scan_out} $pin]}]
}

# Worst hold path to each endpoint, for the crossings and as the first guess at a hold buffer's
# worst path, which it is when the buffer's own slack is the path's
set endpoint_paths {}
set carried {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set facts [path_facts $path_end 0]
  dict unset facts report
  dict for {buffer delay} [dict get $facts on_path] {
    if {![dict exists $carried $buffer] || [dict get $facts slack] < [dict get [lindex $endpoint_paths [dict get $carried $buffer]] slack]} {
      dict set carried $buffer [llength $endpoint_paths]
    }
  }
  lappend endpoint_paths $facts
}
if {![llength $endpoint_paths]} {
  give_up "no timed hold path"
}

set census {}
set buffer_class {}
set path_cache {}
set searched 0
set reused 0
set out [open $reports/hold_buffers.tsv w]
table_line $out {buffer master stage x_um y_um zone class tree_relation slack_ps startpoint endpoint launch_tree capture_tree skew_ps clock_ocv_ps crpr_ps hold_buffers_on_path hold_buffer_delay_ps first_load}
foreach inst $hold_buffers {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : ([dict size $stage_files] ? "eco" : "-")}]
  set output [output_net $inst]
  set loads [expr {$output eq "" ? {} : [chain_loads $output 0]}]
  set driver [chain_driver [[$inst findITerm A] getNet]]
  set scan 0
  set lane [regexp {^u_lane_[0-9]+/} $driver]
  foreach load $loads {
    lassign $load pin master
    set scan [expr {$scan || [is_scan_pin $pin $master]}]
    set lane [expr {$lane || [regexp {^u_lane_[0-9]+/} $pin]}]
  }

  # Worst hold path through the buffer, searched once for the buffers of one chain
  set key [lsort $loads]
  if {![dict exists $path_cache $key]} {
    set pin [sta::find_pin "$name/Y"]
    set plain [string map {\\ {}} $name]
    set facts {}
    if {[dict exists $carried $plain]} {
      set candidate [lindex $endpoint_paths [dict get $carried $plain]]
      if {abs([get_property $pin slack_min] - [dict get $candidate slack]) < 0.01} {
        set facts $candidate
        incr reused
      }
    }
    if {![dict size $facts]} {
      # The search gives one path a path group, the buffer's worst is the worst of them.
      set worst ""
      foreach path_end [find_timing_paths -path_delay min -through $pin] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      incr searched
      if {$worst ne ""} {
        set facts [path_facts $worst]
        dict unset facts report
      }
    }
    dict set path_cache $key [expr {[dict size $facts] ? [clock_figures $facts] : {}}]
  }
  set figures [dict get $path_cache $key]

  set relation untimed
  set trees -
  set row [list - - - - - - - - - -]
  if {[dict size $figures]} {
    set launch_tree [lindex [dict get $figures launch] 3]
    set capture_tree [lindex [dict get $figures capture] 3]
    set skew [dict get $figures skew]
    if {$launch_tree eq "unclocked" || $capture_tree eq "unclocked"} {
      set relation unclocked
    } elseif {[regexp {^[^/]+$} [dict get $figures start]] || [regexp {^[^/]+$} [dict get $figures end]]} {
      set relation "port, [expr {$launch_tree eq $capture_tree ? "same tree" : "between trees"}]"
    } else {
      set relation [expr {$launch_tree eq $capture_tree ? "same tree" : "between trees"}]
    }
    set trees "$launch_tree -> $capture_tree"
    if {$skew ne ""} {
      set skew [fmt $skew]
    }
    set scan [expr {$scan || [is_scan_pin [dict get $figures end] SDF]}]
    set lane [expr {$lane || [regexp {^u_lane_[0-9]+/} [dict get $figures start]] || [regexp {^u_lane_[0-9]+/} [dict get $figures end]]}]
    set row [list [fmt [dict get $figures slack]] [dict get $figures start] [dict get $figures end] $launch_tree $capture_tree $skew \
      [fmt [dict get $figures ocv]] [fmt [dict get $figures crpr]] [dict get $figures buffers] [fmt [dict get $figures delay]]]
  }
  if {$scan} {
    set class "scan hop"
  } elseif {$lane} {
    set class "lane boundary"
  } elseif {$relation eq "between trees"} {
    set class "between trees"
  } elseif {[string match port* $relation]} {
    set class port
  } else {
    set class other
  }
  dict set buffer_class [string map {\\ {}} $name] $class
  set zone_name [zone $x $y]
  dict lappend census $class [list $stage $zone_name $relation $figures $trees]
  table_line $out [list $name [[$inst getMaster] getName] $stage [fmt [expr {double($x) / $micron}]] [fmt [expr {double($y) / $micron}]] \
    $zone_name $class $relation {*}$row [lindex [lindex $loads 0] 0]]
}
close $out
note "hold buffers: [expr {$searched + $reused}] chains for [llength $hold_buffers] buffers, the worst path of $reused taken from an endpoint's, $searched searched"

# Counts by class against stage, zone and the trees of the path's two ends
foreach {field label} {0 stage 1 zone 2 relation 4 trees} {
  set counts {}
  dict for {class items} $census {
    foreach item $items {
      dict incr counts [list $class [lindex $item $field]]
    }
  }
  set out [open $reports/hold_by_$label.tsv w]
  table_line $out [list class $label buffers]
  foreach key [lsort [dict keys $counts]] {
    table_line $out [list {*}$key [dict get $counts $key]]
    note "hold buffers, [lindex $key 0], $label [lindex $key 1]: [dict get $counts $key]"
  }
  close $out
}

# Per class, tree relation and the trees of the two ends: the distinct worst paths, their mean
# nominal skew and clock OCV, and the hold buffer delay they carry
set seen {}
set groups {}
dict for {class items} $census {
  foreach item $items {
    dict lappend groups [list $class [lindex $item 2] [lindex $item 4]] [lindex $item 3]
  }
}
set out [open $reports/hold_by_cause.tsv w]
table_line $out {class relation trees buffers paths mean_skew_ps mean_clock_ocv_ps mean_buffers_on_path mean_buffer_delay_ps worst_slack_ps ocv_covered_buffers skew_covered_buffers}
foreach group [lsort [dict keys $groups]] {
  set paths 0
  set skew_sum 0.0
  set skew_paths 0
  set ocv_sum 0.0
  set delay_sum 0.0
  set buffers_sum 0
  set slack_low 1e30
  set ocv_buffers 0.0
  set skew_buffers 0.0
  set items [dict get $groups $group]
  foreach figures $items {
    if {![dict size $figures]} {
      continue
    }
    set skew [dict get $figures skew]
    # Estimate: a buffer counts for the share of its path's hold buffer delay that the clock OCV
    # would cover, and then for the share that the nominal skew would, had the path neither.
    if {[dict get $figures delay] > 0} {
      set ocv_share [expr {min(1.0, max(0.0, [dict get $figures ocv] / [dict get $figures delay]))}]
      set ocv_buffers [expr {$ocv_buffers + $ocv_share}]
      if {$skew ne ""} {
        set skew_buffers [expr {$skew_buffers + min(1.0 - $ocv_share, max(0.0, $skew / [dict get $figures delay]))}]
      }
    }
    set key "[dict get $figures start] [dict get $figures end]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    incr paths
    if {$skew ne ""} {
      set skew_sum [expr {$skew_sum + $skew}]
      incr skew_paths
    }
    set ocv_sum [expr {$ocv_sum + [dict get $figures ocv]}]
    set delay_sum [expr {$delay_sum + [dict get $figures delay]}]
    incr buffers_sum [dict get $figures buffers]
    set slack_low [expr {min($slack_low, [dict get $figures slack])}]
  }
  lassign $group class relation trees
  if {!$paths} {
    table_line $out [list $class $relation $trees [llength $items] 0 - - - - - - -]
    note "hold $class, $relation, $trees: [llength $items] buffers, no timed path"
    continue
  }
  set skew_mean [expr {$skew_paths ? [fmt [expr {$skew_sum / $skew_paths}]] : "-"}]
  table_line $out [list $class $relation $trees [llength $items] $paths $skew_mean [fmt [expr {$ocv_sum / $paths}]] \
    [fmt [expr {double($buffers_sum) / $paths}]] [fmt [expr {$delay_sum / $paths}]] [fmt $slack_low] [format %.0f $ocv_buffers] [format %.0f $skew_buffers]]
  note "hold $class, $relation, $trees: [llength $items] buffers on $paths distinct worst paths; per path skew $skew_mean ps,\
 clock OCV [fmt [expr {$ocv_sum / $paths}]] ps, [fmt [expr {double($buffers_sum) / $paths}]] hold buffers of [fmt [expr {$delay_sum / $paths}]] ps,\
 worst slack [fmt $slack_low] ps; estimate: [format %.0f $ocv_buffers] buffers covered by the clock OCV, [format %.0f $skew_buffers] more by the skew"
}
close $out

# CROSSINGS
# At FF, the worst hold path to each endpoint whose two ends are clocked, a port counting at its
# budget's reference register. The kinds follow the hold buffer causes in their order, with the
# port registers' paths to and from the next stage split off from the cause "other". The unshared
# clock path is the launch's early and the capture's late arrival below their common point, a
# lane's side with its view's latency added (min early, max late).
proc view_latency {pin side} {
  return [expr {[regexp {^u_lane_[0-9]+/clk$} $pin] ? [dict get $::lane_latency $side] : 0.0}]
}
if {$corner eq "fast"} {
  set kind_causes {"port register, port side" port "port register, next stage" other "scan hop" "scan hop"
    "between trees" "between trees" "lane boundary" "lane boundary" other other}
  set crossings {}
  set kind_buffers {}
  set left_out 0
  set out [open $reports/crossing_paths.tsv w]
  table_line $out {kind slack_ps startpoint endpoint launch_pin capture_pin common_point launch_unshared_ps capture_unshared_ps unshared_ps hold_buffers hold_buffer_delay_ps}
  foreach facts $endpoint_paths {
    set figures [clock_figures $facts]
    lassign [dict get $figures launch] launch_pin launch_early launch_late launch_tree
    lassign [dict get $figures capture] capture_pin capture_early capture_late capture_tree
    if {$launch_pin eq "-" || $capture_pin eq "-" || max(abs($launch_early), abs($capture_late)) > 1e20} {
      incr left_out
      continue
    }
    lassign [dict get $figures common] common common_early common_late
    set launch_unshared [expr {$launch_early + [view_latency $launch_pin min] - $common_early}]
    set capture_unshared [expr {$capture_late + [view_latency $capture_pin max] - $common_late}]
    set buffers [dict get $facts on_path]

    set start [dict get $facts start]
    set end [dict get $facts end]
    if {[is_scan_pin $end SDF]} {
      set kind "scan hop"
    } elseif {[regexp {^u_lane_[0-9]+/} $start] || [regexp {^u_lane_[0-9]+/} $end]} {
      set kind "lane boundary"
    } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
      set kind "port register, port side"
    } elseif {$launch_tree ne $capture_tree} {
      set kind "between trees"
    } elseif {[dict exists $port_registers $launch_pin] || [dict exists $port_registers $capture_pin]} {
      set kind "port register, next stage"
    } else {
      set kind other
    }
    dict lappend crossings $kind [expr {$launch_unshared + $capture_unshared}]
    dict for {buffer delay} $buffers {
      if {![dict exists $kind_buffers $kind $buffer]} {
        dict set kind_buffers $kind $buffer $delay
      }
    }
    set delay 0.0
    foreach value [dict values $buffers] {
      set delay [expr {$delay + $value}]
    }
    table_line $out [list $kind [fmt [dict get $facts slack]] $start $end $launch_pin $capture_pin $common \
      [fmt $launch_unshared] [fmt $capture_unshared] [fmt [expr {$launch_unshared + $capture_unshared}]] [dict size $buffers] [fmt $delay]]
  }
  close $out
  note "crossings: [llength $endpoint_paths] endpoints with a timed hold path, $left_out of them left out for an end without a clock pin or edge (clock gates among them)"

  set rows {}
  dict for {kind cause} $kind_causes {
    if {![dict exists $crossings $kind]} {
      give_up "crossings: no hold path of kind $kind"
    }
    set values [dict get $crossings $kind]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set buffers [expr {[dict exists $kind_buffers $kind] ? [dict get $kind_buffers $kind] : {}}]
    set delay 0.0
    set of_cause 0
    dict for {buffer value} $buffers {
      set delay [expr {$delay + $value}]
      if {![dict exists $buffer_class $buffer]} {
        give_up "crossings: hold buffer $buffer on a path of kind $kind is missing from the census"
      }
      if {[dict get $buffer_class $buffer] eq $cause} {
        incr of_cause
      }
    }
    set cause_total [expr {[dict exists $census $cause] ? [llength [dict get $census $cause]] : 0}]
    lappend rows [list $kind $cause [llength $values] [fmt [expr {$total / [llength $values]}]] [fmt [tcl::mathfunc::max {*}$values]] \
      [dict size $buffers] [fmt $delay] $of_cause $cause_total]
  }
  note_table "unshared clock path of the worst hold path to each endpoint by crossing at $corner_tag, and the hold buffers on those paths" crossings.tsv \
    {kind cause paths unshared_mean_ps unshared_max_ps hold_buffers hold_delay_ps buffers_of_cause cause_buffers} $rows
} else {
  note "crossings: counted at FF only"
}

# LANE BUS STAGES
# Worst paths into a lane pin and out of one, 20 of each check with one path an endpoint
foreach {check side} {setup max hold min} {
  set records {}
  set seen {}
  foreach selection [list [list -to $lane_inputs] [list -through $lane_outputs]] {
    set batch [lmap path_end [find_timing_paths -path_delay $side {*}$selection -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {path_facts $path_end}]
    foreach facts $batch {
      set key "[dict get $facts start] [dict get $facts end]"
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend records [clock_figures $facts]
      }
    }
  }
  set records [lrange [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $records] 0 19]
  set out [open $reports/lane_paths_$check.tsv w]
  set report [open $reports/lane_paths_$check.rpt w]
  table_line $out {slack_ps startpoint endpoint launch_pin launch_tree launch_ps capture_pin capture_tree capture_ps common_point common_ps launch_unshared_ps capture_unshared_ps skew_ps clock_ocv_ps crpr_ps}
  set ocv_total 0.0
  foreach record $records {
    lassign [dict get $record launch] launch_pin launch_early launch_late launch_tree
    lassign [dict get $record capture] capture_pin capture_early capture_late capture_tree
    lassign [dict get $record common] common common_early common_late
    # Setup launches late and captures early, hold the other way round
    if {$side eq "max"} {
      set launch_at $launch_late
      set capture_at $capture_early
      set common_at $common_late
    } else {
      set launch_at $launch_early
      set capture_at $capture_late
      set common_at $common_early
    }
    set launch_unshared [expr {$launch_pin eq "-" ? 0.0 : ($launch_early + $launch_late - $common_early - $common_late) / 2}]
    set capture_unshared [expr {$capture_pin eq "-" ? 0.0 : ($capture_early + $capture_late - $common_early - $common_late) / 2}]
    table_line $out [list [fmt [dict get $record slack]] [dict get $record start] [dict get $record end] $launch_pin $launch_tree [fmt $launch_at] \
      $capture_pin $capture_tree [fmt $capture_at] $common [fmt $common_at] [fmt $launch_unshared] [fmt $capture_unshared] \
      [expr {[dict get $record skew] eq "" ? "-" : [fmt [dict get $record skew]]}] [fmt [dict get $record ocv]] [fmt [dict get $record crpr]]]
    puts $report [dict get $record report]
    set ocv_total [expr {$ocv_total + [dict get $record ocv]}]
  }
  close $out
  close $report
  if {[llength $records]} {
    set worst [lindex $records 0]
    note "lane bus $check: [llength $records] worst paths, worst [fmt [dict get $worst slack]] ps ([dict get $worst start] -> [dict get $worst end]),\
 common point [lindex [dict get $worst common] 0], clock OCV [fmt [dict get $worst ocv]] ps, CRPR [fmt [dict get $worst crpr]] ps;\
 mean clock OCV over the [llength $records] [fmt [expr {$ocv_total / [llength $records]}]] ps"
  } else {
    note "lane bus $check: no path"
  }
}

finish 0
