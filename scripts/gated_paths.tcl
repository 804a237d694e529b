# WORST GATED AND UNGATED PATHS
# Reads a final database with its parasitics at one corner and prints the worst setup and hold path into a gated
# register, into an ungated register, and the worst gating checks at the clock gates' GATE and SCE pins.
#   GP_LIBS   Liberty files of the corner, space-separated (cells, macros, and the lane view at the chip)
#   GP_DB     database;  GP_SPEF  parasitics;  GP_SDC  constraints of the mode
# A register is gated when its clock pin's net is driven, through buffers and delay cells only, by a clock gate.
# It exits with an error when it finds no gate, no gated or no ungated register, or no gating check.
foreach lib $::env(GP_LIBS) {
  read_liberty $lib
}
read_db $::env(GP_DB)
read_spef $::env(GP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GP_SDC)
set_propagated_clock [all_clocks]

proc gate_above { net } {
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      return $inst
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

set gated {}
set ungated {}
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_slgcp_* $master] } {
    lappend gate_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^sg13g2_s?df} $master] } {
    continue
  }
  set data [get_pins -quiet [$inst getName]/D]
  if { $data eq "" } {
    continue
  }
  if { [gate_above [$clock getNet]] ne "NULL" } {
    lappend gated $data
  } else {
    lappend ungated $data
  }
}
if { $gate_pins eq {} || $gated eq {} || $ungated eq {} } {
  error "gated_paths: [llength $gate_pins] gates, [llength $gated] gated and [llength $ungated] ungated registers"
}
puts "GATED PATHS [file tail $::env(GP_DB)]: [llength $gate_pins] clock gates, [llength $gated] gated and\
  [llength $ungated] ungated registers"
foreach {label pins} [list "gated registers" $gated "ungated registers" $ungated \
  "gating checks" [concat {*}$gate_pins]] {
  foreach delay {max min} {
    puts "== worst $delay, $label"
    report_checks -path_delay $delay -to $pins -format end -group_path_count 3 -digits 3
  }
}
report_checks -path_delay max -to $gated -digits 3 -fields {cap slew}
