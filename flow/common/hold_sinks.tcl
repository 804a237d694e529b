# HOLD CELLS AT THEIR SINKS
# Hold repair leaves its delay cells beside the driver, so the last cell of a chain drives the whole wire to the
# sink, sized on no wire at all. Each given cell moves to the middle of its loads, the last of a chain first, so
# that the long wire stays with the driver that had it before the repair. Placement legalizes them afterwards.
proc move_to_sinks { cells } {
  set waiting [dict create]
  foreach inst $cells {
    dict set waiting [$inst getName] $inst
  }
  set moved 0
  while { [dict size $waiting] > 0 } {
    set progress 0
    dict for {name inst} $waiting {
      if { ![dict exists $waiting $name] } {
        continue
      }
      set loads {}
      set ready 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { $load eq $iterm || ![$load isInputSignal] } {
            continue
          }
          if { [dict exists $waiting [[$load getInst] getName]] } {
            set ready 0
          }
          lappend loads $load
        }
      }
      if { !$ready } {
        continue
      }
      if { $loads ne {} } {
        set x 0
        set y 0
        foreach load $loads {
          set box [$load getBBox]
          set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
        }
        $inst setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
        incr moved
      }
      dict unset waiting $name
      set progress 1
    }
    if { !$progress } {
      break
    }
  }
  utl::info FLW 930 "Hold cells moved to their sinks: $moved of [llength $cells]."
}
