# RESERVED M6 TRACKS
# The top routes on every third M6 track over the lane. Track k lies at y = 0.016 + 0.064 k. The lane's
# height puts its last track 0.016 um below the top edge, and the reserved phase is chosen so that the
# reserved set maps onto itself when the lane is mirrored (MX).
set ::lane_m6_pitch 0.064
set ::lane_m6_offset 0.016

proc lane_m6_tracks {} {
  set block [ord::get_db_block]
  set height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set last [expr {round(($height - 2 * $::lane_m6_offset) / $::lane_m6_pitch)}]
  if {abs($last * $::lane_m6_pitch + 2 * $::lane_m6_offset - $height) > 1e-6} {
    utl::error FLW 920 "lane height $height um is not 0.032 um above a multiple of the M6 pitch"
  }
  return $last
}

proc lane_reserved_phase {} {
  return [expr {(2 * [lane_m6_tracks]) % 3}]
}

proc lane_track_y {index} {
  return [expr {$::lane_m6_offset + $index * $::lane_m6_pitch}]
}

proc lane_reserved_tracks {} {
  set tracks {}
  for {set index [lane_reserved_phase]} {$index <= [lane_m6_tracks]} {incr index 3} {
    lappend tracks $index
  }
  return $tracks
}

# y of the first track at or above y_min that follows a reserved track
proc lane_first_free_track {y_min} {
  set index [expr {int(ceil(($y_min - $::lane_m6_offset) / $::lane_m6_pitch))}]
  while {($index - [lane_reserved_phase]) % 3 != 1} {
    incr index
  }
  return [lane_track_y $index]
}
