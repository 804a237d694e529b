# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set failures {}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $srams {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(LANE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the committed SDC files is counted, and an empty answer is a failure.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::failures "COMMAND $args matches nothing in $::sdc_file"
    }
    return $found
  }]
}

# One mode a session, since a mode's constraints can't be unset.
set ::sdc_file constraints/lane_$::env(LANE_MODE).sdc
read_sdc $::sdc_file

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
if { $report ne "" } {
  lappend failures $report
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 4 } {
  lappend failures "[llength $macros] macros, not the four SRAMs"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
         && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin is on a net of its kind, the grid is one piece on each net, and every SRAM supply pin on
# Metal4 has a via from the Metal5 straps.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
    lappend failures "$net_name has no block pin"
    continue
  }
  if { [catch { check_power_grid -net $net_name -floorplanning }] } {
    lappend failures "$net_name grid is not connected"
  }
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal4" } {
        lappend vias $box
      }
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne $net } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if { [$layer getName] ne "Metal4" } {
          continue
        }
        set reached 0
        foreach via $vias {
          if { [$via xMin] < [$rect xMax] && [$via xMax] > [$rect xMin] && [$via yMin] < [$rect yMax] && [$via yMax] > [$rect yMin] } {
            set reached 1
            break
          }
        }
        if { !$reached } {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] pin at ([$rect xMin] [$rect yMin]) has no strap"
        }
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: clean"
