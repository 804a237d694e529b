# INPUTS
foreach name {CHIP_NETLIST LANE_NETLIST CHIP_SPEF LANE_SPEF CORNER MODE} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
foreach name {CHIP_NETLIST LANE_NETLIST CHIP_SPEF LANE_SPEF} {
  if { ![file readable $::env($name)] || [file size $::env($name)] == 0 } {
    fail "$name $::env($name) cannot be read"
  }
}
set mode $::env(MODE)
if { $mode ni {func shift} } {
  fail "mode $mode is neither func nor shift"
}
set corner $::env(CORNER)
if { $corner ni {slow fast} } {
  fail "corner $corner is neither slow nor fast"
}
set wiring [expr { [info exists ::env(WIRING)] && $::env(WIRING) eq "estimated" ? "estimated wiring" : "SPEF parasitics" }]

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] cell_corner pad_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}

# NETLISTS
# No lane view is read, so every lane copy links to the lane netlist. Bond pads, corners and I/O fillers have no
# timing view and stay black boxes.
if { [catch {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(CHIP_NETLIST)
  link_design dpp_chip
} message] } {
  fail "netlists do not link: $message"
}
set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == dpp_lane" *] { get_full_name $cell }]]
if { $lanes ne {u_lane0 u_lane1 u_lane2 u_lane3} } {
  fail "dpp_chip places dpp_lane as {$lanes}, not u_lane0 to u_lane3"
}
foreach lane $lanes {
  if { [llength [get_cells -quiet $lane/*]] == 0 } {
    fail "$lane is a black box: $::env(LANE_NETLIST) does not define dpp_lane"
  }
}

# CLOCK TREE
# Clocks stay ideal until no net at a register clock pin has more than 32 sinks, since a propagated clock through
# an unbuilt tree gives slews of nanoseconds.
set fanouts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr fanouts [get_full_name [get_nets -of_objects $pin]]
}
set largest_fanout [tcl::mathfunc::max 0 {*}[dict values $fanouts]]
set ::clock_tree_built [expr { $largest_fanout <= 32 }]
set clocking [expr { $::clock_tree_built ? "propagated clocks" : "ideal clocks" }]

# CONSTRAINTS
# The mode's SDC files and variables as the chip's sign-off configuration gives them, with the variables that the
# sign-off timing sets beside them
foreach name {MODE_SDC MODE_VARS} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set: run the report through scripts/flat_timing.sh"
  }
}
if { [catch { llength $::env(MODE_SDC) } count] || $count == 0 } {
  fail "no SDC file for $mode in MODE_SDC ($::env(MODE_SDC))"
}
if { [catch { dict size $::env(MODE_VARS) }] } {
  fail "MODE_VARS is not a list of names and values: $::env(MODE_VARS)"
}
set mode_vars [dict merge $::env(MODE_VARS) \
  [list SIGNOFF_MODE $mode SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $corner]]
dict for {name value} $mode_vars {
  set ::$name $value
  set ::env($name) $value
}
foreach file $::env(MODE_SDC) {
  if { [catch { read_sdc $file } message] } {
    fail "$file: $message"
  }
}

# Pins or cells of a lane copy that an exception names, never an empty set
proc lane_objects { kind pattern } {
  set objects [get_$kind -quiet $pattern]
  if { $objects eq {} } {
    fail "no $kind match $pattern"
  }
  return $objects
}

# LANE CROSSINGS
# The chip's constraints see each lane through its timing model, so the bounds of the lane's own functional
# constraints are given again here for every copy. The lane's ADC clock is the chip's clk_adcN from its pad.
if { $mode eq "func" } {
  set core_clock [get_clocks clk_core]
  foreach lane $lanes {
    set adc_clock [get_clocks clk_adc[string index $lane end]]

    # Capture clock multiplexer
    set_disable_timing -from A1 -to X [lane_objects cells $lane/u_capture.u_adc_clk_mux.u_mux]

    # Elastic buffer
    foreach {from to} [list \
      [lane_objects cells $lane/u_efifo.wr_gray*] [lane_objects pins $lane/u_efifo.g_wr_sync*.u_sync.meta*/D] \
      [lane_objects cells $lane/u_efifo.rd_gray*] [lane_objects pins $lane/u_efifo.g_rd_sync*.u_sync.meta*/D] \
      [lane_objects cells $lane/u_efifo.ovf_sticky*] [lane_objects pins $lane/u_efifo.u_ovf_sync.meta*/D] \
      [lane_objects cells $lane/u_efifo.mem*] $core_clock] {
      set_max_delay 5.0 -ignore_clock_latency -from $from -to $to
      set_false_path -hold -from $from -to $to
    }

    # Reset synchronizers
    set reset_pins [lane_objects pins "$lane/u_rst_core.*/RESET_B $lane/u_rst_adc.*/RESET_B"]
    set_max_delay 5.0 -ignore_clock_latency -to $reset_pins
    set_false_path -hold -to $reset_pins

    # Scan hops between the domains
    set scan_data [lane_objects pins $lane/*/SCD]
    foreach {from to} [list $core_clock $adc_clock $adc_clock $core_clock] {
      set_max_delay 5.0 -ignore_clock_latency -from $from -through $scan_data -to $to
      set_false_path -hold -from $from -through $scan_data -to $to
    }
  }
}

# In shift every flop takes SCD, since scan_en is held at 1 (checked pin by pin below), so the ADC pins reach no
# captured D. The kit's scan flops check D whatever the scan enable, and the lane views carry no shift arcs to the
# chip's own sign-off, so only this run sees those checks. They are cut here, and func times these pins.
if { $mode eq "shift" } {
  set_false_path -from [lane_objects ports {adc*_d[*] adc*_fr}] -to [lane_objects pins {u_lane*/u_capture.*/D}]
}

# PARASITICS
# Read after the constraints, since a port load set after the SPEF is timed without its wire until the SPEF is
# read again.
if { [catch { read_spef $::env(CHIP_SPEF) } message] } {
  fail "$::env(CHIP_SPEF) cannot be read: $message"
}
foreach lane $lanes {
  if { [catch { read_spef -path $lane $::env(LANE_SPEF) } message] } {
    fail "$::env(LANE_SPEF) cannot be read under $lane: $message"
  }
}

# Annotation
# A driver without parasitics passes only when nothing but a pad's bond terminal listens to it: the top ports, the
# output pads' bond side, floating clock tree loads and unused SRAM outputs. Anything else, and any driver whose
# net lost some of its loads, means a SPEF that does not fit its netlist or its instance path.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partly] } {
    set section [expr { $partly ne "" ? "partial" : "unannotated" }]
  } elseif { [regexp {^ (\S.*)$} $line -> name] && $section ne "" } {
    lappend $section $name
  }
}
if { $section ne "partial" } {
  fail "no parasitic annotation summary"
}
if { $partial ne {} } {
  fail "[llength $partial] drivers with loads outside their SPEF net, first [lrange $partial 0 4]"
}
set bare {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set port [get_ports -quiet $name]
    if { $port eq "" } {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
  }
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set load [$connected next]
    if { [$load is_leaf] && [get_property $load direction] eq "input" && [$load port_name] ne "pad" } {
      lappend bare $name
      break
    }
  }
  $connected finish
}
if { $bare ne {} } {
  fail "[llength $bare] drivers with loads and no parasitics, first [lrange $bare 0 4]"
}

# TEST CONTROLS
# Where the mode's case analysis holds a scan port, every pin that it steers (the scan enables of all flops, the
# clock multiplexer selects) must take the same value, in the top and in each lane copy.
proc held_pins { port pins } {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  set counts [dict create]
  set other {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set level [expr { [string match u_lane?/* $name] ? [lindex [split $name /] 0] : "top" }]
    dict incr counts $level
    if { $value in {0 1} && [sta::pin_sim_logic_value $pin] ne $value } {
      lappend other $name
    }
  }
  if { $other ne {} } {
    fail "$port is held at $value, but [llength $other] of its pins are not, first [lrange $other 0 4]"
  }
  return [list $value $counts]
}

foreach port {scan_mode scan_en} {
  if { [get_ports -quiet $port] eq "" } {
    fail "dpp_chip has no $port port"
  }
}
# The clock gates' test enables follow scan_en and the core reset, so they are held open in shift only.
set scan_enables {}
set gate_enables {}
foreach pin [get_pins -hierarchical -quiet */SCE] {
  if { [string match sg13g2_slgcp_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend gate_enables $pin
  } else {
    lappend scan_enables $pin
  }
}
set clock_selects [get_pins -hierarchical -quiet *clk_mux*/S]
lassign [held_pins scan_en $scan_enables] scan_en_value enable_counts
if { $mode eq "shift" } {
  held_pins scan_en $gate_enables
}
set scan_mode_value [lindex [held_pins scan_mode $clock_selects] 0]
foreach level [concat top $lanes] {
  if { ![dict exists $enable_counts $level] } {
    fail "no scan enable pin in $level"
  }
}
if { [llength $clock_selects] != [llength $lanes] + 1 } {
  fail "[llength $clock_selects] clock multiplexer selects, not one in the top and one in each lane"
}

# CLOCKED REGISTERS
# Every register takes a clock in this mode, the ones behind clock gates included, also in shift where the gates'
# test enable is held at 1.
source flow/common/clock_gates.tcl
set unclocked [unclocked_registers]
if { $unclocked ne {} } {
  fail "[llength $unclocked] register clock pins take no clock in $mode, first [lrange $unclocked 0 4]"
}
set gate_count [llength [clock_gate_cells]]

# DESIGN SUMMARY
puts ""
puts "Netlists: $::env(CHIP_NETLIST), $::env(LANE_NETLIST) in [join $lanes {, }]"
puts "Wiring: $wiring from $::env(CHIP_SPEF) and, under each lane, $::env(LANE_SPEF)"
puts "Annotation: every driver with a load, [llength $unannotated] drivers without one have no parasitics"
if { $::clock_tree_built } {
  puts "Clocks: propagated"
} else {
  puts "Clocks: ideal, since one net still drives $largest_fanout register clock pins"
}
puts "Constraints: [join $::env(MODE_SDC) {, }][expr { [dict size $::env(MODE_VARS)] ? " with $::env(MODE_VARS)" : "" }]"
puts [format "Test controls: scan_mode %s at %d clock multiplexer selects, scan_en %s at %d scan enables (%s)" \
  $scan_mode_value [llength $clock_selects] $scan_en_value [llength $scan_enables] \
  [join [lmap {level count} $enable_counts { list $level $count }] {, }]]
puts [format "Clock gates: %d, test enables %s, every register clocked in %s" $gate_count \
  [expr { $mode eq "shift" ? "held at $scan_en_value" : "free" }] $mode]
