.PHONY: directed-tests gates-open quiet-power power-estimate gate-table

# DIRECTED TESTS AND GATES-OPEN COMPARISON
directed-tests:
	bash scripts/directed_tests.sh gated
	bash scripts/directed_tests.sh open

# Every locked bench run, the quiet benches and the directed tests, on the gated RTL and on a build whose clock
# gates pass the clock straight through, compared port by port in every cycle.
gates-open:
	bash scripts/gates_open_compare.sh

# POWER
# The quiet workload on the built databases of both levels, by the sign-off command's own power check.
quiet-power:
	bash scripts/power/quiet_power.sh

# The estimate needs release 1.0 built and its power checked: RELEASE_TREE is a checkout of 0d5893b whose build
# holds signoff/lane and signoff/chip from `signoff run --only power`.
RELEASE_TREE ?= ../release-1.0
power-estimate:
	bash scripts/power/load_duty.sh lane 0d5893b
	bash scripts/power/load_duty.sh chip 0d5893b
	bash scripts/power/breakdown.sh lane $(RELEASE_TREE)/build
	bash scripts/power/breakdown.sh chip $(RELEASE_TREE)/build
	python3 scripts/power/estimate.py
	cp build/power/estimate.rst doc/power_estimate.inc

# One row for each clock gate of the current RTL: flops served, enable, duty on the bench workload and the
# saving expected from release 1.0's figures (needs the breakdown that power-estimate writes).
gate-table:
	bash scripts/power/gate_table.sh
	cp build/power/gate_table.rst doc/gate_table.inc
