# LANE BOUNDARY DIODES
# The lane abstract gives the gate area behind each input but not the lane's
# own diodes, and no diffusion behind its outputs. A diode goes beside each
# lane input on the east edge and beside each top gate that a lane output
# drives. The west inputs meet their pads within 60 um and get none, since
# no rows lie west of the lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpp_lane"} continue
  set lane [$inst getName]
  set east [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      if {[$pin xMax] < $east} continue
      add_diode antenna_${lane}_[regsub -all {[][]} [[$iterm getMTerm] getName] _] $net \
        [expr {$east + 2 * $dbu}] [$pin yMin]
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || ![[[$load getInst] getMaster] isCore]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode antenna_${lane}_load_$count $net [expr {$x - [$diode getWidth]}] $y
        incr count
      }
    }
  }
}

# TIE CELLS BESIDE THE SRAM PINS
# The placer left the ties of the SRAMs' unused inputs a median 300 um from their pins, routed mostly on Metal4
# and Metal5. A tie's output diffusion is under the 0.16 um2 that the kit's antenna rules count as a diode, so
# such a net is unprotected, and the stricter antenna deck read ratios of 200 to 263 on ten SRAM inputs of chip
# sign-off 4. Each tie that drives only SRAM pins goes beside its pin.
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} continue
  set pins {}
  foreach load [$net getITerms] {
    if {$load ne "NULL" && [$load getInst] ne $inst} {
      lappend pins $load
    }
  }
  if {$pins eq {} || [llength [$net getBTerms]]} continue
  set macro [[lindex $pins 0] getInst]
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set only_macro 1
  foreach pin $pins {
    if {[$pin getInst] ne $macro} {
      set only_macro 0
    }
  }
  if {!$only_macro} continue
  set pin [[lindex $pins 0] getBBox]
  set box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  # beside the macro edge that holds the pin
  set edges [list \
    [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] \
    [expr {abs([$box xMax] - $x)}] [list [$box xMax] [expr {$y - $height / 2}]] \
    [expr {abs($y - [$box yMin])}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] \
    [expr {abs([$box yMax] - $y)}] [list [expr {$x - $width / 2}] [$box yMax]]]
  set best {}
  foreach {distance location} $edges {
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $location]
    }
  }
  $inst setLocation {*}[lindex $best 1]
  $inst setPlacementStatus PLACED
  incr ties
}

# SCAN MODE BUFFER
# scan_mode is held by case analysis in both modes, so the flow's repair leaves its net alone, and the input pad
# alone drove the four lanes and the clock multiplexer over 3.4 mm with a 4 ns slew. A buf_16 below the pad
# takes the whole net.
set pad [$block findInst u_pad_scan_mode]
set pad_net [[$pad findITerm p2c] getNet]
set core [$block getCoreArea]
set margin [expr {10 * $dbu}]
set pad_box [$pad getBBox]
set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] -buffer_name scan_mode_buf \
  -net_name scan_mode_buffered -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

global_connect
detailed_placement
check_placement
utl::info CHIP 14 "Lane boundary diodes: $count."
utl::info CHIP 17 "Tie cells moved beside their SRAM pins: $ties."

# BLOCKAGES OUTSIDE THE PADS
# Without them the global router takes a congested net out through the
# gaps between pads and round the outside of the pad ring. The band between
# the die edge and the pads is blocked on every routing layer, except over
# the bond pads, whose pins would otherwise touch a blockage. The band stops
# 1 um short of the pads.
set die [$block getDieArea]
set band [expr {139 * $dbu}]
set clear $dbu
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_pads [$inst getBBox]
  }
}

proc obstruct {layers x0 y0 x1 y1} {
  if {$x1 <= $x0 || $y1 <= $y0} return
  foreach layer $layers {
    odb::dbObstruction_create [ord::get_db_block] $layer $x0 $y0 $x1 $y1
  }
}

# Each edge as its band, with the axis along the edge. In every band the
# strip beyond the bond pads is blocked whole, and the rest between them.
set count 0
foreach {x0 y0 x1 y1 along} [list \
    [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax] y \
    [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax] y \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] x \
    [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax] x] {
  set spans {}
  foreach pad $bond_pads {
    if {[$pad xMax] <= $x0 || [$pad xMin] >= $x1 || [$pad yMax] <= $y0 || [$pad yMin] >= $y1} continue
    if {$along eq "y"} {
      lappend spans [list [expr {[$pad yMin] - $clear}] [expr {[$pad yMax] + $clear}] \
        [expr {[$pad xMin] - $clear}] [expr {[$pad xMax] + $clear}]]
    } else {
      lappend spans [list [expr {[$pad xMin] - $clear}] [expr {[$pad xMax] + $clear}] \
        [expr {[$pad yMin] - $clear}] [expr {[$pad yMax] + $clear}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  if {$along eq "y"} {
    set start $y0
    foreach span $spans {
      lassign $span low high across_low across_high
      obstruct $layers $x0 $start $x1 $low
      obstruct $layers $x0 $low $across_low $high
      obstruct $layers $across_high $low $x1 $high
      set start $high
    }
    obstruct $layers $x0 $start $x1 $y1
  } else {
    set start $x0
    foreach span $spans {
      lassign $span low high across_low across_high
      obstruct $layers $start $y0 $low $y1
      obstruct $layers $low $y0 $high $across_low
      obstruct $layers $low $across_high $high $y1
      set start $high
    }
    obstruct $layers $start $y0 $x1 $y1
  }
  incr count [llength $spans]
}
utl::info CHIP 16 "Routing blockages outside the pads, clear of $count bond pads."

# REPAIR MARGINS
# The repair after global routing takes the tree stage's margins (cts.tcl). Without them a nor4_2 kept 0.147 pF
# of detoured wire at a 1.95 ns slew, inside the library's 2.5 ns, for 1.6 ns of one path's delay.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 20
