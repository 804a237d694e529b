set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]

# An exclusive region for the cells whose names match the patterns. Names
# are matched without the escapes that the database keeps before / and [.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  # whole sites and rows, or a cell at the edge fails the region check
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site * $site}]
  set x1 [expr {min([$core xMax], [$core xMin] + ($x1 - [$core xMin]) / $site * $site)}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row * $row}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin] + $row - 1) / $row * $row}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found == 0} {
      utl::error CHIP 5 "fence $name: no cell matches $pattern"
    }
  }
}

set lane_right 0
set sram_below 0
set sram_above [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "dpp_lane"} {
    set lane_right [expr {max($lane_right, [$box xMax] / double($dbu))}]
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    if {[$box yMax] / double($dbu) < $die_middle} {
      set sram_below [expr {max($sram_below, [$box yMax] / double($dbu))}]
    } else {
      set sram_above [expr {min($sram_above, [$box yMin] / double($dbu))}]
    }
  }
}

# READOUT
# Divider, clock buffer and multiplexer, command pin registers and readout
# output registers at the east edge of the mid-height gap, the nearest point
# to the east pads that the SRAMs leave free
fence readout [list [expr {$core_right - 40.0}] [expr {$sram_below + 20.0}] $core_right [expr {$sram_above - 20.0}]] {
  u_clk_rst/ro_div* u_clk_rst/ro_enable* u_clk_rst/u_ro_buf/* u_clk_rst/u_ro_clk_mux/*
  u_cmd_rx/pin_* u_ro_format/ro_d* u_ro_format/ro_valid*
}

# RELEASE
# The release and resync leave dsk_control from the die's mid-height, then
# pass a register beside each lane's input, so that all four lanes see the
# same depth and similar wires.
set release_left [expr {$lane_right + 8.0}]
set release_right [expr {$lane_right + 38.0}]
fence release_middle [list $release_left [expr {$die_middle - 7.56}] $release_right [expr {$die_middle + 7.56}]] {
  u_dsk_control/*mid_height*
}
foreach lane {0 1 2 3} {
  set pin [[[$block findInst u_lane$lane] findITerm dsk_rel] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  fence release_lane$lane [list $release_left [expr {$pin_y - 7.56}] $release_right [expr {$pin_y + 7.56}]] [list \
    "u_dsk_control/lane_rel\\\[$lane\\\]*" "u_dsk_control/lane_resync\\\[$lane\\\]*"]
}
