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
close $out
