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
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

# LANE INSERTION
# Late and early clk_core insertion inside the lane, from its view
set view [open $::env(LANE_VIEWS)/dpp_lane_$corner.lib]
set text [read $view]
close $view
set start [string first {pin("clk_core")} $text]
foreach kind {max min} {
  set at [string first ${kind}_clock_tree_path $text $start]
  set at [string first {values("} $text $at]
  if {$start < 0 || $at < 0 || [scan [string range $text [expr {$at + 8}] end] %f lane_$kind] != 1} {
    utl::error CHIP 15 "no clk_core insertion in the lane's $corner view"
  }
}

# CLOCK ARRIVALS
# Late arrival of the rising edge at each sink, from that edge at the pad
proc summary {label entries} {
  set entries [lsort -real -index 0 $entries]
  set values [lmap entry $entries { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-30s %5d  %6.3f  %6.3f  %6.3f  %6.3f" $label [llength $values] [lindex $values 0] \
    [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
  puts [format "%-30s        earliest %s" "" [lindex $entries 0 1]]
  puts [format "%-30s        latest   %s" "" [lindex $entries end 1]]
}

source [file dirname [info script]]/../common/clock_gates.tcl
set flops {}
set gated {}
set ungated {}
set srams {}
set lanes {}
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match u_lane* $name]} {
    lappend lanes [list $arrival $name]
  } elseif {[string match *u_macro/* $name]} {
    lappend srams [list $arrival $name]
  } else {
    lappend flops [list $arrival $name]
    if {[clock_gate_of $pin] eq ""} {
      lappend ungated [list $arrival $name]
    } else {
      lappend gated [list $arrival $name]
    }
  }
}
set lane_flops {}
foreach entry $lanes {
  lassign $entry arrival name
  lappend lane_flops [list [expr {$arrival + $lane_max}] "$name + lane insertion"]
}

puts "clk_core arrival from the pad at the $corner corner (ns)"
puts [format "%-30s %5s  %6s  %6s  %6s  %6s" Sinks Count Min Max Mean Spread]
summary "top registers" $flops
if {$gated ne {}} {
  summary "top registers, gated" $gated
}
if {$ungated ne {}} {
  summary "top registers, ungated" $ungated
}
summary "histogram SRAM clock pins" $srams
summary "lane clk_core ports" $lanes
summary "lane registers, latest" $lane_flops
summary "top and lane registers" [concat $flops $lane_flops]
puts [format "lane clk_core insertion in its view: %.3f early, %.3f late" $lane_min $lane_max]
if {$gated ne {} && $ungated ne {}} {
  set gated [lsort -real -index 0 $gated]
  set ungated [lsort -real -index 0 $ungated]
  set gated_later [expr {[lindex $gated end 0] - [lindex $ungated 0 0]}]
  set ungated_later [expr {[lindex $ungated end 0] - [lindex $gated 0 0]}]
  puts [format "worst skew between the top's gated and ungated registers: %.3f (gated later %.3f, ungated later %.3f), %d clock gates" \
    [expr {max($gated_later, $ungated_later)}] $gated_later $ungated_later [llength [clock_gate_cells]]]
}

set ro_flops {}
foreach pin [all_registers -rise_clock clk_ro -clock_pins] {
  lappend ro_flops [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
puts ""
puts "clk_ro arrival from the clk_core pad at the $corner corner (ns)"
summary "clk_ro registers" $ro_flops
set ro_pin [get_pins u_pad_ro_clk/c2p]
puts [format "%-30s        %6.3f" "ro_clk pad input" [get_property $ro_pin arrival_max_rise]]

# ADC CLOCKS
# From each pad's input to its lane's adc_clk port, both edges
puts ""
puts "ADC clock delay from the pad to the lane's adc_clk port at the $corner corner (ns)"
puts [format "%-10s %8s %8s" Lane Rise Fall]
foreach lane {0 1 2 3} {
  set pad [get_pins u_pad_adc${lane}_clk/pad]
  set port [get_pins u_lane$lane/adc_clk]
  puts [format "%-10s %8.3f %8.3f" u_lane$lane \
    [expr {[get_property $port arrival_max_rise] - [get_property $pad arrival_max_rise]}] \
    [expr {[get_property $port arrival_max_fall] - [get_property $pad arrival_max_fall]}]]
}
