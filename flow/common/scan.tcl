# SCAN REPLACEMENT AND STITCHING

# Every flop becomes its scan twin, with its enable on the scan enable port's net. Run before the power grid,
# since scan_replace crashes on IHP once the grid is built. The clock gates also have an SCE pin, their test
# enable, which keeps the net that the RTL gives it.
proc scan_insert_flops { enable_port } {
  scan_replace
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if { $enable eq "NULL" || [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    $enable connect $enable_net
    incr count
  }
  utl::info FLW 901 "Scan flops: $count, enabled from $enable_port."
}

proc scan_port_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Root of a clock pin's net and the number of inversions on the way, through buffers, inverters and clock gates.
proc scan_clock_root { iterm } {
  set inversions 0
  set net [$iterm getNet]
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {_(inv|buf|slgcp|lgcp)_} $master -> kind] } {
      if { $kind eq "inv" } {
        incr inversions
      }
      set input [expr { $kind in {slgcp lgcp} ? "CLK" : "A" }]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
}

# Serpentine order through strips of the given height, starting at the west end of the lowest strip.
proc scan_serpentine { entries strip } {
  set keyed {}
  foreach entry $entries {
    lassign $entry name x y
    set band [expr { int($y / $strip) }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $key $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# One chain from scan_in to scan_out. Flops whose clock reaches them inverted come first, so that no
# falling-edge flop takes the bit that a rising-edge flop has just shifted. A lockup latch is placed at every
# change of clock root. Each synchronizer's first stage is followed by its own second stage, so the chain
# never ends on one.
proc scan_stitch { scan_in scan_out first_stage_pattern strip } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set groups [dict create]
  set second_stage [dict create]
  foreach inst [$block getInsts] {
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    lassign [scan_clock_root [$inst findITerm CLK]] root inversions
    set edge [expr { $inversions % 2 ? "fall" : "rise" }]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if { [string match $first_stage_pattern $name] } {
      foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if { [[$load getMTerm] getName] eq "D" } {
          dict set second_stage [[$load getInst] getName] $name
        }
      }
    }
    dict lappend groups [list $edge $root] [list $name [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }

  # Roots with falling-edge flops are visited last for the falling edge and first for the rising edge, so that
  # the last of them keeps its clock root from one group to the next.
  set roots {}
  foreach key [lsort [dict keys $groups]] {
    if { [lindex $key 0] eq "fall" } {
      lappend roots [lindex $key 1]
    }
  }
  foreach key [lsort [dict keys $groups]] {
    if { [lindex $key 1] ni $roots } {
      set roots [linsert $roots 0 [lindex $key 1]]
    }
  }

  set chain {}
  foreach key [concat [lmap root $roots { list fall $root }] [lmap root [lreverse $roots] { list rise $root }]] {
    if { ![dict exists $groups $key] } {
      continue
    }
    set members {}
    foreach entry [dict get $groups $key] {
      if { ![dict exists $second_stage [lindex $entry 0]] } {
        lappend members $entry
      }
    }
    set ordered {}
    foreach entry [scan_serpentine $members $strip] {
      set name [lindex $entry 0]
      lappend ordered $name
      dict for {second first} $second_stage {
        if { $first eq $name } {
          lappend ordered $second
        }
      }
    }
    lappend chain [list $key $ordered]
  }

  set previous_net [scan_port_net $scan_in]
  set previous_clock ""
  set previous_root ""
  set lockups 0
  set length 0
  foreach group $chain {
    lassign $group key names
    set root [lindex $key 1]
    if { $previous_root ne "" && $root ne $previous_root } {
      set previous_net [scan_lockup $previous_net $previous_clock $previous_inst $lockups]
      incr lockups
    }
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SCD] connect $previous_net
      set q [$inst findITerm Q]
      set previous_net [$q getNet]
      if { $previous_net eq "NULL" } {
        set previous_net [odb::dbNet_create $block "scan_q_$length"]
        $q connect $previous_net
      }
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_inst $inst
      incr length
    }
    set previous_root $root
  }

  set bterm [$block findBTerm $scan_out]
  set old_net [$bterm getNet]
  $bterm disconnect
  if { $old_net ne "NULL" } {
    scan_remove_tie $old_net
  }
  $bterm connect $previous_net

  global_connect
  utl::info FLW 902 "Scan chain $scan_in to $scan_out: $length flops, $lockups lockup latches."
}

# A net left with only a tie cell behind it goes, with the cell.
proc scan_remove_tie { net } {
  set driver [scan_driver $net]
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [string match *tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Latch open while the launching flop's clock pin is low, so that a bit stays for half a period longer when the
# next flop is clocked from another root.
proc scan_lockup { data_net clock_net launcher index } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$index"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$index"]
  set high [odb::dbNet_create $block "scan_lockup_high_$index"]
  set out [odb::dbNet_create $block "scan_lockup_q_$index"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $high
  [$tie findITerm L_HI] connect $high
  [$latch findITerm Q] connect $out
  lassign [$launcher getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $out
}
