# Also drawn for the chip, whose lane copies are drawn as outlines.
read_db $::env(LANE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LANE_BOXES) w]

proc box_line { kind x0 y0 x1 y1 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %.2f %.2f %.2f %.2f" $kind [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}

# Clock gate above a clock net, through buffers and delay cells, or NULL
proc gate_above { net } {
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      return $inst
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# OUTLINES AND INSTANCES
# Each gate is drawn as a square of 12 um around its centre, so that it shows at this scale.
set die [$block getDieArea]
puts $out [box_line die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
puts $out [box_line core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set marker [expr { 6 * $dbu }]
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master getName] eq "dpp_lane" } {
    set kind lane
  } elseif { [$master isBlock] } {
    set kind sram
  } elseif { [string match sg13g2_slgcp_* [$master getName]] } {
    lappend gates $inst
    continue
  } elseif { ![$master isCore] || [string match sg13g2_fill* [$master getName]] } {
    continue
  } elseif { [$inst findITerm CLK] ne "NULL" && [gate_above [[$inst findITerm CLK] getNet]] ne "NULL" } {
    set kind gated
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $gates {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  puts $out [box_line gate [expr { $x - $marker }] [expr { $y - $marker }] [expr { $x + $marker }] [expr { $y + $marker }]]
}
close $out
