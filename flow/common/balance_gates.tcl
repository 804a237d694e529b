# BALANCE OF GATED AND UNGATED SINKS
# The tree builder balances a gate's subtree against the rest only by whole-tree latency, or not at all where it
# is given its nets, and it taps a few flops straight off inner tree nets. Both leave groups of flops well ahead of
# or behind the rest. Here every clk_core flop outside the macros is grouped by the gate above it and by the net
# at its clock pin, and measured against the median ungated flop before any change (late arrival, slow corner,
# placement parasitics):
# - A gate whose subtree is off by more than the tolerance tries the tree nets nearby whose arrival suits it best,
#   once, and keeps the one that brings its subtree closest to the median. Where the subtree is still early by half
#   a buffer or more, a cell goes in front of the gate's clock pin.
# - A group of flops on one net that is early by half a buffer or more gets a buffer in front of it.
# Nothing is sped up otherwise, so the latest flops and the insertion stay where the tree builder left them. The
# caller names the tree buffers that may serve as taps (balance_tap_pattern) and how far from a gate they may stand
# (balance_reach, um).
source [file join [file dirname [info script]] clock_gates.tcl]

set balance_tolerance 0.04
set balance_step 0.12       ;# a buf_2 in front of up to 8 clock pins, slow corner, ns
set balance_rounds 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late arrival of the rising edge at each clk_core flop, grouped by the gate above it ({} when ungated) and by
# the net at its clock pin
proc balance_groups {} {
  set groups [dict create]
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set gate [clock_gate_of $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $gate $net] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# A cell in front of some clock pins of one net, placed at a point given in microns. insert_buffer stopped here
# with EST-0104 on nets that an earlier insertion had not touched, so the cell is connected by odb.
proc delay_pins { pins cell name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
  set input [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Delay cell for a missing delay at the slow corner. One round never adds more than is missing, and the next
# round measures again.
proc delay_cell { missing } {
  if { $missing > 0.6 } {
    return sg13g2_dlygate4sd3_1
  } elseif { $missing > 0.3 } {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

# Centroid of some pins' instances, in microns
proc pin_centroid { pins } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  return [list [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]]
}

# Tree nets of clk_core within reach of a point that have room for one more load within the fanout limit of 8,
# as {net arrival} at their driver, nearest to a wanted arrival first
proc tap_candidates { pattern wanted x y reach count } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![regexp $pattern [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { [llength [$output getITerms]] > 8 } {
      continue
    }
    lassign [$inst getLocation] tap_x tap_y
    if { hypot($tap_x / double($dbu) - $x, $tap_y / double($dbu) - $y) > $reach } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lappend candidates [list $output $arrival [expr { abs($arrival - $wanted) }]]
  }
  return [lrange [lsort -real -index 2 $candidates] 0 [expr { $count - 1 }]]
}

# Mean late arrival at some clock pins less the reference
proc pins_offset { pins reference } {
  return [expr { [mean [lmap pin $pins { get_property $pin arrival_max_rise }]] - $reference }]
}

# Moves a clock input pin to the nearby tree net that brings the mean late arrival at some clock pins closest to a
# goal. A few nets whose arrival suits best are tried, each measured with its new wire, since the tap's arrival
# alone misjudged longer moves, and the best one or the pin's own net is kept. Returns the offset from the goal.
proc retap { pin pins goal pattern reach tolerance } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set offset [pins_offset $pins $goal]
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set wanted [expr { [get_property $pin arrival_max_rise] - $offset }]
  set best_net [$iterm getNet]
  set best_offset $offset
  foreach candidate [tap_candidates $pattern $wanted $x $y $reach 5] {
    $iterm disconnect
    $iterm connect [lindex $candidate 0]
    estimate_parasitics -placement
    set trial [pins_offset $pins $goal]
    if { abs($trial) < abs($best_offset) - $tolerance / 4 } {
      set best_net [lindex $candidate 0]
      set best_offset $trial
    }
  }
  $iterm disconnect
  $iterm connect $best_net
  estimate_parasitics -placement
  return $best_offset
}

# The reference is the median ungated flop before any change, the level to which the tree builder balanced its
# register tree and, at the chip, the trunk its taps. It is fixed, so that delayed groups do not move it.
set groups [balance_groups]
set arrivals {}
set ungated_arrivals {}
dict for {key members} $groups {
  set times [lmap member $members { lindex $member 1 }]
  lappend arrivals {*}$times
  if { [lindex $key 0] eq "" } {
    lappend ungated_arrivals {*}$times
  }
}
set reference [median [expr { $ungated_arrivals ne {} ? $ungated_arrivals : $arrivals }]]
utl::info FLW 920 [format "Balance: %d flops in %d groups, %d ungated with a median late arrival of %.3f ns, spread %.3f ns" \
  [llength $arrivals] [dict size $groups] [llength $ungated_arrivals] $reference \
  [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]

# Each trial move is measured with its new wire, since the tap's arrival alone misjudged longer moves. A miss of
# less than half a buffer gets no cell, since the cell would only turn it into a lateness as large.
set touched_gates [dict create]
set delayed_gates 0
set moved_gates 0
set delayed_groups 0
for { set round 0 } { $round < $balance_rounds } { incr round } {
  set groups [balance_groups]
  set changed 0

  # Gated subtrees as a whole
  set gate_pins [dict create]
  dict for {key members} $groups {
    set gate [lindex $key 0]
    if { $gate ne "" } {
      dict lappend gate_pins $gate {*}[lmap member $members { lindex $member 0 }]
    }
  }
  set gates_off [dict create]
  dict for {gate pins} $gate_pins {
    set offset [pins_offset $pins $reference]
    if { abs($offset) <= $balance_tolerance } {
      continue
    }
    dict set gates_off $gate 1
    set db_gate [sta::sta_to_db_inst [get_cells $gate]]
    lassign [$db_gate getLocation] x y
    set x [expr { double($x) / $dbu }]
    set y [expr { double($y) / $dbu }]
    set clock_pin [get_pins $gate/CLK]
    if { ![dict exists $touched_gates $gate] } {
      dict set touched_gates $gate tried
      set moved [retap $clock_pin $pins $reference $balance_tap_pattern $balance_reach $balance_tolerance]
      if { $moved != $offset } {
        dict set touched_gates $gate moved
        incr moved_gates
        incr changed
        set offset $moved
      }
    }
    if { $offset < -$balance_step / 2 } {
      delay_pins $clock_pin [delay_cell [expr { -$offset }]] balance_gate_$delayed_gates [expr { $x - 3.0 }] $y
      dict set touched_gates $gate delayed
      incr delayed_gates
      incr changed
    }
  }

  # Leaf groups, ungated or below a gate that is in place, and inner nets that clock a few flops early
  dict for {key members} $groups {
    lassign $key gate net
    if { [dict exists $gates_off $gate] } {
      continue
    }
    set pins [lmap member $members { lindex $member 0 }]
    set offset [expr { [mean [lmap member $members { lindex $member 1 }]] - $reference }]
    if { $offset >= -$balance_step / 2 } {
      continue
    }
    lassign [pin_centroid $pins] x y
    delay_pins $pins [delay_cell [expr { -$offset }]] balance_leaf_$delayed_groups $x $y
    incr delayed_groups
    incr changed
  }

  estimate_parasitics -placement
  if { $changed == 0 } {
    break
  }
}

# MACRO CLOCK PINS
# Where the caller gives a lead (balance_macro_lead, ns), a macro clock pin that arrives later than that lead ahead
# of the reference tries the nearby tree nets too. The tree builder hangs the gates on the macro tree and delays that
# tree for their subtrees, which takes the SRAM clocks with it and cuts the time of their read paths.
set moved_macros 0
if { [info exists balance_macro_lead] } {
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set goal [expr { $reference - $balance_macro_lead }]
    set offset [pins_offset [list $pin] $goal]
    if { $offset > $balance_tolerance } {
      set moved [retap $pin [list $pin] $goal $balance_tap_pattern $balance_reach $balance_tolerance]
      if { $moved != $offset } {
        incr moved_macros
      }
    }
  }
}

# Tree buffers that a moved pin left without a load
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![regexp $balance_tap_pattern [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}

global_connect
estimate_parasitics -placement

set gated {}
set ungated {}
dict for {key members} [balance_groups] {
  set times [lmap member $members { lindex $member 1 }]
  if { [lindex $key 0] eq "" } {
    lappend ungated {*}$times
  } else {
    lappend gated {*}$times
  }
}
utl::info FLW 921 [format "Balance: %d gates and %d macro clock pins moved to another tap, %d gates and %d flop groups delayed, %d tree buffers without a load removed" \
  $moved_gates $moved_macros $delayed_gates $delayed_groups $removed]
foreach kind {gated ungated} {
  set times [set $kind]
  if { $times ne {} } {
    utl::info FLW 922 [format "Balance: %s flops %d, late arrival %.3f to %.3f ns, mean %.3f" $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
}

