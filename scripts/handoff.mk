.PHONY: handoff handoff-check handoff-selftest

# HAND-OFF
# Gathers the views of both levels from a built and signed-off build, and rebuilds nothing. HANDOFF_CHIP_BUILD and
# HANDOFF_CHIP_SIGNOFF point it at another chip build and its sign-off folder.
HANDOFF_DIR := build/handoff
HANDOFF_CHIP_BUILD ?= build/chip
HANDOFF_CHIP_SIGNOFF ?= build/signoff/chip

handoff:
	HANDOFF_CHIP_BUILD=$(HANDOFF_CHIP_BUILD) HANDOFF_CHIP_SIGNOFF=$(HANDOFF_CHIP_SIGNOFF) bash scripts/handoff.sh $(HANDOFF_DIR)
	python3 scripts/check_handoff.py $(HANDOFF_DIR)

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF_DIR)

# The check must fail on a pin order with one pin removed (under fresh checksums) and on a truncated file.
handoff-selftest:
	python3 scripts/check_handoff.py --selftest $(HANDOFF_DIR) build/handoff_selftest
