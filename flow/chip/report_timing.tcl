# LIBRARIES
# One corner a session, as sign-off times it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CHIP_CORNER)
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] cell_corner pad_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $::env(LANE_VIEWS)/dpp_lane_$corner.lib
read_db $::env(CHIP_DB)

# PARASITICS
source [file dirname [info script]]/layer_rc.tcl
if {[info exists ::env(CHIP_SPEF)]} {
  read_spef $::env(CHIP_SPEF)
} elseif {[info exists ::env(CHIP_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

# SETUP AND HOLD
puts "[file tail $::env(CHIP_SDC)] at the $corner corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
