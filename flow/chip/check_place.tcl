read_db $::env(CHIP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# WEST PADS AND CHANNELS
# Every lane input meets its pad at the pad's height, and the lanes stand
# at most 40 um apart.
set lane_boxes {}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  lappend lane_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match adc_* [[$iterm getMTerm] getName]]} continue
    foreach other [[$iterm getNet] getITerms] {
      set pad [$other getInst]
      if {![[$pad getMaster] isPad]} continue
      set offset [expr {abs([centre_y [$pad getBBox]] - [centre_y [$iterm getBBox]])}]
      if {$offset > 1.0} {
        lappend failures "[$pad getName] stands [format %.2f $offset] um off u_lane$lane/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach below [lrange $lane_boxes 0 end-1] above [lrange $lane_boxes 1 end] {
  set channel [expr {([$above yMin] - [$below yMax]) / double($dbu)}]
  if {$channel > 40.0} {
    lappend failures "channel of [format %.2f $channel] um between lanes"
  }
}

# MID-HEIGHT RELEASE
set die_middle [centre_y [$block getDieArea]]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_dsk_control/mid_height_* $name]} continue
  if {abs([centre_y [$inst getBBox]] - $die_middle) > 10.0} {
    lappend failures "$name stands more than 10 um off the die's mid-height"
  }
}

# CHAIN 4
# From the scan_in[4] pad through buffers and the top's flops to the
# scan_out[4] pad, with every scan flop on it and no first synchronizer stage
# at its end
proc next_on_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D") || [$inst getName] eq "u_pad_scan_out_4"} {
      return $inst
    }
    if {[regexp {_(buf|inv)_} $master]} {
      set found [next_on_chain [[$inst findITerm [expr {[string match *_buf_* $master] ? "X" : "Y"}]] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
set chain {}
set net [[[$block findInst u_pad_scan_in_4] findITerm p2c] getNet]
while {$net ne "NULL"} {
  set inst [next_on_chain $net]
  if {$inst eq "" || [$inst getName] eq "u_pad_scan_out_4"} break
  lappend chain $inst
  set net [[$inst findITerm Q] getNet]
}
set stitched [llength [lsearch -all -not -regexp [lmap inst $chain { [$inst getMaster] getName }] dllrq]]
if {$inst eq "" || $net eq "NULL"} {
  lappend failures "chain 4 breaks after [llength $chain] cells"
} elseif {$stitched != $flops} {
  lappend failures "chain 4 holds $stitched of $flops scan flops"
} elseif {[string match */meta$* [string map {\\ ""} [[lindex $chain end] getName]]]} {
  lappend failures "chain 4 ends on a synchronizer's first stage"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: clean, chain 4 of [llength $chain] cells"
