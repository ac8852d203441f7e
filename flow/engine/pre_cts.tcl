# FENCES OFF
# The fences have done their work once the cells are placed. The legalizer keeps every cell of no
# group out of a fence, so clock and repair buffers inside the west zone would be pushed out of it.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr removed
}
utl::info FLW 940 "$removed fences removed ahead of the clock tree"

# LANE RESET STAGES
# Each lane's reset stages stand on the spine beside their lane, so the register tree would have
# to reach along the whole spine for 24 flops. On engine run 20 the tree builder then fed the
# west zone's leaves from a branch at mid-spine through 200 um of wire, and the core reset
# synchronizer was clocked 139 ps after the mean. The stages leave the clock for the tree and
# join their lane's clock net afterwards (post_cts.tcl).
set ::engine_lane_reset_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^lane_reset\\?\[([0-7])\\?\]\.stage} [$inst getName] -> lane]} {
    [$inst findITerm CLK] disconnect
    lappend ::engine_lane_reset_flops [list [$inst getName] $lane]
  }
}
utl::info FLW 941 "[llength $::engine_lane_reset_flops] lane reset flops off the clock ahead of the tree"
