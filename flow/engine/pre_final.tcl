# Buffer strings that the scan stitch left without a driver (flow/engine/sweep.tcl) come out of the
# routed top with their wires, and filler cells take their sites. On a top whose stitch swept them
# already, nothing changes.
source $::env(ENGINE_FLOW)/sweep.tcl
set removed [engine_sweep_undriven_buffers [ord::get_db_block]]
utl::info FLW 995 "[llength $removed] buffers without a driven input taken out[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"
# FILL_CELLS is not set in this stage: the fillers are those the route stage placed.
if {[llength $removed]} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  filler_placement [dict keys $fillers]
  check_placement
}
