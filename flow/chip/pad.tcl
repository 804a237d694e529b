# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
# Pads stand 140 um in from the die edge (bond pad and seal ring) and are
# 180 um deep, so the rows end 320 um from each corner of the die.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set row_start 320
set column_end [expr {[$die yMax] / $dbu - $row_start}]
set row_end [expr {[$die xMax] / $dbu - $row_start}]

proc pad_inst {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    utl::error CHIP 4 "pad $name not found in the netlist"
  }
  return [sta::sta_to_db_inst $cell]
}

# Supply pads of one edge by query, paired as {iovdd iovss} and {vdd vss}
proc supply_pairs {edge} {
  set pairs {}
  foreach {power ground} {iovdd iovss vdd vss} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^u_pad_${power}_${edge}(\\d+)\$" [$inst getName] -> index]} {
        lappend pairs [list u_pad_${power}_${edge}$index u_pad_${ground}_${edge}$index]
      }
    }
  }
  return $pairs
}

# Spread the supply pairs evenly over the SUPPLY marks of an edge order
proc fill_supplies {order pairs} {
  set marks [llength [lsearch -all $order SUPPLY]]
  set count [llength $pairs]
  set result {}
  set mark 0
  foreach name $order {
    if {$name ne "SUPPLY"} {
      lappend result $name
      continue
    }
    set first [expr {$mark * $count / $marks}]
    set last [expr {($mark + 1) * $count / $marks - 1}]
    foreach pair [lrange $pairs $first $last] { lappend result {*}$pair }
    incr mark
  }
  return $result
}

# Pads of one edge in order, centred on a point of the row and kept on it.
# A supply pad gets a 1 um filler on each side: the kit's supply pads break
# its rules where they abut another pad.
proc place_edge {row names centre row_start row_end} {
  set length 0
  set previous ""
  foreach name $names {
    set supply [regexp {^u_pad_(io)?v(dd|ss)_} $name]
    if {$previous ne "" && ($supply || $previous)} { incr length }
    incr length 80
    set previous $supply
  }
  set start [expr {int(round($centre - $length / 2.0))}]
  set start [expr {max($row_start, min($start, $row_end - $length))}]

  set location $start
  set previous ""
  foreach name $names {
    set supply [regexp {^u_pad_(io)?v(dd|ss)_} $name]
    if {$previous ne "" && ($supply || $previous)} { incr location }
    place_pad -row $row -location $location [[pad_inst $name] getName]
    incr location 80
    set previous $supply
  }
}

# WEST
# Each lane's eight signal pads stand at the heights of the pins they feed,
# with the lane's pad supply pair at the two ends of its group, so all four
# lanes see the same pads. The lanes stand centred on the core with 30 um
# channels, and macro_place.tcl puts them where their pins meet these pads.
# The core supply pairs close the column at both ends.
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster dpp_lane]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel 30.0
set stack [expr {4 * $lane_height + 3 * $channel}]
set stack_bottom [expr {round(([$core yMin] + [$core yMax]) / 2.0 / $dbu - $stack / 2.0)}]

foreach lane {0 1 2 3} {
  set lane_bottom [expr {$stack_bottom + $lane * ($lane_height + $channel)}]
  set lowest ""
  set highest ""
  foreach inst [$block getInsts] {
    if {![regexp "^u_pad_adc${lane}_" [$inst getName]]} continue
    set pin ""
    foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
      if {[[$iterm getInst] getName] eq "u_lane$lane"} {
        set pin [[$iterm getMTerm] getBBox]
      }
    }
    if {$pin eq ""} {
      utl::error CHIP 6 "[$inst getName] does not reach u_lane$lane"
    }
    set location [expr {int(round($lane_bottom + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - 40.0))}]
    place_pad -row IO_WEST -location $location [$inst getName]
    if {$lowest eq "" || $location < $lowest} { set lowest $location }
    if {$highest eq "" || $location > $highest} { set highest $location }
  }
  place_pad -row IO_WEST -location [expr {$lowest - 81}] u_pad_iovdd_w$lane
  place_pad -row IO_WEST -location [expr {$highest + 81}] u_pad_iovss_w$lane
  if {$lane == 0} {
    place_pad -row IO_WEST -location [expr {$lowest - 162}] u_pad_vss_w0
    place_pad -row IO_WEST -location [expr {$lowest - 243}] u_pad_vdd_w0
  }
  if {$lane == 3} {
    place_pad -row IO_WEST -location [expr {$highest + 162}] u_pad_vdd_w1
    place_pad -row IO_WEST -location [expr {$highest + 243}] u_pad_vss_w1
  }
  if {$lowest - 243 < $row_start || $highest + 323 > $column_end} {
    utl::error CHIP 7 "the west pad column does not fit between the corners"
  }
}

# EAST
# Readout and command pads centred on the gap between the histogram SRAMs,
# with the forwarded clock among the data.
set east {SUPPLY u_pad_cmd_d_3 u_pad_cmd_d_2 u_pad_cmd_d_1 u_pad_cmd_d_0 u_pad_cmd_stb SUPPLY
          u_pad_ro_d_0 u_pad_ro_d_1 u_pad_ro_d_2 u_pad_ro_d_3 SUPPLY
          u_pad_ro_d_4 u_pad_ro_d_5 u_pad_ro_d_6 u_pad_ro_d_7 u_pad_ro_clk u_pad_ro_valid SUPPLY
          u_pad_ro_d_8 u_pad_ro_d_9 u_pad_ro_d_10 u_pad_ro_d_11 SUPPLY
          u_pad_ro_d_12 u_pad_ro_d_13 u_pad_ro_d_14 u_pad_ro_d_15 SUPPLY}
place_edge IO_EAST [fill_supplies $east [supply_pairs e]] [expr {[$die yMax] / 2.0 / $dbu}] $row_start $column_end

# NORTH AND SOUTH
# Centred over the top column, where clk_core starts its trunk
set top_centre [expr {[[$block getCoreArea] xMax] / double($dbu) - 170.0}]
set north {u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_in_4
           u_pad_scan_en u_pad_scan_mode u_pad_rst_n SUPPLY u_pad_clk_core SUPPLY}
place_edge IO_NORTH [fill_supplies $north [supply_pairs n]] $top_centre $row_start $row_end
set south {SUPPLY u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_scan_out_4 SUPPLY}
place_edge IO_SOUTH [fill_supplies $south [supply_pairs s]] $top_centre $row_start $row_end

# CORNERS AND FILL
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
