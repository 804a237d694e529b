# SETUP REPAIR
# Global placement runs without its timing-driven mode, whose rebuffering
# stops with RSZ-2008 on the core reset net, so setup is repaired here on the
# legal placement, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# repair_timing strings dozens of rebuffer cells along some side paths and
# then fails on them: take out every one that a rebuffer drives.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "Removing [llength $chained] chained rebuffer cells"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

# A second round, after the slews that the first one left, closes the long
# nets between the lanes' event buffers and the merger.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
