proc fail { message } {
  puts "FLAT FAIL: $message"
  exit 1
}

# INPUTS
foreach name {CHIP_NETLIST LANE_NETLIST CHIP_SPEF LANE_SPEF CORNER MODE} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
foreach name {CHIP_NETLIST LANE_NETLIST CHIP_SPEF LANE_SPEF} {
  if { ![file readable $::env($name)] } {
    fail "$name $::env($name) cannot be read"
  }
}
set mode $::env(MODE)
if { $mode ni {func shift} } {
  fail "mode $mode is neither func nor shift"
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
if { $corner ni {slow fast} } {
  fail "corner $corner is neither slow nor fast"
}
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] cell_corner pad_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}

# NETLISTS
# No lane view is read, so every lane copy links to the lane netlist. Bond pads, corners and I/O fillers have no
# timing view and stay black boxes.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design dpp_chip
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if { [llength [get_cells -quiet $lane]] != 1 } {
    fail "dpp_chip has no $lane"
  }
  if { [llength [get_cells -quiet $lane/*]] == 0 } {
    fail "$lane is a black box: $::env(LANE_NETLIST) does not define dpp_lane"
  }
}

# PARASITICS
read_spef $::env(CHIP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
report_parasitic_annotation

# CLOCK TREE
# Clocks stay ideal until no net at a register clock pin has more than 32 sinks, since a propagated clock through
# an unbuilt tree gives slews of nanoseconds.
set fanouts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr fanouts [get_full_name [get_nets -of_objects $pin]]
}
set largest_fanout [tcl::mathfunc::max 0 {*}[dict values $fanouts]]
set ::clock_tree_built [expr { $largest_fanout <= 32 }]
set clocking [expr { $::clock_tree_built ? "propagated clocks" : "ideal clocks (no clock tree, $largest_fanout sinks on one net)" }]

# CONSTRAINTS
read_sdc constraints/chip_$mode.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# LANE CROSSINGS
# The chip's constraints see each lane through its timing model, so the bounds of the lane's own functional
# constraints are given again here for every copy.
if { $mode eq "func" } {
  foreach lane $lanes {
    set adc_clock [get_clocks clk_adc[string index $lane end]]
    set core_clock [get_clocks clk_core]

    # Capture clock multiplexer
    set_disable_timing -from A1 -to X [get_cells $lane/u_capture.u_adc_clk_mux.u_mux]

    # Elastic buffer
    foreach {from to} [list \
      [get_cells $lane/u_efifo.wr_gray*] [get_pins $lane/u_efifo.g_wr_sync*.u_sync.meta*/D] \
      [get_cells $lane/u_efifo.rd_gray*] [get_pins $lane/u_efifo.g_rd_sync*.u_sync.meta*/D] \
      [get_cells $lane/u_efifo.ovf_sticky*] [get_pins $lane/u_efifo.u_ovf_sync.meta*/D] \
      [get_cells $lane/u_efifo.mem*] $core_clock] {
      set_max_delay 5.0 -ignore_clock_latency -from $from -to $to
      set_false_path -hold -from $from -to $to
    }

    # Reset synchronizers
    set reset_pins [get_pins "$lane/u_rst_core.*/RESET_B $lane/u_rst_adc.*/RESET_B"]
    set_max_delay 5.0 -ignore_clock_latency -to $reset_pins
    set_false_path -hold -to $reset_pins

    # Scan hops between the domains
    set scan_data [get_pins $lane/*/SCD]
    foreach {from to} [list $core_clock $adc_clock $adc_clock $core_clock] {
      set_max_delay 5.0 -ignore_clock_latency -from $from -through $scan_data -to $to
      set_false_path -hold -from $from -through $scan_data -to $to
    }
  }
}

# SLACK
puts ""
puts "Flat timing of dpp_chip in $mode at the $corner corner, $clocking"
puts "Netlists $::env(CHIP_NETLIST) and $::env(LANE_NETLIST), parasitics $::env(CHIP_SPEF) and $::env(LANE_SPEF) per lane"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    fail "no timed path in $mode"
  }
}

# Worst slack of the paths through or to some pins, or a failure when none is timed
proc worst_path { option pins path_delay label } {
  set ends [find_timing_paths $option $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if { $ends eq {} } {
    fail "no timed $path_delay path $label"
  }
  return [get_property [lindex $ends 0] slack]
}

# LANE BOUNDARIES
puts ""
puts [format "%-8s %-10s %9s %9s" Lane Direction Setup Hold]
set boundary_setup 1e9
set boundary_hold 1e9
foreach lane $lanes {
  set inputs [get_pins -filter "direction == input && name != clk_core && name != adc_clk" $lane/*]
  set outputs [get_pins -filter "direction == output" $lane/*]
  foreach direction {into "out of"} pins [list $inputs $outputs] {
    set setup [worst_path -through $pins max "$direction $lane"]
    set hold [worst_path -through $pins min "$direction $lane"]
    set boundary_setup [expr { min($boundary_setup, $setup) }]
    set boundary_hold [expr { min($boundary_hold, $hold) }]
    puts [format "%-8s %-10s %9.3f %9.3f" $lane $direction $setup $hold]
  }
}
foreach lane $lanes {
  report_checks -through [get_pins -filter "direction == input && name != clk_core && name != adc_clk" $lane/*] \
    -path_delay max -digits 3
  report_checks -through [get_pins -filter "direction == output" $lane/*] -path_delay max -digits 3
}

# READOUT
# ro_d and ro_valid against clk_ro_fwd at the FPGA pins, whose 11 ns setup and 3 ns hold are the output delays
set readout ""
if { $mode eq "func" } {
  set readout_ports [get_ports {ro_d[*] ro_valid}]
  if { [llength $readout_ports] != 17 } {
    fail "[llength $readout_ports] readout ports, not ro_d[15:0] and ro_valid"
  }
  puts ""
  puts [format "%-10s %9s %9s" Port Setup Hold]
  set readout_setup 1e9
  set readout_hold 1e9
  foreach port [lsort -dictionary [lmap port $readout_ports { get_full_name $port }]] {
    set setup [worst_path -to [get_ports $port] max "to $port"]
    set hold [worst_path -to [get_ports $port] min "to $port"]
    set readout_setup [expr { min($readout_setup, $setup) }]
    set readout_hold [expr { min($readout_hold, $hold) }]
    puts [format "%-10s %9.3f %9.3f" $port $setup $hold]
  }
  if { !$::clock_tree_built } {
    puts "note: with ideal clocks clk_ro_fwd leaves out the divider, buffer and pad, so these are not the FPGA's margins"
  }
  report_checks -to $readout_ports -path_delay max -format full_clock_expanded -digits 3
  report_checks -to $readout_ports -path_delay min -format full_clock_expanded -digits 3
  set readout [format ", readout setup %.3f hold %.3f" $readout_setup $readout_hold]
}

# SUMMARY
set verdict [expr { $setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS" }]
puts ""
set basis [expr { $::clock_tree_built ? "propagated clocks" : "ideal clocks" }]
puts [format "FLAT %s %s %s (%s): setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, lane boundaries setup %.3f hold %.3f%s" \
  $mode $corner $verdict $basis $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold $readout]
if { $verdict eq "FAIL" } {
  exit 2
}
