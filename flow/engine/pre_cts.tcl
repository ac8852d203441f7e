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
