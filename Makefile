SHELL := /bin/bash
SIGNOFF_JOBS ?= 8
# The Python that has the klayout module (the machine image sets it; this is its place there).
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all test model-test cases-check lane-function chip-function lane-early chip-early latency signoff signoff-chip clean-signoff

all: lane-place chip-place

include flow/lane/lane.mk
include flow/chip/chip.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/handoff.mk
include scripts/power.mk

# CI
# One command for CI and for a quick local check; it ends with the count line that CI reads.
test:
	bash scripts/run_steps.sh \
	  "model=$(MAKE) --no-print-directory model-test cases-check" \
	  "lane_function=$(MAKE) --no-print-directory lane-function" \
	  "chip_function=$(MAKE) --no-print-directory chip-function" \
	  "latency=$(MAKE) --no-print-directory latency" \
	  "xcheck=$(MAKE) --no-print-directory xcheck" \
	  "antenna_selftest=$(MAKE) --no-print-directory antenna-strict-selftest" \
	  "gates_open=$(MAKE) --no-print-directory gates-open" \
	  "lane_flow=$(MAKE) --no-print-directory lane-global-place" \
	  "lane_scan=$(MAKE) --no-print-directory scan-flush-lane-placed" \
	  "lane_early=$(MAKE) --no-print-directory lane-early" \
	  "chip_early=$(MAKE) --no-print-directory chip-early"

# MODEL AND CASES
model-test:
	python3 -m unittest discover -s model -v

# The cases are generated files: regenerate them and fail when the committed copy differs.
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# FUNCTION
lane-function:
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/lane.function

chip-function:
	signoff run signoff/chip.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/chip.function

# OWN CHECKS
# A measured miss of an own check (exit 2) passes only while signoff/pending lists its key.
latency:
	bash scripts/own_check.sh latency_fixed bash scripts/run_latency.sh

scan-flush-lane-placed: lane-global-place
	bash scripts/scan_flush.sh build/lane/global_place.odb dpp_lane scan_in scan_out

# EARLY CONSTRAINT CHECKS
lane-early: lane-global-place
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) --early build/lane/global_place.odb

chip-early: chip-synth
	signoff run signoff/chip.toml -j $(SIGNOFF_JOBS) --early build/chip/synth.v

clean-signoff:
	rm -rf build/signoff

# FULL SIGN-OFF
# Rebuilds both levels to GDS and their views and signs them off, in phases whose steps run side by side, each with
# its own output folder and a pinned thread count:
#   1. the lane to its views (8 threads);
#   2. the lane's sign-off (4 jobs) beside the chip build on the lane's views (8 threads) and the lane's scan flush;
#   3. the chip's sign-off (8 jobs), whose levels checks read the lane's run in build/signoff/lane, beside the
#      stricter antenna check on the chip's GDS (4 threads);
#   4. the project's own checks on the netlists and parasitics that sign-off wrote from the final databases, whose
#      instance names match their SPEF: the scan flushes, the four-state check, the latency bench, and the Gray,
#      clock and flat timing reports;
#   5. the hand-off views of the lane and the chip, gathered from that build, and their check.
# The run prints each step's wall time and ends with one count line.
FINAL_REPORTS := REPORT_LANE=build/signoff/lane/layout/final.v REPORT_CHIP=build/signoff/chip/layout/final.v \
  REPORT_LANE_SPEF_slow=build/signoff/lane/parasitics/slow_1p08V_125C.spef \
  REPORT_LANE_SPEF_fast=build/signoff/lane/parasitics/fast_1p32V_m40C.spef \
  REPORT_CHIP_SPEF_slow=build/signoff/chip/parasitics/slow_1p08V_125C.spef \
  REPORT_CHIP_SPEF_fast=build/signoff/chip/parasitics/fast_1p32V_m40C.spef
SCAN_LANE_MODEL := build/checks/scan_dpp_lane_final_scan_out/netlist.v

# Phases 3 to 5, shared by the full run and its chip half
CHIP_SIGNOFF_PHASES = \
  "chip_signoff=signoff run signoff/chip.toml -j 8" \
  "antenna_strict=$(MAKE) --no-print-directory antenna-strict ANTENNA_THREADS=4" \
  -- \
  "scan_chip=bash scripts/scan_flush.sh build/chip/final.odb dpp_chip 'scan_in[4]' 'scan_out[4]' $(SCAN_LANE_MODEL)" \
  $(foreach chain,0 1 2 3,"scan_chip_lane$(chain)=bash scripts/scan_flush.sh build/chip/final.odb dpp_chip 'scan_in[$(chain)]' 'scan_out[$(chain)]' $(SCAN_LANE_MODEL)") \
  "latency=$(MAKE) --no-print-directory latency" \
  "xcheck=$(MAKE) --no-print-directory xcheck" \
  "gray=bash scripts/own_check.sh gray_buses --status-file build/reports/gray.status $(MAKE) --no-print-directory gray-report $(FINAL_REPORTS)" \
  "clocks=bash scripts/own_check.sh clock_targets --status-file build/reports/clocks.status $(MAKE) --no-print-directory clock-report $(FINAL_REPORTS)" \
  "flat_timing=bash scripts/own_check.sh flat_timing --status-file build/reports/timing.status $(MAKE) --no-print-directory flat-timing $(FINAL_REPORTS)" \
  -- \
  "handoff=$(MAKE) --no-print-directory handoff handoff-selftest"

signoff:
	LOG_DIR=build/signoff_run bash scripts/run_phases.sh \
	  "lane_build=$(MAKE) --no-print-directory lane-views" \
	  -- \
	  "lane_signoff=signoff run signoff/lane.toml -j 4" \
	  "chip_build=$(MAKE) --no-print-directory chip-final" \
	  "scan_lane=bash scripts/scan_flush.sh build/lane/final.odb dpp_lane scan_in scan_out" \
	  -- \
	  $(CHIP_SIGNOFF_PHASES)

# The chip's half of the run, on a tree whose lane is built and signed off: the chip build, then phases 3 to 5.
signoff-chip:
	LOG_DIR=build/signoff_run_chip bash scripts/run_phases.sh \
	  "chip_build=$(MAKE) --no-print-directory chip-final" \
	  -- \
	  $(CHIP_SIGNOFF_PHASES)
