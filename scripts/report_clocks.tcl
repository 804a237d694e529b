proc fail { message } {
  puts "CLOCKS FAIL: $message"
  exit 1
}

if { [info exists ::env(MODE)] && $::env(MODE) ne "func" } {
  fail "clock targets are measured in func, not $::env(MODE)"
}
set ::env(MODE) func
source [file join [file dirname [info script]] flat_design.tcl]
if { !$::clock_tree_built } {
  fail "no clock tree: one net drives $largest_fanout clock pins"
}

# ARRIVALS
# The active edge at every sink is a rising one, also where an inverter serves a falling-edge register. Its arrival
# is taken midway between early and late, which removes the derates, and is counted from that clock edge at the
# clock's own port, so the pad is included. A sink reached by a second clock cannot be measured this way.
proc arrivals { pins clock edge_time } {
  set entries {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [lmap found [get_property $pin clocks] { get_full_name $found }]
    if { $clocks ne [list $clock] } {
      fail "$name is clocked by {$clocks}, not $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
      fail "no clock arrival at $name"
    }
    lappend entries [list [expr { ($early + $late) / 2.0 - $edge_time }] $name]
  }
  return [lsort -real -index 0 $entries]
}

# The clock object gives its edge in seconds, so it is scaled by the period in the user's unit.
proc edge_time { clock edge } {
  set object [get_clocks $clock]
  return [expr { [$object time $edge] / [$object period] * [get_property $object period] }]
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
  lassign $entry count low high earliest latest
  puts [format "%-28s %5d %7.3f %7.3f %7.3f  %s" $label $count $low $high [expr { $high - $low }] $latest]
}

# CORE CLOCK
set core_sinks {}
foreach edge {rise fall} {
  set pins [all_registers -${edge}_clock clk_core -edge_triggered -clock_pins]
  if { $pins ne {} } {
    lappend core_sinks {*}[arrivals $pins clk_core [edge_time clk_core $edge]]
  }
}
set core_groups [dict create]
foreach entry $core_sinks {
  set name [lindex $entry 1]
  set place top
  regexp {^(u_lane\d)/} $name -> place
  set kind registers
  if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects [get_pins $name]] ref_name]] } {
    set kind "SRAM clock pins"
  }
  dict lappend core_groups "$place $kind" $entry
}

set core_limit_skew 0.7
set core_limit_insertion 6.0
puts ""
puts "Clock arrival from the clock ports at the $corner corner across dpp_chip and four dpp_lane copies (ns)"
puts ""
puts [format "%-28s %5s %7s %7s %7s  %s" "clk_core sinks" Count Min Max Skew Latest]
set labels {"top registers" "top SRAM clock pins"}
foreach lane $lanes {
  lappend labels "$lane registers" "$lane SRAM clock pins"
}
foreach label $labels {
  if { ![dict exists $core_groups $label] } {
    fail "no clk_core sinks among the $label"
  }
  row $label [group $label [lsort -real -index 0 [dict get $core_groups $label]]]
}
set core [group "clk_core sinks" [lsort -real -index 0 $core_sinks]]
row "all clk_core sinks" $core
lassign $core core_count core_low core_high core_earliest core_latest
set core_skew [expr { $core_high - $core_low }]
set misses 0
set core_result PASS
if { $core_skew > $core_limit_skew || $core_high > $core_limit_insertion } {
  set core_result FAIL
  incr misses
}
puts [format "clk_core: skew %.3f (limit %.1f), insertion %.3f (limit %.1f)  %s" $core_skew $core_limit_skew \
  $core_high $core_limit_insertion $core_result]
puts "  earliest $core_earliest"
puts "  latest   $core_latest"

# GATED AND UNGATED REGISTERS
# A register is gated when a clock gate drives its clock through buffers alone. Each level's registers are split
# so, and the worst skew between the two kinds is the larger of the two cross spreads.
source flow/common/clock_gates.tcl
proc stats { entries } {
  set values [lmap entry $entries { lindex $entry 0 }]
  return [list [llength $values] [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [lindex $values end]]
}
set kinds [dict create]
foreach entry [lsort -real -index 0 $core_sinks] {
  set name [lindex $entry 1]
  if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects [get_pins $name]] ref_name]] } {
    continue
  }
  set place top
  regexp {^(u_lane\d)/} $name -> place
  set kind [expr { [clock_gate_of [get_pins $name]] eq "" ? "ungated" : "gated" }]
  dict lappend kinds "$place $kind" $entry
  dict lappend kinds "all $kind" $entry
}
puts ""
puts [format "%-28s %5s %7s %7s %7s %7s" "clk_core registers" Count Min Mean Max Skew]
foreach place [concat top $lanes all] {
  foreach kind {gated ungated} {
    if { ![dict exists $kinds "$place $kind"] } {
      puts [format "%-28s %5d" "$place $kind" 0]
      continue
    }
    lassign [stats [dict get $kinds "$place $kind"]] count low mean high
    puts [format "%-28s %5d %7.3f %7.3f %7.3f %7.3f" "$place $kind" $count $low $mean $high [expr { $high - $low }]]
  }
}
set gate_count [llength [clock_gate_cells]]
if { [dict exists $kinds "all gated"] && [dict exists $kinds "all ungated"] } {
  lassign [stats [dict get $kinds "all gated"]] - gated_low - gated_high
  lassign [stats [dict get $kinds "all ungated"]] - ungated_low - ungated_high
  puts [format "Worst skew between gated and ungated registers: %.3f (gated later %.3f, ungated later %.3f), %d clock gates" \
    [expr { max($gated_high - $ungated_low, $ungated_high - $gated_low) }] [expr { $gated_high - $ungated_low }] \
    [expr { $ungated_high - $gated_low }] $gate_count]
} else {
  puts "Worst skew between gated and ungated registers: none, $gate_count clock gates"
}

# LANE CLOCKS
# Only the capture and FIFO write registers count, not the read pointer synchronizers or the reset synchronizer
# behind them. The pads pass rise and fall with different delays, so each edge has its own skew.
# The 2.5 to 4.0 ns target binds the slow corner. At the fast corner the latency budget takes 0.45 to 0.55 times the
# slow range, and that range is held here.
set adc_limit_skew 0.5
lassign [dict get {slow {2.5 4.0} fast {1.1 2.2}} $corner] adc_limit_low adc_limit_high
puts ""
puts [format "%-8s %-9s %-5s %5s %7s %7s %7s %9s  %s" Lane Clock Edge Count Min Max Skew Limits Result]
set adc_worst_skew 0.0
set adc_low 1e9
set adc_high -1e9
set adc_extremes {}
foreach lane $lanes {
  set index [string index $lane end]
  set clock clk_adc$index
  set counts {}
  foreach edge {rise fall} {
    set pins {}
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if { ![string match $lane/* $name] } {
        fail "$clock reaches $name outside $lane"
      }
      if { [regexp "^$lane/u_capture\\.|^$lane/u_efifo\\.(mem|wr_gray|wr_bin|ovf_sticky)" $name] } {
        lappend pins $pin
      }
    }
    lassign [group "$clock $edge capture and FIFO write registers" [arrivals $pins $clock [edge_time $clock $edge]]] \
      count low high earliest latest
    lappend counts $count
    set skew [expr { $high - $low }]
    set adc_worst_skew [expr { max($adc_worst_skew, $skew) }]
    if { $low < $adc_low } {
      set adc_low $low
      dict set adc_extremes earliest $earliest
    }
    if { $high > $adc_high } {
      set adc_high $high
      dict set adc_extremes latest $latest
    }
    set result PASS
    if { $skew > $adc_limit_skew || $low < $adc_limit_low || $high > $adc_limit_high } {
      set result FAIL
      incr misses
    }
    puts [format "%-8s %-9s %-5s %5d %7.3f %7.3f %7.3f %9s  %s" $lane adc${index}_clk $edge $count $low $high \
      $skew "$adc_limit_low-$adc_limit_high" $result]
  }
  if { [info exists lane_counts] && $counts ne $lane_counts } {
    fail "$lane has {$counts} capture and FIFO write registers on rise and fall, u_lane0 has {$lane_counts}"
  }
  set lane_counts $counts
}
puts "  earliest [dict get $adc_extremes earliest]"
puts "  latest   [dict get $adc_extremes latest]"

# VERDICT
set verdict [expr { $misses ? "FAIL" : "PASS" }]
puts ""
puts [format "CLOCKS %s %s (%s, %s): clk_core skew %.3f insertion %.3f, lane clocks skew %.3f insertion %.3f to %.3f, %d over" \
  $corner $verdict $wiring $clocking $core_skew $core_high $adc_worst_skew $adc_low $adc_high $misses]
if { $misses } {
  exit 2
}
