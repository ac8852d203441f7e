# PORT REGISTER BALANCE
# The tree comes from the west edge, so the egress merger's port registers on the east edge see
# their clock about 38 ps ahead of the mean with placement parasitics, and about 50 ps once routed
# (run 17). Each early port register gets a delay buffer between its leaf net and its clock pin,
# in rounds, and later registers are left alone. The mean is taken over every clk register, as for
# the port budgets, and clock gates and the lanes count as no sinks.
set block [ord::get_db_block]

# Clock pin arrival at a corner, midway between early and late
proc port_clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 971 "no propagated clk arrival at [get_full_name $pin] at corner $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Mean over the sinks and the farthest port register from it
# Arrivals are searched only as far as some report asks, so a worst slack comes first.
proc port_spread {sinks ports corner} {
  worst_slack -max
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [port_clock_arrival $pin $corner]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set arrivals {}
  set spread 0.0
  foreach pin $ports {
    set arrival [port_clock_arrival $pin $corner]
    dict set arrivals $pin $arrival
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  return [list $mean $spread $arrivals]
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# SINKS
set sinks {}
set sink_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[is_sink $inst]} {
    lappend sinks $pin
    dict set sink_pins [$inst getName] $pin
  }
}
if {![llength $sinks]} {
  utl::error FLW 972 "no clk register found"
}

# PORT REGISTERS
# Functional mode holds scan_en at 0, so its fan-out is left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_insts {}
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_property $path endpoint_clock]
  if {$clock ne "" && [get_name $clock] eq "clk"} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    dict set port_insts [$inst getName] $inst
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set clock [get_property $path startpoint_clock]
  if {$clock ne "" && [get_name $clock] eq "clk"} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    dict set port_insts [$inst getName] $inst
  }
}
set ports {}
dict for {name inst} $port_insts {
  if {[dict exists $sink_pins $name]} {
    lappend ports [dict get $sink_pins $name]
  }
}
if {![llength $ports]} {
  utl::error FLW 973 "no clk register on a port path"
}

# DELAY BUFFERS
# Registers more than 12 ps early get one more buffer each round, so that the egress merger ends
# near the mean and keeps the margin that routing takes away.
set threshold 12
lassign [port_spread $sinks $ports slow] mean spread_before arrivals
set fast_before [lindex [port_spread $sinks $ports fast] 1]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set groups {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $mean - $threshold} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  if {![dict size $groups]} {
    break
  }
  dict for {net_name loads} $groups {
    set source [$block findNet $net_name]
    set count [llength $loads]
    if {$count <= 4} {
      set master BUFx2_ASAP7_75t_L
    } elseif {$count <= 12} {
      set master BUFx3_ASAP7_75t_L
    } else {
      set master BUFx4_ASAP7_75t_L
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_delay_$added"]
    set delayed [odb::dbNet_create $block "port_delay_net_$added"]
    $delayed setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [port_spread $sinks $ports slow] mean spread arrivals
}
lassign [port_spread $sinks $ports slow] mean spread_after
set fast_after [lindex [port_spread $sinks $ports fast] 1]
utl::info FLW 974 [format "%d port clock buffers for %d port registers, spread from the mean %.1f to %.1f ps at slow (%.1f to %.1f ps at fast)" $added [llength $ports] $spread_before $spread_after $fast_before $fast_after]
