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

# STRICTER ANTENNA CHECK
# The kit's antenna deck with a diode counted only where the gate's net joins it (see scripts/antenna_strict.sh),
# on the chip's final GDS, where the lanes' nets cross their edges. The chip took 54 minutes at four threads, so the
# time-out is two hours.
ANTENNA_DIR := build/checks/antenna_strict
.PHONY: antenna-strict antenna-strict-selftest

antenna-strict: chip-final
	ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT) ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/own_check.sh antenna_strict \
	  bash scripts/antenna_strict.sh build/chip/final.gds dpp_chip $(ANTENNA_DIR)
ANTENNA_TIMEOUT ?= 7200
ANTENNA_THREADS ?= 4

# The check must fail on a gate joined to a large plate without a diode, and pass on the same gate with a small pad.
antenna-strict-selftest:
	@mkdir -p build/checks/antenna_selftest
	$(PYTHON_EXE) tests/antenna/make_gds.py build/checks/antenna_selftest
	bash scripts/antenna_strict.sh build/checks/antenna_selftest/bad.gds antenna_probe build/checks/antenna_selftest/bad; \
	  status=$$?; [ $$status -eq 2 ] || { echo "self-test: the bad GDS gave status $$status, not 2"; exit 1; }
	bash scripts/antenna_strict.sh build/checks/antenna_selftest/good.gds antenna_probe build/checks/antenna_selftest/good
	@echo "self-test: the strict antenna check fails on the bad GDS and passes on the good one"
