# A lane 0.024 um taller than planned: its mirrored copy in the south row puts every M6 track of the
# lane halfway between two of the top's. check_floorplan.tcl must reject it.
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 24}]
$block setDieArea $grown
