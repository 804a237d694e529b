proc fail { message } {
  puts "CLOCKS FAIL: $message"
  exit 1
}

# INPUTS
foreach name {CORNER LANE_INSERTION} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set chip_level [info exists ::env(CHIP_DB)]
if { $chip_level == [info exists ::env(LANE_DB)] } {
  fail "set exactly one of LANE_DB (lane insertion) and CHIP_DB (chip report)"
}
foreach name {LANE_DB LANE_SPEF CHIP_DB CHIP_SPEF LANE_VIEWS} {
  if { [info exists ::env($name)] && ![file readable $::env($name)] } {
    fail "$name $::env($name) cannot be read"
  }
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
if { $chip_level } {
  if { ![info exists ::env(LANE_VIEWS)] } {
    fail "LANE_VIEWS is not set"
  }
  read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  read_liberty $::env(LANE_VIEWS)/dpp_lane_$corner.lib
  set level CHIP
  set design dpp_chip
} else {
  foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$sram_corner.lib
  }
  set level LANE
  set design dpp_lane
}
set database $::env(${level}_DB)
read_db $database
if { [[ord::get_db_block] getName] ne $design } {
  fail "$database holds [[ord::get_db_block] getName], not $design"
}

# PARASITICS
source $platform/setRC.tcl
if { [info exists ::env(${level}_SPEF)] } {
  read_spef $::env(${level}_SPEF)
  set wiring "parasitics from $::env(${level}_SPEF)"
} else {
  estimate_parasitics -placement
  set wiring "parasitics estimated from placement"
}

# CLOCK TREE
# Before the tree is built one net drives thousands of clock pins, and any figure taken from it is meaningless.
set fanouts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr fanouts [get_full_name [get_nets -of_objects $pin]]
}
set largest_net ""
set largest_fanout 0
dict for {net sinks} $fanouts {
  if { $sinks > $largest_fanout } {
    set largest_net $net
    set largest_fanout $sinks
  }
}
if { $largest_fanout > 32 } {
  fail "$database has no clock tree: net $largest_net drives $largest_fanout clock pins"
}

set ::clock_tree_built 1
read_sdc constraints/[string tolower $level]_func.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# The active edge at every sink is a rising one, also where an inverter serves a falling-edge register. Its arrival
# is taken midway between early and late and counted from that clock edge at the clock's own port.
proc arrivals { pins edge_time } {
  set entries {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend entries [list [expr { ($early + $late) / 2.0 - $edge_time }] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $entries]
}

# Sink group as {count min max earliest latest}
proc group { label entries } {
  if { $entries eq {} } {
    fail "no sinks in $label"
  }
  return [list [llength $entries] [lindex $entries 0 0] [lindex $entries end 0] [lindex $entries 0 1] \
    [lindex $entries end 1]]
}

proc row { label entry } {
  lassign $entry count low high
  puts [format "%-30s %5d %7.3f %7.3f %7.3f" $label $count $low $high [expr { $high - $low }]]
}

# LANE INSERTION
# The lane's own tree, from its clock ports, for the chip session to add to each copy's port arrival
if { !$chip_level } {
  set core_flops {}
  set core_srams {}
  foreach entry [arrivals [all_registers -rise_clock clk_core -edge_triggered -clock_pins] 0.0] {
    if { [string match *u_macro/* [lindex $entry 1]] } {
      lappend core_srams $entry
    } else {
      lappend core_flops $entry
    }
  }

  # Only the capture and FIFO write registers count for the lane clock, not the pointer synchronizers behind it.
  set half_period [expr { [get_property [get_clocks clk_adc] period] / 2.0 }]
  set adc_rise {}
  set adc_fall {}
  foreach {edge pins edge_time} [list rise [all_registers -rise_clock clk_adc -edge_triggered -clock_pins] 0.0 \
                                      fall [all_registers -fall_clock clk_adc -edge_triggered -clock_pins] $half_period] {
    foreach entry [arrivals $pins $edge_time] {
      set name [lindex $entry 1]
      if { [regexp {^u_(capture|efifo)[./]} $name] && ![string match *_sync* $name] } {
        lappend adc_$edge $entry
      }
    }
  }

  # Hand-over file
  set insertion [dict create corner $corner database $database wiring $wiring \
    core_flops [group "clk_core registers" $core_flops] core_srams [group "clk_core SRAM clock pins" $core_srams] \
    adc_rise [group "rising-edge capture and FIFO registers" $adc_rise] \
    adc_fall [group "falling-edge capture registers" $adc_fall]]
  set handle [open $::env(LANE_INSERTION) w]
  puts $handle $insertion
  close $handle

  puts ""
  puts "Lane clock insertion from its own clock ports at the $corner corner: $database, $wiring (ns)"
  puts [format "%-30s %5s %7s %7s %7s" Sinks Count Min Max Skew]
  row "clk_core registers" [dict get $insertion core_flops]
  row "clk_core SRAM clock pins" [dict get $insertion core_srams]
  row "clk_adc rising edge" [dict get $insertion adc_rise]
  row "clk_adc falling edge" [dict get $insertion adc_fall]
  puts ""
  puts "CLOCKS $corner LANE: insertion written to $::env(LANE_INSERTION)"
  exit 0
}

# CHIP
if { ![file readable $::env(LANE_INSERTION)] } {
  fail "lane insertion $::env(LANE_INSERTION) cannot be read"
}
set handle [open $::env(LANE_INSERTION)]
set lane [read $handle]
close $handle
foreach key {corner database core_flops core_srams adc_rise adc_fall} {
  if { [catch { dict get $lane $key }] } {
    fail "lane insertion $::env(LANE_INSERTION) has no $key"
  }
}
if { [dict get $lane corner] ne $corner } {
  fail "lane insertion $::env(LANE_INSERTION) is for the [dict get $lane corner] corner, not $corner"
}

# Top sinks
set top_flops {}
set top_srams {}
foreach entry [arrivals [all_registers -rise_clock clk_core -edge_triggered -clock_pins] 0.0] {
  set master [get_property [get_cells -of_objects [get_pins [lindex $entry 1]]] ref_name]
  if { $master eq "dpp_lane" } {
    continue
  } elseif { [string match RM_IHPSG13_* $master] } {
    lappend top_srams $entry
  } else {
    lappend top_flops $entry
  }
}

# Port arrival of one lane copy, as {rise fall} counted from each edge at the pad
proc port_arrival { pin_name half_period } {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 } {
    fail "no pin $pin_name"
  }
  set rise [lindex [arrivals $pin 0.0] 0 0]
  set early [get_property $pin arrival_min_fall]
  set late [get_property $pin arrival_max_fall]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    fail "no falling clock arrival at $pin_name"
  }
  return [list $rise [expr { ($early + $late) / 2.0 - $half_period }]]
}

proc shifted { entry offset } {
  lassign $entry count low high earliest latest
  return [list $count [expr { $low + $offset }] [expr { $high + $offset }] $earliest $latest]
}

# Limits
set core_limit_skew 0.7
set core_limit_insertion 6.0
set adc_limit_skew 0.5

# The lane clock's insertion target binds the slow corner. At the fast corner the latency budget takes 0.45 to 0.55
# times the slow range, and that range is held here.
lassign [dict get {slow {2.5 4.0} fast {1.1 2.2}} $corner] adc_limit_low adc_limit_high

# Core clock
puts ""
puts "Clock arrival from the clock pins, input pads included, at the $corner corner: $database, $wiring (ns)"
puts "Lane sinks: port arrival in the chip plus the lane's own insertion from [dict get $lane database], [dict get $lane wiring]"
puts ""
puts [format "%-30s %5s %7s %7s %7s" "clk_core sinks" Count Min Max Skew]
set core_groups [list [group "top registers" $top_flops] [group "top SRAM clock pins" $top_srams]]
row "top registers" [lindex $core_groups 0]
row "top SRAM clock pins" [lindex $core_groups 1]
set lanes [lsort [lmap cell [get_cells -filter "ref_name == dpp_lane" *] { get_full_name $cell }]]
if { $lanes ne {u_lane0 u_lane1 u_lane2 u_lane3} } {
  fail "$database places dpp_lane as {$lanes}, not u_lane0 to u_lane3"
}
set half_period [expr { [get_property [get_clocks clk_adc0] period] / 2.0 }]
foreach instance $lanes {
  set port [lindex [port_arrival $instance/clk_core $half_period] 0]
  set flops [shifted [dict get $lane core_flops] $port]
  set srams [shifted [dict get $lane core_srams] $port]
  lappend core_groups $flops $srams
  puts [format "%-30s %5d %7.3f" "$instance clk_core port" 1 $port]
  row "$instance registers" $flops
  row "$instance SRAM clock pins" $srams
}
set core_low [tcl::mathfunc::min {*}[lmap entry $core_groups { lindex $entry 1 }]]
set core_high [tcl::mathfunc::max {*}[lmap entry $core_groups { lindex $entry 2 }]]
set core_count [tcl::mathop::+ {*}[lmap entry $core_groups { lindex $entry 0 }]]
set core_skew [expr { $core_high - $core_low }]
row "all clk_core sinks" [list $core_count $core_low $core_high]
set misses 0
set core_result PASS
if { $core_skew > $core_limit_skew || $core_high > $core_limit_insertion } {
  set core_result FAIL
  incr misses
}
puts [format "clk_core: skew %.3f (limit %.1f), insertion %.3f (limit %.1f)  %s" $core_skew $core_limit_skew \
  $core_high $core_limit_insertion $core_result]

# Lane clocks
puts ""
puts [format "%-8s %-9s %-5s %7s %7s %7s %7s %7s  %s" Lane Clock Edge Port Min Max Skew Limits Result]
set adc_worst_skew 0.0
set adc_low 1e9
set adc_high -1e9
foreach instance $lanes {
  set index [string range $instance end end]
  lassign [port_arrival $instance/adc_clk $half_period] rise fall
  foreach edge {rise fall} port [list $rise $fall] {
    lassign [shifted [dict get $lane adc_$edge] $port] count low high
    set skew [expr { $high - $low }]
    set adc_worst_skew [expr { max($adc_worst_skew, $skew) }]
    set adc_low [expr { min($adc_low, $low) }]
    set adc_high [expr { max($adc_high, $high) }]
    set result PASS
    if { $skew > $adc_limit_skew || $low < $adc_limit_low || $high > $adc_limit_high } {
      set result FAIL
      incr misses
    }
    puts [format "%-8s %-9s %-5s %7.3f %7.3f %7.3f %7.3f %7s  %s" $instance adc${index}_clk $edge $port $low $high \
      $skew "$adc_limit_low-$adc_limit_high" $result]
  }
}

# Verdict
set verdict [expr { $misses ? "FAIL" : "PASS" }]
puts ""
puts [format "CLOCKS %s %s: clk_core skew %.3f insertion %.3f, lane clocks skew %.3f insertion %.3f to %.3f, %d over" \
  $corner $verdict $core_skew $core_high $adc_worst_skew $adc_low $adc_high $misses]
if { $misses } {
  exit 2
}
