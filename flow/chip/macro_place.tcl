set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_inst {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    utl::error CHIP 2 "macro $name not found in the netlist"
  }
  return [sta::sta_to_db_inst $cell]
}

# LANES
# A column on the west edge of the core, lane 0 in the south. Each lane
# stands where its adc_clk pin faces its clock pad, and pad.tcl placed the
# pads for 30 um channels.
foreach lane {0 1 2 3} {
  set inst [macro_inst u_lane$lane]
  set pad [[macro_inst u_pad_adc${lane}_clk] getBBox]
  set pin [[[$inst getMaster] findMTerm adc_clk] getBBox]
  set y [expr {(([$pad yMin] + [$pad yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# HISTOGRAM SRAMS
# Turned by 270 degrees so that the pin edge faces west, flush with the east
# edge of the core, two at each end with the readout gap at mid-height.
set sram_gap 10.0
set sram_master [[macro_inst u_hist0/u_sram/u_macro] getMaster]
set sram_width [expr {[$sram_master getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master getWidth] / double($dbu)}]
set sram_x [expr {floor(($core_right - $sram_width) / 0.48) * 0.48}]
set sram_rows [list \
  u_hist0 $core_bottom \
  u_hist1 [expr {$core_bottom + $sram_height + $sram_gap}] \
  u_hist2 [expr {$core_top - 2 * $sram_height - $sram_gap}] \
  u_hist3 [expr {$core_top - $sram_height}]]
foreach {bank y} $sram_rows {
  set inst [macro_inst $bank/u_sram/u_macro]
  $inst setOrient R270
  $inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  # the pins must face the logic
  set pin_box [[$inst findITerm B_CLK] getBBox]
  if {[$pin_box xMin] > [[$inst getBBox] xMin] + 1000} {
    utl::error CHIP 3 "$bank SRAM pins do not face west"
  }
}
