source $::env(LANE_COMMON)/scan.tcl

# SCAN CHAIN
# Stitched once the flops have places, in strips of four rows.
scan_stitch scan_in scan_out {*.meta$*} 15.12

# CLOCK GATES
source $::env(LANE_COMMON)/place_gates.tcl
