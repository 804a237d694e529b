# SHIFT HOLD
# In shift the tester drives the inputs from the clk_core edge at the pins,
# while the tree brings that edge to the registers 2 to 4.5 ns later. The
# command pins, the reset and the chain 4 input need delay for it, which
# the repair in func does not see. Shift has no generated clock, so both
# corners go in one session.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner cell_corner pad_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$pad_corner.lib
  read_liberty -corner $corner $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  read_liberty -corner $corner $::env(LANE_VIEWS)/dpp_lane_$corner.lib
}
read_db $::env(CHIP_DB)
source [file dirname [info script]]/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(CHIP_SHIFT_SDC)
# input pads would otherwise serve as hold buffers
set_dont_use [get_lib_cells */sg13g2_IOPad*]
estimate_parasitics -placement

# Every register takes the shift clock, the ones behind clock gates too, so that none is left out of the repair.
source [file dirname [info script]]/../common/clock_gates.tcl
set unclocked [unclocked_registers]
if {$unclocked ne {}} {
  utl::error CHIP 16 "[llength $unclocked] register clock pins take no clock in shift, first [lrange $unclocked 0 4]"
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05

# In make signoff runs 7 and 7b one of these cells (hold4039), left near the chain 4 input pad, drove 0.22 to
# 0.25 pF of routed wire to a histogram flop at up to 1.27 ns of slew, and in run 7b the port's func maximum delay
# failed by 0.067 ns.
source [file dirname [info script]]/../common/hold_sinks.tcl
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_cells $inst
  }
}
move_to_sinks $new_cells
detailed_placement
check_placement
report_worst_slack -min -digits 3
write_db $::env(CHIP_DB)
