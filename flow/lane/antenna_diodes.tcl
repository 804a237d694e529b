# INPUT PORT DIODES
# The chip's wire to a lane input can collect charge for the gate behind the pin, which the lane's own antenna
# check never sees. A diode beside each input pin protects that gate, and the abstract lists its area.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$diode getWidth], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$diode getHeight], [$pin yMin])) }]
  set inst [odb::dbInst_create $block $diode port_diode_[regsub -all {[][]} [$bterm getName] _]]
  [$inst findITerm A] connect [$bterm getNet]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
check_placement
utl::info FLW 907 "Input port diodes: $count."
