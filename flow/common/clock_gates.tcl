# CLOCK GATES AND THEIR SINKS
# A clock pin is gated when the tree above it, followed back through buffers, inverters and delay cells, reaches the
# output of a clock gate. The answers are cached by driving cell, since every sink of a leaf net shares them.
set ::clock_gate_master_pattern sg13g2_slgcp_*
set ::clock_gate_cache [dict create]

proc clock_driver { pin } {
  set iterator [$pin connected_pin_iterator]
  set driver ""
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_leaf] && [get_property $other direction] eq "output" } {
      set driver $other
      break
    }
  }
  $iterator finish
  return $driver
}

# Name of the gate above a clock pin, or an empty string for an ungated pin
proc clock_gate_of { pin } {
  set driver [clock_driver $pin]
  if { $driver eq "" } {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if { [dict exists $::clock_gate_cache $name] } {
    return [dict get $::clock_gate_cache $name]
  }
  set master [get_property $cell ref_name]
  set gate ""
  if { [string match $::clock_gate_master_pattern $master] } {
    set gate $name
  } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] == 1 } {
      set gate [clock_gate_of [lindex $inputs 0]]
    }
  }
  dict set ::clock_gate_cache $name $gate
  return $gate
}

# Clock gate cells of the design, by full name
proc clock_gate_cells {} {
  return [lsort [lmap cell [get_cells -hierarchical -quiet -filter "ref_name =~ $::clock_gate_master_pattern" *] {
    get_full_name $cell
  }]]
}

# Register clock pins that take no clock in the mode loaded. A gate whose test enable is held at 1 passes no
# rising edge in some timers, which would leave its registers untimed and unrepaired.
proc unclocked_registers {} {
  set names {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin clocks] eq "" } {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}
