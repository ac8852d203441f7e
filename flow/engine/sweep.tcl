# UNDRIVEN BUFFER SWEEP
# The scan stitch leaves floating the repeater strings that global placement put on the lane
# scan-out nets. Passes remove undriven buffers and inverters, then pinless nets, until nothing is
# left.
proc engine_sweep_undriven_buffers {block} {
  set removed {}
  while 1 {
    set doomed {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {$net eq "NULL"} {
        lappend doomed $inst
        continue
      }
      set driven 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend doomed $inst
      }
    }
    if {![llength $doomed]} {
      break
    }
    set nets {}
    foreach inst $doomed {
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      odb::dbInst_destroy $inst
    }
    dict for {name net} $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $removed
}

# UNLOADED BUFFER SWEEP
# A repeater string whose last sink the scan stitch took away (a chain head moved to its port
# buffer) drives nothing. Passes remove buffers and inverters whose output reaches no pin or port,
# then the nets left without pins.
proc engine_sweep_unloaded_buffers {block} {
  set removed {}
  while 1 {
    set doomed {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend doomed $inst
        continue
      }
      # Any other pin on the net counts, clock pins included.
      set loaded [llength [$net getBTerms]]
      if {[llength [$net getITerms]] > 1} {
        set loaded 1
      }
      if {!$loaded} {
        lappend doomed $inst
      }
    }
    if {![llength $doomed]} {
      break
    }
    set nets {}
    foreach inst $doomed {
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      odb::dbInst_destroy $inst
    }
    dict for {name net} $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $removed
}
