lassign $argv rtl_file out_dir
file mkdir $out_dir

set width 1100.0
set height 840.0

# PORT LIST
set ports {}
set handle [open $rtl_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)} $line -> direction - msb name]} {
    set bits [expr {$msb eq "" ? 0 : $msb + 1}]
    lappend ports [list $name $direction $bits]
  }
}
close $handle

# LEF
set west_names {}
set east_names {}
foreach port $ports {
  lassign $port name direction bits
  set pins {}
  if {$bits == 0} {
    lappend pins $name
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} { lappend pins "$name\[$bit\]" }
  }
  if {[string match adc_* $name]} {
    lappend west_names {*}[lmap pin $pins { list $pin $direction }]
  } else {
    lappend east_names {*}[lmap pin $pins { list $pin $direction }]
  }
}

set lef [open $out_dir/dpp_lane.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dpp_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dpp_lane 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

# Signal pins on Metal3, centred on each edge
foreach {side names pitch} [list west $west_names 20.16 east $east_names 2.52] {
  set count [llength $names]
  set start [expr {round(($height - ($count - 1) * $pitch) / 2.0 / 0.42) * 0.42}]
  set index 0
  foreach entry $names {
    lassign $entry pin direction
    set y [expr {$start + $index * $pitch}]
    set x0 [expr {$side eq "west" ? 0.0 : $width - 1.0}]
    set x1 [expr {$x0 + 1.0}]
    puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE [expr {[string match *clk* $pin] ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef [format "    PORT\n      LAYER Metal3 ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END" $x0 [expr {$y - 0.1}] $x1 [expr {$y + 0.1}]]
    puts $lef "  END $pin"
    incr index
  }
}

# Supply stripes on TopMetal1
foreach {net use offset} {VDD POWER 20.0 VSS GROUND 57.8} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set x $offset} {$x + 2.2 < $width} {set x [expr {$x + 75.6}]} {
    puts $lef [format "    PORT\n      LAYER TopMetal1 ;\n        RECT %.3f 0 %.3f %.3f ;\n    END" $x [expr {$x + 2.2}] $height]
  }
  puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef [format "    LAYER %s ;\n      RECT 1.0 0 %.3f %.3f ;" $layer [expr {$width - 1.0}] $height]
}
puts $lef "  END\nEND dpp_lane\n\nEND LIBRARY"
close $lef

# LIBERTY
# Registered ports on both sides: a setup and hold at each input and a clock
# to output delay, scaled from the slow corner.
set corners {
  slow {slow_1p08V_125C 1.08 125 1.00}
  typ  {typ_1p20V_25C   1.20 25  0.62}
  fast {fast_1p32V_m40C 1.32 -40 0.45}
}

proc arc {handle related type value} {
  puts $handle "      timing () {\n        related_pin : \"$related\" ;\n        timing_type : $type ;"
  foreach table {rise_constraint fall_constraint} {
    puts $handle [format "        %s (scalar) { values (\"%.3f\") ; }" $table $value]
  }
  puts $handle "      }"
}

foreach {corner spec} $corners {
  lassign $spec suffix voltage temperature scale
  set lib [open $out_dir/dpp_lane_$corner.lib w]
  puts $lib "library (dpp_lane_$suffix) \{"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
  puts $lib "  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;\n  capacitive_load_unit (1,pf) ;"
  puts $lib "  nom_process : 1.0 ;\n  nom_voltage : $voltage ;\n  nom_temperature : $temperature ;"
  puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;\n  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
  puts $lib "  slew_lower_threshold_pct_rise : 20 ;\n  slew_lower_threshold_pct_fall : 20 ;\n  slew_upper_threshold_pct_rise : 80 ;\n  slew_upper_threshold_pct_fall : 80 ;"
  puts $lib "  lu_table_template (load_3) {\n    variable_1 : total_output_net_capacitance ;\n    index_1 (\"0.001, 0.1, 0.5\") ;\n  }"
  foreach port $ports {
    lassign $port name direction bits
    if {$bits > 0} {
      puts $lib "  type (bus_$bits) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;\n    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
    }
  }
  puts $lib "  cell (dpp_lane) \{\n    area : [expr {$width * $height}] ;\n    dont_use : true ;\n    dont_touch : true ;\n    is_macro_cell : true ;"
  foreach port $ports {
    lassign $port name direction bits
    if {$bits > 0} {
      puts $lib "    bus ($name) \{\n      bus_type : bus_$bits ;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction ;"
    set related [expr {[string match adc_* $name] ? "adc_clk" : "clk_core"}]
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.006 ;"
      if {$name in {clk_core adc_clk}} {
        puts $lib "      clock : true ;"
      } elseif {$name ni {rst_n scan_mode}} {
        arc $lib $related setup_rising [expr {0.30 * $scale}]
        arc $lib $related hold_rising [expr {0.05 * $scale}]
        if {$name eq "adc_d"} {
          arc $lib $related setup_falling [expr {0.30 * $scale}]
          arc $lib $related hold_falling [expr {0.05 * $scale}]
        }
      }
    } else {
      puts $lib "      max_capacitance : 0.5 ;"
      puts $lib "      timing () {\n        related_pin : \"$related\" ;\n        timing_type : rising_edge ;"
      foreach table {cell_rise cell_fall} {
        puts $lib [format "        %s (load_3) { values (\"%.3f, %.3f, %.3f\") ; }" $table \
          [expr {0.55 * $scale}] [expr {0.80 * $scale}] [expr {1.80 * $scale}]]
      }
      foreach table {rise_transition fall_transition} {
        puts $lib [format "        %s (load_3) { values (\"%.3f, %.3f, %.3f\") ; }" $table \
          [expr {0.05 * $scale}] [expr {0.40 * $scale}] [expr {1.90 * $scale}]]
      }
      puts $lib "      }"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}
