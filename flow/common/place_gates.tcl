# CLOCK GATES AT THEIR FLOPS
# Each clock gate moves to the centroid of the clock pins on its output net, so that the subtree that the tree
# builder hangs below it starts among its flops. Detailed placement legalizes it afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 910 "clock gate [$inst getName] drives no clock pin"
  }
  lassign [$inst getLocation] old_x old_y
  set master [$inst getMaster]
  set x [expr { $sum_x / $count - [$master getWidth] / 2 }]
  set y [expr { $sum_y / $count - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set farthest [expr { max($farthest, hypot($x - $old_x, $y - $old_y) / $dbu) }]
  incr moved
}
utl::info FLW 911 [format "%d clock gates moved to the centroid of their flops, at most %.1f um" $moved $farthest]
