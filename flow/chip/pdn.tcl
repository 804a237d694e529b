# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# global_connect skips cells marked do-not-touch (the clk_ro buffer and
# multiplexer): release them for it
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring on TopMetal1 and TopMetal2 in the margin inside the pads, fed by the
# core supply pads. TopMetal2 straps cross the whole core, the lanes too.
# TopMetal1 straps start east of the lane column, where the top's rows are.
set dbu [$block getDbUnitsPerMicron]
set lane_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpp_lane"} {
    set lane_right [expr {max($lane_right, [[$inst getBBox] xMax])}]
  }
}
set top_offset [expr {($lane_right - [[$block getCoreArea] xMin]) / double($dbu) + 8.0}]

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {3.0} \
  -core_offsets {6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset $top_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.48 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# Supply pins on TopMetal1, joined from the TopMetal2 straps above
define_pdn_grid -name lanes -macro -cells dpp_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# HISTOGRAM SRAMS
# Turned on their side, their Metal4 supply pins run east to west: TopMetal1
# straps cross them and join the TopMetal2 straps.
define_pdn_grid -name srams -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}
