# CORE SIZE
# The height follows the chip's west pad column. The width gives the starting utilization over cells and macros,
# counted without the synthesis buffers that the floorplan removes, and never less than the template SRAM row.
# LANE_WIDTH, when given, fixes the die width instead, as it does from RTL freeze on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set template_row 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [string match *u_tmpl_* [$inst getName]] } {
      set template_row [expr { $template_row + double([$master getWidth]) / $dbu }]
    }
  } elseif { ![string match sg13g2_buf_* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}

set row_height 3.78
set site_width 0.48
set margin_x 4.8
set margin_y $row_height
set rows [expr { int(($::env(LANE_HEIGHT) - 2 * $margin_y) / $row_height) }]
set core_height [expr { $rows * $row_height }]

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set minimum_width [expr { $template_row + 4 * $halo }]
set core_width [expr { ($cell_area + $macro_area) / $::env(LANE_UTILIZATION) / $core_height }]
if { [info exists ::env(LANE_WIDTH)] } {
  set core_width [expr { $::env(LANE_WIDTH) - 2 * $margin_x }]
}
if { $core_width < $minimum_width } {
  utl::warn FLW 903 "Core width [format %.1f $core_width] um is below the template SRAM row, widened to [format %.1f $minimum_width] um."
  set core_width $minimum_width
}
set core_width [expr { ceil($core_width / (10 * $site_width)) * 10 * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]

set ::env(DIE_AREA) [list 0 0 $die_width $::env(LANE_HEIGHT)]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
utl::info FLW 904 [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, starting utilization %.1f%%." \
  $cell_area $macro_area $die_width $::env(LANE_HEIGHT) \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_width / $core_height }]]
