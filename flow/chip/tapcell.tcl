# No rows in the lane column or its channels, and a narrow halo on the
# logic side of every macro
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y 20.0

# The core is taller than the lane column, since the pad column sets it. Rows
# in the strips below and above the lanes start east of them, so that the
# top's cells stay in their own column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpp_lane"} {
    set lane_right [expr {max($lane_right, [[$inst getBBox] xMax])}]
  }
}
set start [expr {$lane_right + round($halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $lane_right} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x [expr {[$box xMin] + ($start - [$box xMin] + $spacing - 1) / $spacing * $spacing}]
  set sites [expr {([$box xMax] - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x [$box yMin] $orient HORIZONTAL $sites $spacing
}
