read_db $::env(GATE_DB)
set block [ord::get_db_block]
set failures {}

# Net of a block pin, or of an instance pin given as INSTANCE/PIN
proc named_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    return [$bterm getNet]
  }
  set iterm [$block findITerm $name]
  if { $iterm ne "NULL" } {
    return [$iterm getNet]
  }
  return "NULL"
}

# Net reached from a pin back through non-inverting buffers, or NULL when another cell drives it
proc source_net { iterm pattern } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp $pattern $master] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

# EXPECTED GATES
# One sg13g2_slgcp_1 inside each clock_gate instance of the RTL
set list [open $::env(GATE_LIST)]
set wrappers [lsearch -all -inline -not -exact [split [read $list] "\n"] ""]
close $list
set expected [dict create]
foreach wrapper $wrappers {
  dict set expected $wrapper.u_gate 1
}
set clock_root [named_net $::env(GATE_CLOCK_ROOT)]
set enable_root [named_net $::env(GATE_TEST_ENABLE)]
if { $clock_root eq "NULL" || $enable_root eq "NULL" } {
  lappend failures "no net on $::env(GATE_CLOCK_ROOT) or $::env(GATE_TEST_ENABLE)"
}
set max_loads [expr { [info exists ::env(GATE_MAX_LOADS)] ? $::env(GATE_MAX_LOADS) : 0 }]

# Test enable net of each gate in the synthesized netlist, before scan insertion
proc plain { name } {
  return [string map {\\ {}} [string trim $name]]
}
set netlist_file [open $::env(GATE_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set synth_test [dict create]
foreach {- cell net} [regexp -all -inline {sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\([^;]*?\.SCE\(([^)]*)\)} $netlist] {
  dict set synth_test [string map {/ .} [plain $cell]] [plain $net]
}

# GATES IN THE DATABASE
set found 0
set most_loads 0
set test_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {/ . \\ {}} [$inst getName]]
  set wanted [dict exists $expected $name]
  if { ![regexp {gcp} $master] && !$wanted } {
    continue
  }
  if { !$wanted } {
    lappend failures "$name ($master) is a clock gate that the RTL does not instantiate"
    continue
  }
  dict unset expected $name
  if { $master ne "sg13g2_slgcp_1" } {
    lappend failures "$name is a $master, not sg13g2_slgcp_1"
    continue
  }
  incr found

  # Connections
  # The clock comes from the root through clock buffers and delay cells alone. The test enable of every gate
  # comes through buffers from one net, which is the scan enable or is driven by a cell that reads it.
  if { [source_net [$inst findITerm CLK] {^sg13g2_(buf|dlygate)}] ne $clock_root } {
    lappend failures "$name/CLK is not reached from $::env(GATE_CLOCK_ROOT) through buffers"
  }
  set test_net [source_net [$inst findITerm SCE] {^sg13g2_buf}]
  if { $test_net eq "NULL" } {
    lappend failures "$name/SCE is not connected"
  } elseif { ![dict exists $synth_test $name] } {
    lappend failures "$name is not in the synthesized netlist"
  } elseif { [plain [$test_net getName]] ne [dict get $synth_test $name] } {
    lappend failures "$name/SCE comes from [plain [$test_net getName]], not from [dict get $synth_test $name] as synthesized"
  } elseif { [dict exists $test_nets [$test_net getName]] } {
    dict incr test_nets [$test_net getName]
  } else {
    dict set test_nets [$test_net getName] 1
  }
  set enable [[$inst findITerm GATE] getNet]
  if { $enable eq "NULL" || [$enable getFirstOutput] eq "NULL" } {
    lappend failures "$name/GATE has no driver"
  } elseif { [regexp {tie} [[[[$enable getFirstOutput] getInst] getMaster] getName]] } {
    lappend failures "$name/GATE is tied"
  }
  set output [[$inst findITerm GCLK] getNet]
  set loads [expr { $output eq "NULL" ? 0 : [llength [$output getITerms]] - 1 }]
  set most_loads [expr { max($most_loads, $loads) }]
  if { $loads == 0 } {
    lappend failures "$name/GCLK drives nothing"
  } elseif { $max_loads && $loads > $max_loads } {
    lappend failures "$name/GCLK drives $loads loads, more than $max_loads"
  }
}
foreach name [dict keys $expected] {
  lappend failures "$name is missing"
}

# TEST ENABLE
set test_source "none"
if { [dict size $test_nets] > 1 } {
  lappend failures "the gates' test enables come from [dict size $test_nets] nets: [dict keys $test_nets]"
} elseif { [dict size $test_nets] == 1 } {
  set test_net [$block findNet [lindex [dict keys $test_nets] 0]]
  if { $test_net eq $enable_root } {
    set test_source $::env(GATE_TEST_ENABLE)
  } else {
    set driver [$test_net getFirstOutput]
    set reads_enable 0
    if { $driver ne "NULL" } {
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [source_net $iterm {^sg13g2_buf}] eq $enable_root } {
          set reads_enable 1
        }
      }
    }
    if { !$reads_enable } {
      lappend failures "the gates' test enable [$test_net getName] does not read $::env(GATE_TEST_ENABLE)"
    } else {
      set test_source "[[[$driver getInst] getMaster] getName] of $::env(GATE_TEST_ENABLE)"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts [format "GATES %s %s: %d of %d clock gates as instantiated, at most %d loads on a gate output, test enable from %s, %d failures" \
  $verdict [file tail $::env(GATE_DB)] $found [llength $wrappers] $most_loads $test_source [llength $failures]]
if { [llength $failures] } {
  exit 1
}
