proc fail { message } {
  puts "GRAY FAIL: $message"
  exit 1
}

if { [info exists ::env(MODE)] && $::env(MODE) ne "func" } {
  fail "Gray buses are measured in func, not $::env(MODE)"
}
set ::env(MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

# Early or late arrival at a pin over the given transitions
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

# Clock pin arrival midway between early and late, or the ideal edge
proc clock_arrival { pin } {
  if { !$::clock_tree_built } {
    return 0.0
  }
  return [expr { ([arrival $pin min rise] + [arrival $pin max rise]) / 2.0 }]
}

# BUS BITS
# Each first stage is found by its name and its launching register by tracing the D pin back, so a renamed or
# merged pointer register shows up as a wrong or missing launch instead of a silent match.
# Delay is counted from the launching register's clock pin, as the 5.0 ns bound counts it. Spread is what the
# first stages see: each bit's delay plus its launching clock arrival less its own stage's, latest late against
# earliest early, so the skew of both clock trees counts too. Clock arrivals are taken midway between early and
# late, since the derates on the clock paths that the bits share would otherwise count as spread.
set limit_delay 5.0
set limit_spread 1.0
set rows {}
set buses {}
foreach lane $lanes {
  foreach {bus sync} {wr_gray g_wr_sync rd_gray g_rd_sync} {
    set stage_pattern [format {^%s/u_efifo[./]%s\\?\[(\d+)\\?\][./]u_sync[./]meta} $lane $sync]
    set launch_pattern [format {^%s/u_efifo[./]%s\\?\[(\d+)\\?\]} $lane $bus]

    # First stages
    set stages [dict create]
    foreach cell [get_cells -quiet $lane/*${sync}*] {
      set name [get_full_name $cell]
      if { [regexp $stage_pattern $name -> bit] } {
        if { [dict exists $stages $bit] } {
          fail "two first stages for bit $bit of $lane $bus: [dict get $stages $bit] and $name"
        }
        dict set stages $bit $name
      }
    }
    if { [lsort -integer [dict keys $stages]] ne {0 1 2 3} } {
      fail "$lane $bus has first stages for bits {[lsort -integer [dict keys $stages]]}, not exactly 0 to 3"
    }

    # Launching registers and arrivals
    set launches {}
    set delays {}
    set seen_early {}
    set seen_late {}
    foreach bit {0 1 2 3} {
      set stage [dict get $stages $bit]
      set data_pin [get_pins -quiet "$stage/D"]
      set stage_clock [get_pins -quiet -filter "is_clock" "$stage/*"]
      if { [llength $data_pin] != 1 || [llength $stage_clock] != 1 } {
        fail "first stage $stage has no single D and clock pin"
      }
      set starts [get_fanin -to $data_pin -startpoints_only -flat]
      if { [llength $starts] != 1 } {
        fail "$stage/D is fed from [llength $starts] startpoints, not one $bus register"
      }
      set launch_clock [lindex $starts 0]
      set launch [get_full_name [get_cells -of_objects $launch_clock]]
      if { ![regexp $launch_pattern $launch -> launch_bit] } {
        fail "$stage/D is launched by $launch, not by a $bus bit"
      }
      if { $launch_bit != $bit } {
        fail "$stage (bit $bit) is launched by $launch (bit $launch_bit)"
      }
      if { $launch in $launches } {
        fail "$launch launches two bits of $lane $bus"
      }
      lappend launches $launch

      set launch_early 0.0
      set launch_late 0.0
      if { $::clock_tree_built } {
        set launch_early [arrival $launch_clock min rise]
        set launch_late [arrival $launch_clock max rise]
      }
      set early [expr { [arrival $data_pin min {rise fall}] - $launch_early }]
      set late [expr { [arrival $data_pin max {rise fall}] - $launch_late }]
      set offset [expr { [clock_arrival $launch_clock] - [clock_arrival $stage_clock] }]
      lappend delays $late
      lappend seen_early [expr { $offset + $early }]
      lappend seen_late [expr { $offset + $late }]
      lappend rows [list $lane $bus $bit [string range $launch [string length $lane/] end] \
        [string range $stage [string length $lane/] end] $early $late $offset]
    }

    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr { [tcl::mathfunc::max {*}$seen_late] - [tcl::mathfunc::min {*}$seen_early] }]
    lappend buses [list $lane $bus $delay $spread]
  }
}

# REPORT
puts ""
puts "Gray pointer buses at the $corner corner in every lane placement (ns)"
puts "Delay from the launching register's clock pin to the first stage's D pin, and the launching clock's arrival"
puts "less the first stage's"
puts ""
puts [format "%-8s %-8s %3s  %-34s %-44s %6s %6s %6s" Lane Bus Bit Launch "First stage" Early Late Clocks]
foreach row $rows {
  puts [format "%-8s %-8s %3d  %-34s %-44s %6.3f %6.3f %6.3f" {*}$row]
}

puts ""
puts [format "%-10s %-8s %9s %6s %7s %6s  %s" Placement Bus "Max delay" Limit Spread Limit Result]
set misses 0
set worst_delay {-1e9 {}}
set worst_spread {-1e9 {}}
foreach entry $buses {
  lassign $entry lane bus delay spread
  set result PASS
  if { $delay > $limit_delay || $spread > $limit_spread } {
    set result FAIL
    incr misses
  }
  if { $delay > [lindex $worst_delay 0] } {
    set worst_delay [list $delay "$lane $bus"]
  }
  if { $spread > [lindex $worst_spread 0] } {
    set worst_spread [list $spread "$lane $bus"]
  }
  puts [format "%-10s %-8s %9.3f %6.1f %7.3f %6.1f  %s" $lane $bus $delay $limit_delay $spread $limit_spread $result]
}

# VERDICT
set verdict [expr { $misses ? "FAIL" : "PASS" }]
puts ""
puts [format "GRAY %s %s (%s, %s): %d buses, worst delay %.3f ns in %s (limit %.1f), worst spread %.3f ns in %s (limit %.1f), %d over" \
  $corner $verdict $wiring $clocking [llength $buses] {*}$worst_delay $limit_delay {*}$worst_spread $limit_spread $misses]
if { $misses } {
  exit 2
}
