# MACRO PLACEMENT
# Window SRAMs stand on the south edge with their pins turned north, template SRAMs on the north edge with their
# pins facing south, so that both rows face the fitter between them. The kit's SRAMs have every pin on the
# bottom edge, so the window SRAMs are mirrored.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_middle [expr { ($core_left + $core_right) / 2.0 }]
set gap [expr { 2 * [lindex $::env(MACRO_PLACE_HALO) 0] }]

set west [$block findInst u_window.u_buf0.u_macro]
set east [$block findInst u_window.u_buf1.u_macro]
set width [expr { [[$west getMaster] getWidth] / double($dbu) }]
place_macro -macro_name [$west getName] -location [list [expr { $core_middle - $gap / 2.0 - $width }] $core_bottom] -orientation MX
place_macro -macro_name [$east getName] -location [list [expr { $core_middle + $gap / 2.0 }] $core_bottom] -orientation MX

set west [$block findInst u_fitter.u_tmpl_a.u_macro]
set east [$block findInst u_fitter.u_tmpl_b.u_macro]
set width [expr { [[$west getMaster] getWidth] / double($dbu) }]
set height [expr { [[$west getMaster] getHeight] / double($dbu) }]
place_macro -macro_name [$west getName] -location [list [expr { $core_middle - $gap / 2.0 - $width }] [expr { $core_top - $height }]] -orientation R0
place_macro -macro_name [$east getName] -location [list [expr { $core_middle + $gap / 2.0 }] [expr { $core_top - $height }]] -orientation R0
