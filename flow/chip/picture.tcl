read_db $::env(CHIP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHIP_BOXES) w]

proc box_line {kind box dbu} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# OUTLINES AND INSTANCES
puts $out [box_line die [$block getDieArea] $dbu]
puts $out [box_line core [$block getCoreArea] $dbu]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "dpp_lane"} {
    set kind lane
  } elseif {[string match RM_IHPSG13_* $name]} {
    set kind sram
  } elseif {[$master isPad] || [string match sg13g2_Corner $name] || [string match bondpad* $name]} {
    set kind pad
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out [box_line $kind [$inst getBBox] $dbu]
}

# ECO CELLS
# Cells that an ECO added or removed, from its list of lines "added|removed NAME MASTER X Y", as squares of
# 30 um, so that one cell shows at the scale of the die.
if {[info exists ::env(CHIP_MARKS)]} {
  set marks [open $::env(CHIP_MARKS)]
  foreach line [split [read $marks] "\n"] {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line kind name master x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {$x - 15}] [expr {$y - 15}] [expr {$x + 15}] [expr {$y + 15}]]
  }
  close $marks
}
close $out
