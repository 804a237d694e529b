# LIBRARIES
# One corner a session: with several loaded, every view gets the slow corner's clock to output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(LANE_CORNER)
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(LANE_DB)

# PARASITICS
source $platform/setRC.tcl
set routed [expr { [info exists ::env(LANE_ROUTED)] && $::env(LANE_ROUTED) }]
if { $routed } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(LANE_VIEWS)/dpp_lane_$corner.spef
  read_spef $::env(LANE_VIEWS)/dpp_lane_$corner.spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::lane_views 1
set ::clock_tree_built $routed
read_sdc constraints/lane_func.sdc

# The model counts source latency into its arcs, and the chip gives its own.
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name dpp_lane_$cell_corner -cell_name dpp_lane $::env(LANE_VIEWS)/dpp_lane_$corner.lib
