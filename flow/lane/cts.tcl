# CONSTRAINTS WITH THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree stands. The scan enable
# is left free in the flow, so that repair also sees the shift paths.
set ::clock_tree_built 1
source $::env(LANE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# GATED AND UNGATED SINKS
# Any buffer of the lane's own tree may serve a gate or an SRAM as its tap. The SRAM clock pins are aimed 0.1 ns
# ahead of the median flop, as the tree of release 1.0 left them, for their read-data flops.
set balance_tap_pattern {^(clkbuf|delaybuf)_.*clk_core}
set balance_reach 250.0
set balance_macro_lead 0.1
source $::env(LANE_COMMON)/balance_gates.tcl
set unclocked [unclocked_registers]
if { $unclocked ne {} } {
  utl::error FLW 923 "[llength $unclocked] register clock pins take no clock, first [lrange $unclocked 0 4]"
}

# ADC CLOCK INSERTION
# The lane's share of the adc_clk insertion is reached with delay cells between the port and the clock mux, so
# that the shift clock through the mux is not delayed. Cells are added until the registers' mean late arrival at
# the slow corner lies within half a cell of the target. Falling-edge registers count from the falling edge.
proc adc_insertion {} {
  set half_period [expr { [get_property [get_clocks clk_adc] period] / 2.0 }]
  set times {}
  foreach pin [all_registers -rise_clock clk_adc -edge_triggered -clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  foreach pin [all_registers -fall_clock clk_adc -edge_triggered -clock_pins] {
    lappend times [expr { [get_property $pin arrival_max_rise] - $half_period }]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

set mux_input [get_pins u_capture.u_adc_clk_mux.u_mux/A0]
lassign [[[ord::get_db_block] findInst u_capture.u_adc_clk_mux.u_mux] getLocation] mux_x mux_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set target $::env(LANE_ADC_INSERTION)
set count 0
while { 1 } {
  set insertion [adc_insertion]
  set missing [expr { $target - $insertion }]
  if { $missing > 0.45 } {
    set cell sg13g2_dlygate4sd3_1
  } elseif { $missing > 0.15 } {
    set cell sg13g2_dlygate4sd1_1
  } else {
    break
  }
  insert_buffer -buffer_cell $cell -load_pins $mux_input -buffer_name adc_clk_delay_$count -net_name adc_clk_delay \
    -location [list [expr { double($mux_x) / $dbu - 5.0 * ($count + 1) }] [expr { double($mux_y) / $dbu }]]
  estimate_parasitics -placement
  incr count
}
utl::info FLW 906 [format "adc_clk: %d delay cells, mean late insertion %.3f ns at the slow corner." $count $insertion]

# SHIFT CLOCK INTO THE ADC DOMAIN
# The tree builder balances the mux's clk_core input like a register pin and then the ADC tree adds its own
# insertion, so in shift the ADC-domain flops would be clocked about 1.6 ns after the core flops. The input
# moves to the clk_core tree net whose arrival, with the mux and the ADC tree after it, lands nearest the core
# flops' mean, and the delay buffers left without a load are removed.
proc mean_arrival { pins } {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

set block [ord::get_db_block]
set mux [$block findInst u_capture.u_adc_clk_mux.u_mux]
set adc_tree [expr { [mean_arrival [all_registers -rise_clock clk_adc -edge_triggered -clock_pins]]
                     - [get_property [get_pins u_capture.u_adc_clk_mux.u_mux/A0] arrival_max_rise] }]
set core_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if { ![string match *u_macro/* [get_full_name $pin]] } {
    lappend core_pins $pin
  }
}
set wanted [expr { [mean_arrival $core_pins] - $adc_tree }]

set best ""
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_.*clk_core} [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { [llength [$output getITerms]] > 8 } {
    continue
  }
  set offset [expr { abs([get_property [get_pins [$inst getName]/X] arrival_max_rise] - $wanted) }]
  if { $best eq "" || $offset < $best_offset } {
    set best $output
    set best_offset $offset
  }
}
set select [$mux findITerm A1]
set old_net [$select getNet]
$select disconnect
$select connect $best

set removed 0
while { [llength [$old_net getITerms]] == 1 } {
  set driver [[lindex [$old_net getITerms] 0] getInst]
  if { ![string match delaybuf_* [$driver getName]] } {
    break
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $input
  incr removed
}
estimate_parasitics -placement
utl::info FLW 908 [format "Shift clock into the ADC domain from %s, %d delay buffers removed, %.3f ns off the target." \
  [$best getName] $removed $best_offset]

# SCAN PORT BUFFERS
# The chain is stitched after the ports were buffered, so scan_in and scan_out get their own buffer beside the pin.
proc buffer_port { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${port}_buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${port}_buffer]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  }
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  $buffer setLocation [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin])) }] \
    [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin])) }]
  $buffer setPlacementStatus PLACED
}

buffer_port scan_in
buffer_port scan_out
global_connect
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
