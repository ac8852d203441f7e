# REGISTER TREE BRANCHES
# A leaf hung on a far branch through long-wire buffers moves to the nearest branch when that is
# over 100 um closer, and unloaded buffers go.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc engine_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc engine_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set branches {}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_3_[0-9]+_1_clk_regs$} [$inst getName]]} {
    lappend branches $inst
  } elseif {[regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $branches] || ![llength $leaves]} {
  utl::error FLW 943 "register tree has [llength $branches] level-3 branches and [llength $leaves] leaves"
}

set moved 0
foreach leaf $leaves {
  set current [engine_driver [[$leaf findITerm A] getNet]]
  while {$current ne "" && [regexp {^(wire|max_length)[0-9]+$} [$current getName]]} {
    set current [engine_driver [[$current findITerm A] getNet]]
  }
  if {$current eq "" || [lsearch -exact $branches $current] < 0} {
    continue
  }
  set nearest $current
  foreach branch $branches {
    if {[engine_distance $branch $leaf] < [engine_distance $nearest $leaf]} {
      set nearest $branch
    }
  }
  if {[engine_distance $current $leaf] - [engine_distance $nearest $leaf] > 100 * $micron} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
utl::info FLW 944 "$moved register tree leaves moved to a nearer branch, $removed long-wire buffers removed"

# BRANCH DRIVE
# Each level-3 branch becomes a BUFx16f, since a BUFx8 on over 50 fF of leaves and wire slews
# past 100 ps at SS and clocks its leaves late enough to set the top's port skew. Detailed
# placement after the tree legalizes the larger cells.
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
if {$branch_master eq "NULL"} {
  utl::error FLW 926 "no BUFx16f_ASAP7_75t_L master for the register tree branches"
}
set resized 0
foreach branch $branches {
  if {[[$branch getMaster] getName] ne [$branch_master getName]} {
    if {![$branch swapMaster $branch_master]} {
      utl::error FLW 927 "[$branch getName] could not take [$branch_master getName]"
    }
    incr resized
  }
}
utl::info FLW 925 "$resized of [llength $branches] register tree branches resized to [$branch_master getName]"

# LEAF CLUSTERS
# In up to three rounds, each leaf moves to the branch whose leaves' centre is over 30 um nearer
# than its own branch's, up to 20 leaves a branch, and BRANCH SUPPLY then puts each branch at its
# leaves' centre. The tree builder leaves the level-3 branches near mid-die, each on leaves up to
# 125 um away and some on both sides of another branch's leaves.
proc engine_branch_centre {branch} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set reclustered 0
for {set round 0} {$round < 3} {incr round} {
  set centres {}
  foreach branch $branches {
    dict set centres $branch [engine_branch_centre $branch]
  }
  set moved_round 0
  foreach branch $branches {
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      set leaf [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$leaf getName]]} {
        continue
      }
      set box [$leaf getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [dict get $centres $branch] own_x own_y
      set own [expr {abs($x - $own_x) + abs($y - $own_y)}]
      set best ""
      set best_distance $own
      foreach other $branches {
        set centre [dict get $centres $other]
        if {$other eq $branch || $centre eq "" || [lindex $centre 2] >= 20} {
          continue
        }
        lassign $centre other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne "" && $own - $best_distance > 30 * $micron} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        dict set centres $best [lreplace [dict get $centres $best] 2 2 [expr {[lindex [dict get $centres $best] 2] + 1}]]
        incr moved_round
      }
    }
  }
  incr reclustered $moved_round
  if {!$moved_round} {
    break
  }
}
utl::info FLW 952 "$reclustered register tree leaves moved to a branch whose leaves lie nearer"

# BRANCH SUPPLY
# Each branch goes over the middle of the M7 pair nearest its leaves' centre, where its rails meet
# the via stacks, and a branch within four rows of one already there moves eight rows north, onto
# rails of its own. Two branches sharing a rail away from the stacks would drop as much as the
# worst point of the die. Detailed placement follows.
# The leaves' centre, not the branch's own place, because the tree builder can leave a branch far
# from its leaves, and the slow far end of that star then sets the port skew.
set pair_middles {}
set vss_centers {}
set vdd_centers {}
foreach name {VSS VDD} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend [string tolower $name]_centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
foreach vss [lsort -integer -unique $vss_centers] {
  foreach vdd [lsort -integer -unique $vdd_centers] {
    if {abs($vdd - $vss) < $micron} {
      lappend pair_middles [expr {($vss + $vdd) / 2}]
      break
    }
  }
}
if {![llength $pair_middles]} {
  utl::error FLW 951 "no M7 supply pair found for the register tree branches"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
set shifted 0
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_y0 [lindex $row_origin 1]
set centred 0
foreach branch $branches {
  set box [$branch getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set centre [engine_branch_centre $branch]
  if {$centre ne ""} {
    lassign $centre middle centre_y
    set y [expr {$row_y0 + (($centre_y - $row_y0) / $row_height) * $row_height}]
    incr centred
  }
  set nearest [lindex $pair_middles 0]
  foreach pair $pair_middles {
    if {abs($pair - $middle) < abs($nearest - $middle)} {
      set nearest $pair
    }
  }
  set x [expr {(($nearest - [$box getDX] / 2) / $site_width) * $site_width}]
  foreach spot $taken {
    lassign $spot other_x other_y
    if {$other_x == $nearest && abs($other_y - $y) < 4 * $row_height} {
      set y [expr {$other_y + 8 * $row_height}]
      incr shifted
    }
  }
  lappend taken [list $nearest $y]
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
}
utl::info FLW 950 "[llength $branches] register tree branches over the M7 supply pair nearest their leaves ($centred by their leaves' centre), $shifted moved north of another"
