proc fail { message } {
  puts "FLAT FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

# SLACK
puts ""
puts "Flat timing of dpp_chip and four dpp_lane copies in $mode at the $corner corner"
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

# ADC CAPTURE
# From each lane's ADC pins to its capture flops, so that the capture window's margins read at the chip's pins
set capture ""
if { $mode eq "func" } {
  puts ""
  puts [format "%-6s %9s %9s" ADC Setup Hold]
  set capture_setup 1e9
  set capture_hold 1e9
  foreach index {0 1 2 3} {
    set pins [get_ports "adc${index}_d[*] adc${index}_fr"]
    if { [llength $pins] != 7 } {
      fail "[llength $pins] ADC ports of lane $index, not adc${index}_d\[5:0\] and adc${index}_fr"
    }
    set setup [worst_path -from $pins max "from the ADC $index pins"]
    set hold [worst_path -from $pins min "from the ADC $index pins"]
    set capture_setup [expr { min($capture_setup, $setup) }]
    set capture_hold [expr { min($capture_hold, $hold) }]
    puts [format "%-6s %9.3f %9.3f" adc$index $setup $hold]
  }
  report_checks -from [get_ports {adc*_d[*] adc*_fr}] -path_delay max -digits 3
  report_checks -from [get_ports {adc*_d[*] adc*_fr}] -path_delay min -digits 3
  set capture [format ", ADC capture setup %.3f hold %.3f" $capture_setup $capture_hold]
}

# SUMMARY
set verdict [expr { $setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS" }]
puts ""
puts [format "FLAT %s %s %s (%s, %s, scan_mode %s scan_en %s): setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, lane boundaries setup %.3f hold %.3f%s%s" \
  $mode $corner $verdict $wiring $clocking $scan_mode_value $scan_en_value $setup_wns $setup_tns $hold_wns $hold_tns \
  $boundary_setup $boundary_hold $capture $readout]
if { $verdict eq "FAIL" } {
  exit 2
}
