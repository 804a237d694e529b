# PIN PLACEMENT
# ADC pins face the lane's own pads on the west edge, one pad pitch apart around the middle, with the clock near
# the centre. Every other port is on the east edge, towards the top column: events to the south, then deskew,
# clock, reset and scan in the middle, and configuration to the north beside the template SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]

set west_pins {adc_d[0] adc_d[1] adc_d[2] adc_fr adc_clk adc_d[3] adc_d[4] adc_d[5]}
set pad_pitch 80.0
set y [expr { $die_middle - $pad_pitch * ([llength $west_pins] - 1) / 2.0 }]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.4} -force_to_die_boundary
  set y [expr { $y + $pad_pitch }]
}

set east_pins {}
foreach pattern {evt_data* evt_valid evt_ready dsk_* clk_core rst_n scan_* cfg_valid cfg_addr* cfg_data*} {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_full_name $port]
  }
  lappend east_pins {*}[lsort -dictionary $group]
}
set east_pitch 5.04
set y [expr { $die_middle - $east_pitch * ([llength $east_pins] - 1) / 2.0 }]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_right $y] -pin_size {1.0 0.4} -force_to_die_boundary
  set y [expr { $y + $east_pitch }]
}
