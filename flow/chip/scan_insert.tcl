source $::env(CHIP_COMMON)/scan.tcl

# SCAN FLOPS
scan_insert_flops scan_en

# scan_insert_flops joins the enables to the scan_en port's own net, which at
# the chip is the pad's outer side: move them to the pad's core output.
set block [ord::get_db_block]
set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set moved 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE"} continue
  $iterm disconnect
  $iterm connect $enable_net
  incr moved
}
utl::info CHIP 10 "Scan enables moved to the scan_en pad's core output: $moved"
