.PHONY: handoff handoff-check handoff-selftest

# HAND-OFF
# Gathers the views of both levels from a built and signed-off build, and rebuilds nothing.
HANDOFF_DIR := build/handoff

handoff:
	bash scripts/handoff.sh $(HANDOFF_DIR)
	python3 scripts/check_handoff.py $(HANDOFF_DIR)

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF_DIR)

# The check must fail on a pin order with one pin removed (under fresh checksums) and on a truncated file.
handoff-selftest:
	python3 scripts/check_handoff.py --selftest $(HANDOFF_DIR) build/handoff_selftest
