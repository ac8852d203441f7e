set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {LVT RVT SLVT} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x256.lib
read_db $::env(LANE_ODB)
source constraints/mee_lane.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/lane/check_setup.tcl
