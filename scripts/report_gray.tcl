proc fail { message } {
  puts "GRAY FAIL: $message"
  exit 1
}

# INPUTS
foreach name {LANE_DB CHIP_DB CORNER} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
foreach name {LANE_DB CHIP_DB LANE_SPEF} {
  if { [info exists ::env($name)] && ![file readable $::env($name)] } {
    fail "$name $::env($name) cannot be read"
  }
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
if { $corner ni {slow fast} } {
  fail "corner $corner is neither slow nor fast"
}
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(LANE_DB)
set lane_block [ord::get_db_block]
set lane_name [$lane_block getName]
if { $lane_name ne "dpp_lane" } {
  fail "$::env(LANE_DB) holds $lane_name, not dpp_lane"
}

# PARASITICS
source $platform/setRC.tcl
if { [info exists ::env(LANE_SPEF)] } {
  read_spef $::env(LANE_SPEF)
  set wiring "parasitics from $::env(LANE_SPEF)"
} else {
  estimate_parasitics -placement
  set wiring "parasitics estimated from placement"
}

# CLOCK TREE
# Before the tree is built a clock net carries thousands of sinks, and a propagated clock then has a slew of
# nanoseconds at the launching register, so the clocks stay ideal until no net at a clock pin has more than 32 sinks.
set fanouts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr fanouts [get_full_name [get_nets -of_objects $pin]]
}
set largest_fanout [tcl::mathfunc::max 0 {*}[dict values $fanouts]]
set ::clock_tree_built [expr { $largest_fanout <= 32 }]
set clocking [expr { $::clock_tree_built ? "propagated clocks" : "ideal clocks (no clock tree, $largest_fanout sinks on one net)" }]
read_sdc constraints/lane_func.sdc

# PLACEMENTS
# The chip database is opened beside the timed one only to name the lane copies and compare their outline.
set chip_db [odb::dbDatabase_create]
odb::read_db $chip_db $::env(CHIP_DB)
set chip_block [[$chip_db getChip] getBlock]
set placements {}
foreach inst [$chip_block getInsts] {
  if { [[$inst getMaster] getName] eq $lane_name } {
    lappend placements [$inst getName]
    set lane_master [$inst getMaster]
  }
}
set placements [lsort $placements]
if { $placements ne {u_lane0 u_lane1 u_lane2 u_lane3} } {
  fail "$::env(CHIP_DB) places dpp_lane as {$placements}, not u_lane0 to u_lane3"
}
set die [$lane_block getDieArea]
set outline_note ""
if { [$lane_master getWidth] != [$die dx] || [$lane_master getHeight] != [$die dy] } {
  set units [$lane_block getDefUnits]
  set outline_note [format "note: the chip places a dpp_lane of %.1f x %.1f um, this lane database is %.1f x %.1f um" \
    [expr { [$lane_master getWidth] / double($units) }] [expr { [$lane_master getHeight] / double($units) }] \
    [expr { [$die dx] / double($units) }] [expr { [$die dy] / double($units) }]]
}

# BUS BITS
# Each first stage is found by its name, and its launching register by tracing the D pin back, so a renamed or
# merged pointer register shows up as a wrong or missing launch instead of a silent match.
proc arrival { pin kind transitions } {
  set values {}
  foreach transition $transitions {
    set value [get_property $pin arrival_${kind}_$transition]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend values $value
    }
  }
  if { $values eq {} } {
    fail "no $kind arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$kind {*}$values]
}

# Limits
set limit_delay 5.0
set limit_spread 1.0
set rows {}
set summary {}
foreach {bus sync} {wr_gray g_wr_sync rd_gray g_rd_sync} {
  set stage_pattern [format {u_efifo[./]%s\\?\[(\d+)\\?\][./]u_sync[./]meta(_reg)?\M} $sync]
  set launch_pattern [format {u_efifo[./]%s\\?\[(\d+)\\?\]} $bus]
  # First stages
  set stages [dict create]
  foreach cell [get_cells -hierarchical *${sync}*] {
    set name [get_full_name $cell]
    if { [regexp $stage_pattern $name -> bit] } {
      if { [dict exists $stages $bit] } {
        fail "two first stages for bit $bit of $bus: [dict get $stages $bit] and $name"
      }
      dict set stages $bit $name
    }
  }
  if { [lsort -integer [dict keys $stages]] ne {0 1 2 3} } {
    fail "$bus has first stages for bits {[lsort -integer [dict keys $stages]]}, not exactly 0 to 3"
  }

  # Launching registers and delays
  set launches {}
  set earliest {}
  set latest {}
  foreach bit {0 1 2 3} {
    set stage [dict get $stages $bit]
    set data_pin [get_pins -quiet "$stage/D"]
    if { [llength $data_pin] != 1 } {
      fail "first stage $stage has no D pin"
    }
    set starts [get_fanin -to $data_pin -startpoints_only -flat]
    if { [llength $starts] != 1 } {
      fail "$stage/D is fed from [llength $starts] startpoints, not one $bus register"
    }
    set clock_pin [lindex $starts 0]
    set launch [get_full_name [get_cells -of_objects $clock_pin]]
    if { ![regexp $launch_pattern $launch -> launch_bit] } {
      fail "$stage/D is launched by $launch, not by a $bus bit"
    }
    if { $launch_bit != $bit } {
      fail "$stage (bit $bit) is launched by $launch (bit $launch_bit)"
    }
    if { $launch in $launches } {
      fail "$launch launches two bits of $bus"
    }
    lappend launches $launch

    # With ideal clocks the launch is the edge itself, although the clock pin's arrival property is propagated.
    set launch_early 0.0
    set launch_late 0.0
    if { $::clock_tree_built } {
      set launch_early [arrival $clock_pin min rise]
      set launch_late [arrival $clock_pin max rise]
    }
    set early [expr { [arrival $data_pin min {rise fall}] - $launch_early }]
    set late [expr { [arrival $data_pin max {rise fall}] - $launch_late }]
    lappend earliest $early
    lappend latest $late
    lappend rows [list $bus $bit $launch $stage $early $late]
  }

  # The spread is what the first stages can see between bits: the latest late delay against the earliest early one.
  set delay [tcl::mathfunc::max {*}$latest]
  set spread [expr { $delay - [tcl::mathfunc::min {*}$earliest] }]
  lappend summary [list $bus $delay $spread]
}

# REPORT
puts ""
puts "Gray pointer buses at the $corner corner: $::env(LANE_DB), $wiring, $clocking"
puts "Delay from the launching register's clock pin to the first stage's D pin (ns)"
if { $outline_note ne "" } {
  puts $outline_note
}
# Bits
puts ""
puts [format "%-8s %3s  %-34s %-46s %6s %6s" Bus Bit Launch "First stage" Early Late]
foreach row $rows {
  puts [format "%-8s %3d  %-34s %-46s %6.3f %6.3f" {*}$row]
}
# Buses in each placement
puts ""
puts "Each placement holds the same lane layout, so its buses carry the delays above."
puts [format "%-10s %-8s %9s %6s %7s %6s  %s" Placement Bus "Max delay" Limit Spread Limit Result]
set misses 0
foreach placement $placements {
  foreach entry $summary {
    lassign $entry bus delay spread
    set result PASS
    if { $delay > $limit_delay || $spread > $limit_spread } {
      set result FAIL
      incr misses
    }
    puts [format "%-10s %-8s %9.3f %6.1f %7.3f %6.1f  %s" $placement $bus $delay $limit_delay $spread $limit_spread $result]
  }
}

# Verdict
set worst_delay [tcl::mathfunc::max {*}[lmap entry $summary { lindex $entry 1 }]]
set worst_spread [tcl::mathfunc::max {*}[lmap entry $summary { lindex $entry 2 }]]
set verdict [expr { $misses ? "FAIL" : "PASS" }]
puts ""
set basis [expr { [info exists ::env(LANE_SPEF)] ? "parasitics from SPEF" : "estimated wiring" }]
append basis [expr { $::clock_tree_built ? ", propagated clocks" : ", ideal clocks" }]
puts [format "GRAY %s %s (%s): 8 buses, worst delay %.3f ns (limit %.1f), worst spread %.3f ns (limit %.1f), %d over" \
  $corner $verdict $basis $worst_delay $limit_delay $worst_spread $limit_spread $misses]
if { $misses } {
  exit 2
}
