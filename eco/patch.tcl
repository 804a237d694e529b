# FUNCTIONAL PATCH ON THE ROUTED DATABASE
# Runs in the flow's environment (make run RUN_SCRIPT=...), with these settings:
#   ECO_INPUT    signed-off database
#   ECO_NETLIST  resynthesized netlist of the patched RTL
#   ECO_OUTPUT   database to write
#   ECO_PREFIX   prefix of the new cells' and nets' names
# Every cell of the input keeps its place. New cells stand beside the register that their cone feeds and are
# legalized with all others locked; only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set max_fanout 8
set work [file rootname $::env(ECO_OUTPUT)]

# REGISTERS AND NETS OF THE DATABASE
# Registers go by their RTL name, without the database's escapes and the flop kind that synthesis appends.
proc eco_key { name } {
  return [string map [list \\ {}] [regsub {\$_.*$} $name {}]]
}

set registers [dict create]
set channel [open $work.registers w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_s?dfrbpq?_\d+$} $master] } {
    set output [[$inst findITerm Q] getNet]
    puts $channel "[$inst getName] $master [expr { $output eq "NULL" ? "-" : [$output getName] }]"
    dict set registers [eco_key [$inst getName]] $inst
  }
}
close $channel
set channel [open $work.nets w]
foreach net [$block getNets] {
  puts $channel [$net getName]
}
close $channel

# EDITS FROM THE NETLIST
set libraries {}
foreach library $::env(LIB_FILES) {
  lappend libraries --lib $library
}
exec python3 $::env(ECO_DIR)/cone_patch.py --netlist $::env(ECO_NETLIST) --top $::env(DESIGN_NAME) {*}$libraries \
  --db-registers $work.registers --db-nets $work.nets --output $work.edits.tcl >@ stdout 2>@ stderr
source $work.edits.tcl

remove_fillers
source $::env(FASTROUTE_TCL)
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
global_route -start_incremental

# SOURCES OF CONE INPUTS
# A register, pad or port input reaches the cone through the database's own buffers where they pass near it. An input
# that the register's old cone took through a chain of buffers or delay cells (a hold repair of an input path, say)
# keeps that chain.
proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer { inst } {
  return [regexp {^sg13g2_(buf_\d+|dlygate\w+|dly\w+)$} [[$inst getMaster] getName]]
}

proc eco_root { net } {
  while { [set driver [eco_driver $net]] ne "NULL" && [eco_is_buffer [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc eco_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# A net that already has the kit's fanout limit of loads takes no more.
proc eco_nearest_tap { net location } {
  set best $net
  set best_distance inf
  set queue [list $net]
  while { $queue ne {} } {
    set queue [lassign $queue candidate]
    set full [expr { [eco_loads $candidate] >= $::max_fanout }]
    foreach iterm [$candidate getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $full } {
        set inst [$iterm getInst]
        if { [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] } {
          lappend queue [[$inst findITerm X] getNet]
        }
        continue
      }
      set inst [$iterm getInst]
      lassign [eco_center $inst] x y
      set distance [expr { abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
      if { $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
      if { [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

proc eco_leaf_net { source } {
  set block [ord::get_db_block]
  lassign $source type name pin
  switch $type {
    reg {
      set net [[[dict get $::registers $name] findITerm Q] getNet]
    }
    inst {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "unknown source $source"
    }
  }
  if { $net eq "NULL" || $net eq "" } {
    error "no net in the database for $source"
  }
  return $net
}

# NEW CELLS
set new_cells [dict create]
set new_insts [dict create]
set new_nets [dict create]
set placed [dict create]
set touched [dict create]
foreach entry $eco_cells {
  lassign $entry name master output pins
  set label $prefix[string trim $name _]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $label]
  if { $inst eq "NULL" } {
    error "cannot create $label of $master"
  }
  set net [odb::dbNet_create $block ${label}_$output]
  [$inst findITerm $output] connect $net
  dict set new_cells $name $inst
  dict set new_insts $label $inst
  dict set new_nets $name $net
}

proc eco_connect { iterm source location preferred } {
  if { [lindex $source 0] eq "cell" } {
    set name [lindex $source 1]
    $iterm connect [dict get $::new_nets $name]
    set inst [dict get $::new_cells $name]
    if { ![dict exists $::placed $name] } {
      dict set ::placed $name 1
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set entry [lsearch -inline -index 0 $::eco_cells $name]
      foreach {pin input} [lindex $entry 3] {
        eco_connect [$inst findITerm $pin] $input $location $preferred
      }
    }
    return
  }
  set net [eco_leaf_net $source]
  set root [eco_root $net]
  if { [dict exists $preferred [$root getId]] } {
    set net [dict get $preferred [$root getId]]
  } else {
    set net [eco_nearest_tap $net $location]
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# REGISTERS
set old_nets {}
foreach entry $eco_registers {
  lassign $entry name base existing master sibling pins
  if { $existing ne "" } {
    set inst [$block findInst $existing]
  } else {
    set twin [$block findInst $sibling]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach pin {CLK SCE} {
      [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet]
    }
    [$inst findITerm SCD] connect [[$twin findITerm SCD] getNet]
    set q [$block findNet $base]
    if { $q eq "NULL" } {
      set q [odb::dbNet_create $block $base]
    }
    [$inst findITerm Q] connect $q
    [$twin findITerm SCD] connect $q
    $inst setLocation {*}[$twin getLocation]
    $inst setPlacementStatus PLACED
    dict set registers [eco_key $name] $inst
    dict set new_insts [$inst getName] $inst
    foreach pin {CLK SCE SCD} {
      dict set touched [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
  dict set touched_registers $name $inst
}
foreach entry $eco_registers {
  lassign $entry name base existing master sibling pins
  set inst [dict get $touched_registers $name]
  set location [eco_center $inst]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set preferred [dict create]
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      dict set preferred [[eco_root $old] getId] $old
      lappend old_nets $old
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    eco_connect $iterm $source $location $preferred
  }
  if { $existing ne "" && $existing ne $name } {
    $inst rename $name
  }
}

# CLOCK NETS OVER THE FANOUT LIMIT
# A new flop joins the clock net of its neighbours. Where that net is not a tree (clk_ro, which one buf_8 drives to
# the ro_clk pad, the cmd_rx flops and the readout reset synchronizer 480 um away), the new load can take its driver
# over the kit's fanout limit of 8. The flops beyond the widest gap in their distance from the driver then move to a
# buffer of the driver's kind at their centroid. Pads stay on the driver.
set clock_nets [dict create]
foreach inst [dict values $new_insts] {
  set clock [$inst findITerm CLK]
  if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
    dict set clock_nets [[$clock getNet] getName] [$clock getNet]
  }
}
set split 0
dict for {name net} $clock_nets {
  if { [eco_loads $net] <= $max_fanout } {
    continue
  }
  set driver [eco_driver $net]
  lassign [eco_center [$driver getInst]] x0 y0
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![[$inst getMaster] isPad] } {
      lassign [eco_center $inst] x y
      lappend sinks [list [expr { abs($x - $x0) + abs($y - $y0) }] $iterm $x $y]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  set widest 0
  set cut 0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr { [lindex $sinks $index 0] - [lindex $sinks [expr { $index - 1 }] 0] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $index
    }
  }
  set far [lrange $sinks $cut end]
  set label ${prefix}clock_$split
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $label]
  set branch [odb::dbNet_create $block ${label}_X]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink distance iterm x y
    $iterm disconnect
    $iterm connect $branch
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    puts "ECO clock sink [[$iterm getInst] getName] moved to $label ([format %.0f [expr { $distance / 1000.0 }]] um from the driver)"
  }
  set half_width [expr { [[$buffer getMaster] getWidth] / 2 }]
  $buffer setLocation [expr { round($sum_x / [llength $far]) - $half_width }] [expr { round($sum_y / [llength $far]) }]
  $buffer setPlacementStatus PLACED
  dict set new_insts $label $buffer
  dict set touched $name 1
  dict set touched ${label}_X 1
  incr split
}
puts "ECO clock nets split: $split"

# DEAD GATES
# Gates of the old cones whose outputs now drive nothing go, and so do the gates behind them that drove only those.
set removed 0
set removed_cells {}
set queue $old_nets
while { $queue ne {} } {
  set queue [lassign $queue net]
  if { [$net getBTerms] ne {} } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  set driver [eco_driver $net]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [dict exists $new_insts [$inst getName]] \
      || [regexp {^sg13g2_(s?dfrbpq?|dll|dlh|IOPad)} [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { [$iterm isInputSignal] && $input ne "NULL" } {
        lappend queue $input
        dict set touched [$input getName] 1
      }
    }
    puts "ECO removed [$inst getName] ([$master getName])"
    lappend removed_cells [list [$inst getName] [$master getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    incr removed
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
foreach name [dict keys $new_nets] {
  dict set touched [[dict get $new_nets $name] getName] 1
}
puts "ECO cells added: [dict size $new_insts], removed: $removed"

# LEGALIZATION OF THE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [dict values $new_insts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    error "new cell [$inst getName] was not placed"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The list of changed cells serves the ECO's picture and its record.
set channel [open $work.cells w]
foreach inst [dict values $new_insts] {
  puts "ECO placed [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
  puts $channel [list added [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach cell $removed_cells {
  puts $channel [list removed {*}$cell]
}
close $channel

# WIRES OF THE TOUCHED NETS
set count 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [set wire [$net getWire]] ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr count
}
puts "ECO nets to reroute: $count"
set channel [open $work.touched w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental

# DETAILED ROUTING AND ANTENNA REPAIR
# As in the ECO rounds of the flow (flow/common/eco.tcl), the nets that keep their wires drop their non-default
# rule while the router runs. The lines are repeated here rather than shared, since flow/common/eco.tcl stays as it
# was when it built release 1.2.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && ![dict exists $touched [$net getName]] } {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}

# FILL AND SUPPLY CONNECTIONS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
