# Every pad stays, including those whose core side is read only once the
# scan chains are stitched
setattr -set keep 1 t:sg13g2_IOPad*

# RELEASE REGISTERS
# The lane-side copies of the release and resync and the mid-height pair
# share their data inputs, so synthesis would merge them into one flop. Split
# them into single bits and keep each, so that every copy can be placed.
set release_registers {dsk_control*/w:lane_rel dsk_control*/w:lane_resync %u dsk_control*/w:mid_height_* %u %ci1 t:* %i}
select -set release {*}$release_registers
select -assert-count 4 @release
simplemap @release
select -set release {*}$release_registers
select -assert-count 10 @release
setattr -set keep 1 @release
