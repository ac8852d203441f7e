# LANES WITHOUT OCV
# Read after the top's SDC: every cell and net inside the lanes is timed at its nominal delay, as
# the lane's timing views hold it, while the top keeps its 5% derates.
for {set lane 0} {$lane < 8} {incr lane} {
  set cells [get_cells u_lane_$lane/*]
  set nets [get_nets u_lane_$lane/*]
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0 $cells
    set_timing_derate $side -net_delay 1.0 $nets
  }
}
