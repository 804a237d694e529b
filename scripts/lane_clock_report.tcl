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
