# ECO ON THE ROUTED DATABASE
# Runs in the flow's environment (make run RUN_SCRIPT=...), with these settings:
#   ECO_INPUT   routed database (the route stage's copy)
#   ECO_SDC     constraints of the routed database
#   ECO_OUTPUT  database to write
#   ECO_STEPS   any of: macro_diodes lockup drivers design setup hold
#   ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_CAP_MARGIN, ECO_SLEW_MARGIN (ns and percent)
#   ECO_SETUP_SEQUENCE  repair_timing's moves for setup, when not all of them
#   ECO_HOLD_AT_SINK    1 to move the hold repair's cells to their loads
# The routed database is extracted with the kit's extraction rules and the tech LEF's cut resistances, the
# same source of parasitics that sign-off reads, and repaired on those parasitics: slew and capacitance,
# then setup, then hold. Cells that were there before are locked while the new and resized cells are
# legalized, and only the nets on changed or moved cells lose their wires, so the detailed router reroutes
# those alone. A second extraction at the end reports what the repair left.

# EXTRACTION
# extract_parasitics rewrites the wire of every net it extracts, reordering the paths and dropping the
# router's patches. The detailed router then reads the untouched nets as broken routing (about 197,000
# min-area, spacing and short markers on the lane), so extraction must never run on wires that are still
# to be routed or written. The input is extracted in a session of its own, and the output once written.
# Cut resistances per cut come from the kit's tech LEF, which the database does not keep for every layer.
proc eco_write_spef { file } {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set found [$tech findLayer $layer]
    if { $found ne "NULL" } {
      $found setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $file
}

if { [info exists ::env(ECO_SPEF_ONLY)] } {
  read_db $::env(ECO_INPUT)
  eco_write_spef $::env(ECO_SPEF_ONLY)
  exit
}

# Sign-off times the slow corner with 12% more capacitance than the rules' nominal and the fast corner
# with 12% less, so each corner reads its own scaled copy.
proc eco_read_spef { file } {
  set text [read [set channel [open $file]]]
  close $channel
  if { ![regexp -line {^\*C_UNIT 1 PF$} $text] } {
    error "no *C_UNIT 1 PF line in $file"
  }
  foreach name [sta::scenes] {
    set scale [expr { [string match *slow* $name] ? 1.12 : [string match *fast* $name] ? 0.88 : 1.0 }]
    set scaled [file rootname $file]_$name.spef
    set channel [open $scaled w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $name $scaled
  }
}

proc eco_report { label } {
  puts "ECO $label"
  report_worst_slack -max -digits 4
  report_tns -max -digits 4
  report_worst_slack -min -digits 4
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/hold_sinks.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set sta_recovery_removal_checks_enabled 1
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set steps [eco_env ECO_STEPS "design setup hold"]
set spef [file rootname $::env(ECO_OUTPUT)]

# PARASITICS OF THE INPUT
set ::env(ECO_SPEF_ONLY) $spef.before.spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
unset ::env(ECO_SPEF_ONLY)
eco_read_spef $spef.before.spef
eco_report before

# STATE BEFORE THE REPAIR
proc eco_pin_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getId] }]
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [eco_pin_nets $inst]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
global_route -start_incremental

# DIODES AT MACRO INPUTS
# An SRAM's input gates are small (0.20 um2 behind an address pin) and its own Metal2 from the pin to them already
# gives ratios up to 70 by its LEF (62 behind A_ADDR[4]), so a lane wire that reaches its driver only through a
# higher metal leaves them without a diode at the lower layers. The stricter antenna deck of the sign-off command's
# closing guide (ihp-sg13g2 section) counts a diode only at the layers where the gate's net reaches it: on the lane
# of make signoff run 4 the two gates behind A_ADDR[4] of u_window.u_buf0.u_macro, whose wire runs 170 um on Metal3
# from the pin and joins its driving buffer through a Metal4 jog, read a cumulative ratio of 244.3 (Metal2 73.9,
# Metal3 169.5) against the guide's tolerance of 220. The router's own check passes it, since it counts the driver's
# diffusion at every layer. Each macro input that logic drives over a wire that reaches Metal4 or above (57 pins on
# run 4's lane) therefore gets an sg13g2_antennanp in line with its pin, at the nearest free site outside the halo,
# so that the router joins it to the pin's own stub; a wire on Metal3 and below reaches its driver by Metal3 at the
# latest, where the deck counts the driver. Inputs held by a tie cell are left alone: on run 4's lane every tie
# stood within 49 um of its pin, which adds a ratio of at most 49 even on a single layer, and that deck marked none
# of them. The nets with a new diode lose their wires and are routed again below. A diode in line with every input
# driven by logic (140 on run 4's lane) also cleared the deck, but the router then moved the wires of neighbouring
# pins more: the net of one SRAM output grew from 56 to 349 um and broke its load limit.
proc eco_wire_above { net level } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # Operation 12 ends the wire; 0 starts a path, 4 and 5 are points and 6 to 8 vias and rectangles, each on a layer.
  while { [set op [$decoder next]] != 12 } {
    if { $op in {0 4 5 6 7 8} && [[$decoder getLayer] getRoutingLevel] > $level } {
      return 1
    }
  }
  return 0
}
if { "macro_diodes" in $steps } {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set half [expr { [$diode getWidth] / 2 }]
  set count 0
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
          set tied 1
        }
      }
      if { $tied || ![eco_wire_above $net 3] } {
        continue
      }
      set box [$iterm getBBox]
      set inst [odb::dbInst_create $block $diode macro_diode_$count]
      [$inst findITerm A] connect $net
      $inst setLocation [expr { ([$box xMin] + [$box xMax]) / 2 - $half }] [$box yMin]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "ECO diodes at macro inputs driven by logic: $count"
}

# LOCKUP LATCH OUTPUTS
# A lockup latch stands beside the flop that launches into it, so its Q can run across the die to the first flop
# of the next clock root (0.26 pF and 1.5 ns on the chip's hop into clk_ro). A buffer beside the latch drives
# that wire instead.
proc eco_location { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc eco_buffer_loads { driver name } {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if { $loads eq {} } {
    return 0
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name $name \
    -location [eco_location [sta::sta_to_db_pin $driver]]
  return 1
}

if { "lockup" in $steps } {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1" } {
      incr count [eco_buffer_loads [get_pins [$inst getName]/Q] [$inst getName]_drive]
    }
  }
  puts "ECO lockup latch outputs buffered: $count"
}

# SLEW AND LOAD ON THE EXTRACTED WIRES
# repair_design sizes nets on its own wire estimates, which miss the long routed nets that break the slew and load
# limits on the extracted parasitics. Each net that breaks a limit on the extracted parasitics gets a buf_8 beside
# its driver, which then sees one input. Pads, ports, clock nets and test nets are left to the steps below.
if { "drivers" in $steps } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violations [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $violations "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $candidate]
      set inst [$iterm getInst]
      if { [string match u_pad_* [$inst getName]] || [$inst isDoNotTouch] || [[$iterm getNet] getSigType] eq "CLOCK" \
        || [string match scan_* [[$iterm getNet] getName]] } {
        continue
      }
      dict set drivers [get_full_name $candidate] $candidate
    }
  }
  set count 0
  dict for {name driver} $drivers {
    incr count [eco_buffer_loads $driver eco_drive_$count]
  }
  puts "ECO drivers buffered for slew or load: $count"
}

# REPAIR
# The test nets (scan_mode, scan_en) are constant in func by case analysis, so repair_design would leave
# their slew and load alone. They are released for it and held at their func value of 0 again after it.
# The clock multiplexers on those nets are dont_touch, which stops buffering in front of them
# (RSZ-3006), so they are freed for this repair alone.
if { "design" in $steps } {
  set test_ports [get_ports -quiet {scan_mode scan_en}]
  set freed {}
  foreach net [$block getNets] {
    if { ![string match scan_mode* [$net getName]] && ![string match scan_en* [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst isDoNotTouch] } {
        $inst setDoNotTouch 0
        lappend freed $inst
      }
    }
  }
  unset_case_analysis $test_ports
  repair_design -verbose -cap_margin [eco_env ECO_CAP_MARGIN 10] -slew_margin [eco_env ECO_SLEW_MARGIN 10]
  set_case_analysis 0 $test_ports
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
}
if { "setup" in $steps } {
  set setup_args [list -setup_margin [eco_env ECO_SETUP_MARGIN 0.05] -repair_tns 100]
  if { [eco_env ECO_SETUP_SEQUENCE ""] ne "" } {
    lappend setup_args -sequence $::env(ECO_SETUP_SEQUENCE)
  }
  repair_timing -setup -verbose {*}$setup_args
}
if { "hold" in $steps } {
  repair_timing -hold -verbose -hold_margin [eco_env ECO_HOLD_MARGIN 0.05] -setup_margin 0.0
}

# HOLD CELLS AT THEIR SINKS
# A shift round sees no func constraint. In make signoff run 7b the chain 4 input reached a histogram flop's SCD
# through three delay cells of this round and two of the tree stage's shift repair, the last of which drove
# 0.245 pF at a 1.27 ns slew, and the port's func maximum delay failed by 0.067 ns.
if { "hold" in $steps && [eco_env ECO_HOLD_AT_SINK 0] } {
  set new_cells {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend new_cells $inst
    }
  }
  move_to_sinks $new_cells
}

# LEGALIZATION OF THE NEW AND RESIZED CELLS
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName] } {
    dict set changed $name 1
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO new or resized cells: [dict size $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation] } {
    dict set changed $name 1
  }
}

# A pin swap changes a cell's nets but not its master or place, so its nets would keep wires that end on the other
# pin. In make signoff run 7 the chip's swapped cells all shared their nets with resized cells, which had them
# rerouted, but a round on a copy of run 7's chip after the shift round swapped pins on 3 cells and changed no other
# cell. Swapped cells count as changed.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict exists $changed $name] } {
    continue
  }
  set old_nets [lindex [dict get $before $name] 2]
  set new_nets [eco_pin_nets $inst]
  if { $old_nets ne $new_nets && [lsort $old_nets] eq [lsort $new_nets] } {
    dict set changed $name 1
    incr swapped
  }
}
puts "ECO cells with swapped pins: $swapped"
puts "ECO changed or moved cells: [dict size $changed]"

# WIRES OF THE TOUCHED NETS
set touched [dict create]
dict for {name unused} $changed {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets to reroute: [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTING OF THE TOUCHED NETS AND ANTENNA REPAIR
# Read back from the database, the clock nets' pin vias break the tree's double-spacing rule against the
# cells' own supply pins (31 Metal1 markers on the lane, 0.25 um apart where the kit asks for 0.22), and
# the router reroutes those clock nets to clear them. Nets that keep their wires therefore drop the rule,
# whose widths are the default ones, while the router runs.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && ![dict exists $touched [$net getName]] } {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}

# FILL AND SUPPLY CONNECTIONS
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# PARASITICS OF THE OUTPUT
eco_write_spef $spef.after.spef
eco_read_spef $spef.after.spef
eco_report after
