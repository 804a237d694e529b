source $::env(LANE_COMMON)/scan.tcl

# SCAN FLOPS
scan_insert_flops scan_en
