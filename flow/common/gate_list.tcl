yosys -import

# RTL
# Read as synthesis reads it, with the kit's cells and the macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(GATE_LIBS)
set blackboxes {}
foreach module $::env(GATE_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(GATE_TOP) {*}$blackboxes \
  {*}$::env(GATE_RTL)
hierarchy -top $::env(GATE_TOP)

# WRAPPERS
# Each wrapper holds the gate cell and nothing else. The reader gives every instance a module of its own.
set wrappers [tee -q -s result.string select -list-mod clock_gate*]
foreach wrapper $wrappers {
  select -assert-count 1 $wrapper/t:*
  select -assert-count 1 $wrapper/t:sg13g2_slgcp_1
}

# INSTANCES
# Every wrapper instance of the design, with hierarchy separators written as dots
setattr -mod -set keep_hierarchy 1 clock_gate*
flatten
set names {}
foreach item [tee -q -s result.string select -list $::env(GATE_TOP)/t:clock_gate*] {
  set name [string range $item [string length "$::env(GATE_TOP)/"] end]
  lappend names [string map {/ .} $name]
}
set file [open $::env(GATE_LIST) w]
puts $file [join [lsort $names] "\n"]
close $file
log "clock_gate instances: [llength $names] in [llength $wrappers] wrapper modules"
