source $::env(CHIP_COMMON)/scan.tcl

# CHAIN 4
# Through every flop of the top once they have places, in strips of four rows
scan_stitch {scan_in[4]} {scan_out[4]} {*/meta$*} 15.12

# scan_stitch takes both ends from the ports, which at the chip are the pads'
# outer sides: move the ends to the pads' core pins.
set block [ord::get_db_block]
set in_pad [[$block findInst u_pad_scan_in_4] findITerm p2c]
set in_net [$in_pad getNet]
if {$in_net eq "NULL"} {
  set in_net [odb::dbNet_create $block scan_in_int_4]
  $in_pad connect $in_net
}
foreach iterm [[[$block findBTerm {scan_in[4]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCD"} continue
  $iterm disconnect
  $iterm connect $in_net
}

set out_port [$block findBTerm {scan_out[4]}]
set chain_net [$out_port getNet]
set out_pad [$block findInst u_pad_scan_out_4]
set out_pad_core [$out_pad findITerm c2p]
set tie_net [$out_pad_core getNet]
$out_port disconnect
$out_port connect [[$out_pad findITerm pad] getNet]
$out_pad_core disconnect
if {$tie_net ne "NULL"} {
  scan_remove_tie $tie_net
}
$out_pad_core connect $chain_net

# CLOCK GATES
source $::env(CHIP_COMMON)/place_gates.tcl
