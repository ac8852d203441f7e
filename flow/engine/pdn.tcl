# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# An M7 pair, with an M9 pair above, straddles each lane's supply pin middle: a few um of the thin
# M6 pins cost more drop than the whole grid above. Both pitches divide the column pitch.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set columns [lmap column $::env(ENGINE_COLUMNS) {expr {round($column * $micron)}}]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
if {$column_pitch % 10 != 0} {
  utl::error FLW 5 "lane column pitch [expr {$column_pitch / double($micron)}] um is not a multiple of 10 nm"
}
set lane_master [[ord::get_db] findMaster mee_lane]
set lane_pin [$lane_master findMTerm VDD]
set pin_middle [expr {[lindex $columns 0] + ([[$lane_pin getBBox] xMin] + [[$lane_pin getBBox] xMax]) / 2}]

proc pair_offset {middle pitch width spacing micron} {
  set offset [expr {($middle % $pitch) - ($width + $spacing) / 2}]
  if {$offset < 0} {
    incr offset $pitch
  }
  return [expr {$offset / double($micron)}]
}

set m7_pitch [expr {$column_pitch / 10}]
set m7_step [expr {$m7_pitch / double($micron)}]
set m7_offset [pair_offset $pin_middle $m7_pitch 544 72 $micron]
set m9_pitch [expr {$column_pitch / 5}]
set m9_offset [pair_offset $pin_middle $m9_pitch 1600 1200 $micron]

# TOP GRID
# M2 rails to M7 by via stacks, leaving M6 to the spine's buses
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_step -offset $m7_offset
# One pair 7.2 um in from the east edge, clear of the pair that east_straps.tcl takes out, keeps the
# egress merger's edge registers within the drop limit. It replaces the half-pitch pairs east of the
# lanes, because two via stacks so close leave the egress merger's signals too few M3 tracks.
set east_edge [expr {[[[ord::get_db_block] getDieArea] xMax] / double($micron)}]
set outer_offset [format %.3f [expr {$east_edge - 7.2}]]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_step -offset $outer_offset -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch [expr {$m9_pitch / double($micron)}] -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 cut pitch for the deck
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# M7 onto the lanes' M6 pins, V6 cut pitch for the deck
define_pdn_grid -name lanes -macro -cells mee_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
