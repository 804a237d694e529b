# LIBRARIES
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
if { [info exists ::env(LANE_SPEF)] } {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/lane_func.sdc

# CLOCK ARRIVALS
# Arrival of the active edge at each clock pin, midway between early and late, counted from that edge at the
# clock port.
proc arrivals { pins edge_time } {
  set times {}
  foreach pin $pins {
    set arrival [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
    lappend times [list [expr { $arrival - $edge_time }] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $times]
}

proc summary { label times } {
  if { $times eq {} } {
    puts [format "%-34s %5d" $label 0]
    return
  }
  set values [lmap entry $times { lindex $entry 0 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%-34s %5d  %6.3f  %6.3f  %6.3f  %6.3f" $label [llength $values] [lindex $values 0] [lindex $values end] \
    $mean [expr { [lindex $values end] - [lindex $values 0] }]]
  puts [format "%-34s        earliest %s" "" [lindex $times 0 1]]
  puts [format "%-34s        latest   %s" "" [lindex $times end 1]]
}

set half_adc [expr { [get_property [get_clocks clk_adc] period] / 2.0 }]
set core_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if { ![string match *u_macro/* [get_full_name $pin]] } {
    lappend core_pins $pin
  }
}
set core_flops [arrivals $core_pins 0.0]
set adc_rise [arrivals [all_registers -rise_clock clk_adc -edge_triggered -clock_pins] 0.0]
set adc_fall [arrivals [all_registers -fall_clock clk_adc -edge_triggered -clock_pins] $half_adc]
set capture {}
foreach entry [concat $adc_rise $adc_fall] {
  if { [regexp {^u_capture\.|^u_efifo\.(mem|wr_gray|wr_bin|ovf_sticky)} [lindex $entry 1]] } {
    lappend capture $entry
  }
}
set srams [arrivals [get_pins *u_macro/A_CLK] 0.0]

puts "Clock insertion from the lane's clock ports at the $corner corner (ns)"
puts [format "%-34s %5s  %6s  %6s  %6s  %6s" "Sinks" "Count" "Min" "Max" "Mean" "Skew"]
summary "clk_core flops" $core_flops
summary "clk_core SRAM clock pins" $srams
summary "clk_core flops and SRAMs" [lsort -real -index 0 [concat $core_flops $srams]]
summary "clk_adc rising edge" $adc_rise
summary "clk_adc falling edge" $adc_fall
summary "clk_adc capture and FIFO write" [lsort -real -index 0 $capture]

# GATED AND UNGATED SINKS
source flow/common/clock_gates.tcl
set gated {}
set ungated {}
set by_unit [dict create]
foreach entry $core_flops {
  set name [lindex $entry 1]
  if { [clock_gate_of [get_pins $name]] eq "" } {
    lappend ungated $entry
    set kind ungated
  } else {
    lappend gated $entry
    set kind gated
  }
  set unit [lindex [split $name .] 0]
  if { ![string match u_* $unit] } {
    set unit "unnamed"
  }
  dict lappend by_unit "$unit $kind" $entry
}
puts ""
summary "clk_core gated flops" $gated
summary "clk_core ungated flops" $ungated
if { $gated ne {} && $ungated ne {} } {
  set late_gated [expr { [lindex $gated end 0] - [lindex $ungated 0 0] }]
  set late_ungated [expr { [lindex $ungated end 0] - [lindex $gated 0 0] }]
  puts [format "Worst skew between gated and ungated flops: %.3f (gated later %.3f, ungated later %.3f)" \
    [expr { max($late_gated, $late_ungated) }] $late_gated $late_ungated]
}

puts ""
puts "clk_core flops by unit"
foreach key [lsort [dict keys $by_unit]] {
  summary $key [dict get $by_unit $key]
}

# GATES
# Loads on each gate's own output net, and the flops in its subtree
set gates [clock_gate_cells]
if { $gates ne {} } {
  set flops_per_gate [dict create]
  foreach entry $gated {
    dict incr flops_per_gate [clock_gate_of [get_pins [lindex $entry 1]]]
  }
  set most_loads 0
  set most_flops 0
  foreach gate $gates {
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]]
    if { $loads > $most_loads } {
      set most_loads $loads
      set most_loaded $gate
    }
    set flops [expr { [dict exists $flops_per_gate $gate] ? [dict get $flops_per_gate $gate] : 0 }]
    set most_flops [expr { max($most_flops, $flops) }]
  }
  puts ""
  puts [format "Clock gates: %d, at most %d loads on a gate output (%s), at most %d flops below a gate" \
    [llength $gates] $most_loads $most_loaded $most_flops]
} else {
  puts ""
  puts "Clock gates: 0"
}

# TIMING AT THIS CORNER
# Worst slack in func, and at the gates' enable pins, whose checks come from the gate's Liberty
puts ""
puts [format "Timing at the %s corner in func: setup WNS %.3f, hold WNS %.3f" $corner [worst_slack -max] [worst_slack -min]]
if { $gates ne {} } {
  set enables [get_pins [lmap gate $gates { string cat $gate /GATE }]]
  set setup [get_property [lindex [find_timing_paths -to $enables -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $enables -path_delay min -sort_by_slack] 0] slack]
  puts [format "Clock gate enables at the %s corner: setup WNS %.3f, hold WNS %.3f" $corner $setup $hold]
}

# CLOCK PIN SLEW
set worst_slew 0.0
foreach pin [concat $core_pins [get_pins *u_macro/A_CLK]] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "Worst clk_core slew at a clock pin at the %s corner: %.3f ns (%s)" $corner $worst_slew $worst_slew_pin]
