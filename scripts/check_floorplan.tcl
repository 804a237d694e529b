source flow/common/scan.tcl

set failures {}
proc fail { message } {
  lappend ::failures $message
}

# FLOW SETTINGS
set settings [dict create]
set config [open flow/lane/config.mk]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 LANE_HEIGHT 840.0 LANE_UTILIZATION 0.52} {
  if { ![dict exists $settings $name] || [dict get $settings $name] ne $expected } {
    fail "setting $name is not $expected"
  }
}
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
if { $halo_x < 10 || $halo_y < 10 } {
  fail "SRAM keep-out below 10 um"
}

# DESIGN
read_db $::env(LANE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
if { abs([$die dy] - [dict get $settings LANE_HEIGHT] * $dbu) > 1 } {
  fail "die height is not the pad column's [dict get $settings LANE_HEIGHT] um"
}

# UTILIZATION
# Cells, ties aside, and macros over the core. The floorplan starts at 52%, and placement repair may add up to
# eight points before routing becomes the risk.
set area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [string match *tie* [$master getName]] || [string match *fill* [$master getName]] } {
    continue
  } else {
    incr cells
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
puts [format "Cells %d, utilization %.1f%%" $cells $utilization]
if { $utilization < 51.0 || $utilization > 60.0 } {
  fail [format "utilization %.1f%% outside 51%% to 60%%" $utilization]
}

# MACROS
# Window SRAMs on the south edge with their pins to the north, template SRAMs on the north edge with their pins
# to the south. The side that the pins face is measured from the placed pin shapes.
set expected_sides {u_window.u_buf0.u_macro south u_window.u_buf1.u_macro south
                    u_fitter.u_tmpl_a.u_macro north u_fitter.u_tmpl_b.u_macro north}
if { [llength $macros] != 4 } {
  fail "[llength $macros] macros, not four"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![dict exists $expected_sides $name] } {
    fail "unexpected macro $name"
    continue
  }
  set side [dict get $expected_sides $name]
  if { $side eq "south" && [$box yMin] != [$core yMin] } {
    fail "$name does not stand on the core's south edge"
  }
  if { $side eq "north" && [$box yMax] != [$core yMax] } {
    fail "$name does not stand on the core's north edge"
  }
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      set pin_y [expr { $pin_y + ([$rect yMin] + [$rect yMax]) / 2.0 }]
      incr pins
    }
  }
  set facing [expr { $pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south" }]
  set wanted [expr { $side eq "south" ? "north" : "south" }]
  puts "$name: [$inst getOrient], pins facing $facing"
  if { $facing ne $wanted } {
    fail "$name has its pins facing $facing, not $wanted"
  }
}

# KEEP-OUTS
# No row and no standard cell within the halo of an SRAM.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x * $dbu }]
  set y0 [expr { [$box yMin] - $halo_y * $dbu }]
  set x1 [expr { [$box xMax] + $halo_x * $dbu }]
  set y1 [expr { [$box yMax] + $halo_y * $dbu }]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0 } {
      fail "row [$row getName] runs into the keep-out of [$inst getName]"
      break
    }
  }
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] || ![$other isPlaced] } {
      continue
    }
    set obox [$other getBBox]
    if { [$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0 } {
      fail "[$other getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# PINS AND LAYERS
# ADC pins on the west edge, every other signal pin on the east edge, all on Metal5 or below. Supply pins are
# the TopMetal1 stripes.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if { $kind in {POWER GROUND} } {
        if { $layer ne "TopMetal1" } {
          fail "supply pin $name on $layer"
        }
        continue
      }
      if { $layer ni $signal_layers } {
        fail "pin $name on $layer"
      }
      set edge [expr { [$shape xMin] == [$die xMin] ? "west" : ([$shape xMax] == [$die xMax] ? "east" : "inside") }]
      set wanted [expr { [string match adc_* $name] ? "west" : "east" }]
      if { $edge ne $wanted } {
        fail "pin $name on the $edge side, not $wanted"
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal5 TopMetal1} } {
        fail "[$net getName] has a strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# SCAN CHAIN
# One chain from scan_in to scan_out through every flop. No falling-edge flop follows a rising-edge one on its
# root, a lockup latch stands at every change of clock root, each synchronizer's first stage feeds its own
# second stage, and the chain does not end on a first stage.
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_df} $master] } {
    fail "[$inst getName] is not a scan flop"
  }
  if { [$inst findITerm SCD] ne "NULL" } {
    incr flops
  }
}

# The next element of the chain behind a net, through the buffers that repair may have put in between.
proc chain_load { net } {
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) } {
        return $inst
      }
      if { $pin eq "A" && [regexp {_(buf|dlygate)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

set net [[$block findBTerm scan_in] getNet]
set length 0
set last ""
set previous_root ""
set previous_edge ""
set previous_meta ""
set visited [dict create]
while { 1 } {
  set next [chain_load $net]
  if { $next eq "" } {
    break
  }
  set name [$next getName]
  if { [dict exists $visited $name] } {
    fail "scan chain loops at $name"
    break
  }
  dict set visited $name 1
  if { [string match scan_lockup_* $name] } {
    set previous_root lockup
    set net [[$next findITerm Q] getNet]
    continue
  }
  lassign [scan_clock_root [$next findITerm CLK]] root inversions
  set edge [expr { $inversions % 2 ? "fall" : "rise" }]
  if { $previous_root ne "" && $previous_root ne "lockup" && $root ne $previous_root } {
    fail "no lockup latch between $last and $name"
  }
  if { $previous_root eq $root && $previous_edge eq "rise" && $edge eq "fall" } {
    fail "falling-edge $name follows rising-edge $last"
  }
  if { $previous_meta ne "" } {
    set d_net [[$next findITerm D] getNet]
    if { $d_net ne [[[$block findInst $previous_meta] findITerm Q] getNet] } {
      fail "first stage $previous_meta is followed by $name, not its second stage"
    }
  }
  set previous_meta [expr { [string match {*.meta$*} $name] ? $name : "" }]
  set previous_root $root
  set previous_edge $edge
  set last $name
  incr length
  set net [[$next findITerm Q] getNet]
}
puts "Scan chain: $length of $flops flops, ends on $last"
set out_net [[$block findBTerm scan_out] getNet]
set reached [expr { $out_net eq $net }]
set driver [scan_driver $out_net]
while { !$reached && $driver ne "NULL" && [regexp {_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
  set out_net [[[$driver getInst] findITerm A] getNet]
  set reached [expr { $out_net eq $net }]
  set driver [scan_driver $out_net]
}
if { !$reached } {
  fail "scan chain does not reach scan_out"
}
if { $length != $flops } {
  fail "scan chain holds $length of $flops flops"
}
if { [string match {*.meta$*} $last] } {
  fail "scan chain ends on the synchronizer stage $last"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
