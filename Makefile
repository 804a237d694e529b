SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

.PHONY: all test model-test cases-check lane-function chip-function lane-early chip-early latency signoff clean-signoff

all: lane-place chip-place

include flow/lane/lane.mk
include flow/chip/chip.mk

# CI
# One command for CI and for a quick local check; it ends with the count line that CI reads.
test:
	bash scripts/run_steps.sh \
	  "model=$(MAKE) --no-print-directory model-test cases-check" \
	  "lane_function=$(MAKE) --no-print-directory lane-function" \
	  "chip_function=$(MAKE) --no-print-directory chip-function" \
	  "latency=bash scripts/run_latency.sh" \
	  "lane_flow=$(MAKE) --no-print-directory lane-global-place" \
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

latency:
	bash scripts/run_latency.sh

# EARLY CONSTRAINT CHECKS
lane-early: lane-global-place
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) --early build/lane/global_place.odb

chip-early: chip-synth
	signoff run signoff/chip.toml -j $(SIGNOFF_JOBS) --early build/chip/synth.v

clean-signoff:
	rm -rf build/signoff
