# Buffers and inverters whose input no longer has a driver, and what they alone drive.
#
# Timing-driven global placement buffers the long nets from the lanes' scan outputs to the top's
# scan-out ports. The scan stitch then drives those ports from the ends of the new chains, and the
# old repeater strings were left with a floating input (11 strings, 33 buffers, in engine run 17,
# seen by the sign-off's structure check). Each pass destroys every buffer or inverter whose input
# net has no driver, then every net left with no pin at all, until a pass finds nothing.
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
