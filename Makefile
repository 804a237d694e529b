SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

.PHONY: all test model-test cases-check lane-function chip-function lane-early chip-early latency signoff clean-signoff

all: lane-place chip-place

include flow/lane/lane.mk
include flow/chip/chip.mk
include scripts/checks.mk
include scripts/reports.mk

# CI
# One command for CI and for a quick local check; it ends with the count line that CI reads.
test:
	bash scripts/run_steps.sh \
	  "model=$(MAKE) --no-print-directory model-test cases-check" \
	  "lane_function=$(MAKE) --no-print-directory lane-function" \
	  "chip_function=$(MAKE) --no-print-directory chip-function" \
	  "latency=$(MAKE) --no-print-directory latency" \
	  "xcheck=$(MAKE) --no-print-directory xcheck" \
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
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/lane.function

chip-function:
	signoff run signoff/chip.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/chip.function

# OWN CHECKS
# An own check that misses a target stands as a row of signoff/pending under its key, like sign-off's open items:
# exit status 2 of the check is a listed miss only while that row exists, and a row under a passing check fails.
latency:
	@bash scripts/run_latency.sh; status=$$?; \
	listed=0; grep -q '^latency_fixed ' signoff/pending 2>/dev/null && listed=1; \
	if [ $$status -eq 2 ] && [ $$listed -eq 1 ]; then echo "latency: listed miss latency_fixed"; exit 0; fi; \
	if [ $$status -eq 0 ] && [ $$listed -eq 1 ]; then echo "latency: passes, so remove latency_fixed from signoff/pending"; exit 1; fi; \
	exit $$status

scan-flush-lane-placed: lane-global-place
	bash scripts/scan_flush.sh build/lane/global_place.odb dpp_lane scan_in scan_out

# EARLY CONSTRAINT CHECKS
lane-early: lane-global-place
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) --early build/lane/global_place.odb

chip-early: chip-synth
	signoff run signoff/chip.toml -j $(SIGNOFF_JOBS) --early build/chip/synth.v

clean-signoff:
	rm -rf build/signoff
