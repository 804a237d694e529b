.PHONY: xcheck xcheck-lane xcheck-chip scan-flush scan-flush-lane scan-flush-chip

# FOUR-STATE CHECK
xcheck: xcheck-lane xcheck-chip

xcheck-lane:
	bash scripts/xcheck.sh lane

xcheck-chip:
	bash scripts/xcheck.sh chip

# SCAN SHIFT
scan-flush: scan-flush-lane scan-flush-chip

scan-flush-lane: lane-place
	bash scripts/scan_flush.sh build/lane/placed.odb dpp_lane scan_in scan_out

# Chain 4 runs through the top alone. The lanes take their placed netlist as a model, which the lane run writes.
scan-flush-chip: chip-place scan-flush-lane
	bash scripts/scan_flush.sh build/chip/place.odb dpp_chip 'scan_in[4]' 'scan_out[4]' \
	  build/checks/scan_dpp_lane_placed_scan_out/netlist.v
