# LIBRARIES
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach file [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                  OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$file
  }
}

# NETLIST
# Taps, fillers and decaps have no Liberty cell and no signal pin, so they are left out, as in the flow's 6_final.v.
read_db $::env(FLAT_DEVELOPMENT_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_DEVELOPMENT_NETLIST)

# PARASITICS
# The placed top has no routing, so its nets get the placement estimate in place of an extraction.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_DEVELOPMENT_SPEF)
puts "development top: [llength [[ord::get_db_block] getInsts]] instances from $::env(FLAT_DEVELOPMENT_ODB)"
