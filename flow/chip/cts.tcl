[sta::sta_to_db_inst [get_cells u_clk_rst/u_ro_clk_mux/u_mux]] setDoNotTouch 1

# CLK_RO DRIVER
# The clk_ro buffer drives the forwarded clock's pad 390 um away and the clk_ro registers. As a buf_4 it gave
# those registers 152.8 ps of clock slew at the typical corner, over the 150 ps limit, so it is swapped for a
# buf_8 with the same pins and the generated clock on its output stays.
set ro_buffer [sta::sta_to_db_inst [get_cells u_clk_rst/u_ro_buf/u_buf]]
$ro_buffer setDoNotTouch 0
$ro_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
$ro_buffer setDoNotTouch 1

# CLK_RO FANOUT
# clk_ro drives the ro_clk pad, the six command pin flops of u_cmd_rx and the two flops of the readout reset
# synchronizer u_rst_ro: nine loads against Liberty's fanout limit of 8, which binds the clock buffers too. The
# synchronizer's flops move to a buf_8 of their own on clk_ro, at their centroid, one buffer later than the command
# pin flops, which keep the generated clock's pin. Detailed placement at the end of this script legalizes it.
proc split_ro_reset { ro_buffer } {
  set block [ord::get_db_block]
  set ro_net [[$ro_buffer findITerm X] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_ro_rst_buf]
  set branch [odb::dbNet_create $block clk_ro_rst]
  $branch setSigType CLOCK
  set sinks {}
  foreach iterm [$ro_net getITerms] {
    if { [$iterm isInputSignal] && [string match {u_clk_rst/u_rst_ro/*} [string map {\\ ""} [[$iterm getInst] getName]]] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] != 2 } {
    utl::error CHIP 23 "clk_ro: [llength $sinks] readout reset synchronizer flops found, 2 expected"
  }
  [$buffer findITerm A] connect $ro_net
  [$buffer findITerm X] connect $branch
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr { $sum_x / 2 }] [expr { $sum_y / 2 }]
  $buffer setPlacementStatus PLACED
  global_connect
  set loads 0
  foreach iterm [$ro_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  utl::info CHIP 24 "clk_ro: 2 reset synchronizer flops moved to clk_ro_rst_buf, $loads loads left on clk_ro"
}
split_ro_reset $ro_buffer

# TREE BUFFER FANOUT
# No buffer of the tree may drive more than Liberty's 8 loads (flow/common/clock_fanout.tcl says where it did).
source $::env(CHIP_COMMON)/clock_fanout.tcl
utl::info CHIP 19 "clock buffers added to keep the tree's fanout at 8: [split_clock_fanout 8]"

# CONSTRAINTS WITH THE TREE
# The scan enable is left free, so that repair also sees the shift paths.
# It was constant in the placement's repair, which left its net to every
# flop unbuffered: repair_design builds that tree here.
set ::clock_tree_built 1
source $::env(CHIP_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The merger's select gates drive wires along the lane column, which grew
# by half from placement to routing (an a221oi_1 at 0.27 pF and 5.1 ns of
# slew once routed), so slew and load are repaired here with margins.
# With those margins at global routing a repeater found no legal site.
repair_design -slew_margin 50 -cap_margin 20

# TREE SLEW
# Sign-off reads clock slew at the typical corner on routed wire. On the tree of make signoff run 7 it read at
# most 0.869 times this stage's slow estimate, and its worst pin read 125.7 ps here and 109.2 ps at sign-off,
# 19 ps above this stage's typical estimate. A target of 140 ps here keeps sign-off near 122 ps, under the
# limit of 150 ps by more than that gap.
set slew_left [raise_clock_drivers 0.140]
if { $slew_left ne {} } {
  utl::warn CHIP 22 "[llength $slew_left] clock pins stay above 0.140 ns, first [lrange $slew_left 0 4]"
}

# LANE INSERTION
# The lane's own clk_core insertion stands in its slow view as the late
# clock tree path from the port.
set view [open $::env(LANE_VIEWS)/dpp_lane_slow.lib]
set text [read $view]
close $view
set start [string first {pin("clk_core")} $text]
set at [string first max_clock_tree_path $text $start]
set at [string first {values("} $text $at]
if {$start < 0 || $at < 0 || [scan [string range $text [expr {$at + 8}] end] %f lane_insertion] != 1} {
  utl::error CHIP 12 "no clk_core insertion in the lane's slow view"
}

# Mean late arrival at each tap's sinks, at the slow corner, with the lanes'
# insertion added behind their ports
proc tap_arrivals {lane_insertion} {
  set sums {}
  set counts {}
  dict for {key tap} $::clock_sinks {
    set arrival [get_property [sta::find_pin $key] arrival_max_rise]
    if {[string match clk_core_tap_u_lane* $tap]} {
      set arrival [expr {$arrival + $lane_insertion}]
    }
    if {![dict exists $sums $tap]} {
      dict set sums $tap 0.0
    }
    dict set sums $tap [expr {[dict get $sums $tap] + $arrival}]
    dict incr counts $tap
  }
  set means {}
  dict for {tap sum} $sums {
    dict set means $tap [expr {$sum / [dict get $counts $tap]}]
  }
  return $means
}

# BALANCE
# Delay cells ahead of the early taps, until every tap lies within half a
# buffer of the latest tap before balancing. At the slow corner a buf_2 in
# front of a tap gives about 0.11 ns, the small delay cell about 0.22 ns and
# the large one about 0.7 ns. The SRAM clock pins are aimed 0.3 ns early to
# give their read-data flops room.
set sram_lead 0.3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target 0.0
dict for {tap arrival} [tap_arrivals $lane_insertion] {
  set target [expr {max($target, $arrival)}]
}
for {set round 0} {$round < 10} {incr round} {
  set added 0
  dict for {tap arrival} [tap_arrivals $lane_insertion] {
    set lead [expr {[string match clk_core_tap_hist* $tap] ? $sram_lead : 0.0}]
    set missing [expr {$target - $lead - $arrival}]
    if {$missing > 0.75} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$missing > 0.17} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$missing > 0.06} {
      set cell sg13g2_buf_2
    } else {
      continue
    }
    lassign [[$block findInst ${tap}_buf] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins ${tap}_buf/A] -buffer_name ${tap}_delay_$round \
      -net_name ${tap}_delay -location [list [expr {double($x) / $dbu - 4.0 * ($round + 1)}] [expr {double($y) / $dbu}]]
    incr added
  }
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}
dict for {tap arrival} [tap_arrivals $lane_insertion] {
  utl::info CHIP 13 [format "%-28s mean late arrival %.3f ns" $tap $arrival]
}

# GATED AND UNGATED REGISTERS
# Each of the top's gates then tries the spine, the register and gate taps
# and the buffers of the register taps' trees nearby.
set balance_tap_pattern {^(clkbuf|delaybuf)_.*clk_core_tap_reg|^clk_core_(north|south)_\d+_buf$|^clk_core_tap_(reg|gate)\d+_buf$}
set balance_reach 250.0
source $::env(CHIP_COMMON)/balance_gates.tcl
set unclocked [unclocked_registers]
if {$unclocked ne {}} {
  utl::error CHIP 18 "[llength $unclocked] register clock pins take no clock, first [lrange $unclocked 0 4]"
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
