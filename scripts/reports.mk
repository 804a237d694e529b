.PHONY: gray-report clock-report flat-timing

# INPUTS
# Each report times the chip with every lane copy linked in flat, one mode and one corner a session. Without SPEF
# files the placed databases are read and their wiring is estimated. A routed run names each level's netlist and one
# SPEF per level and corner, as the sign-off target does with the netlists and parasitics that sign-off wrote.
REPORT_DIR := build/reports
REPORT_LANE ?= build/lane/placed.odb
REPORT_CHIP ?= build/chip/place.odb
REPORT_SPEFS = $(strip $(foreach corner,slow fast,$(REPORT_CHIP_SPEF_$(corner)) $(REPORT_LANE_SPEF_$(corner))))
REPORT_INPUTS = $(REPORT_CHIP) $(REPORT_LANE) $(REPORT_SPEFS)

# The status goes to a file as well, since make turns every failing recipe into status 2.
define run_report
	@mkdir -p $(REPORT_DIR)
	@bash scripts/flat_timing.sh $(1) $(REPORT_DIR)/$(1) $(REPORT_INPUTS); \
	status=$$?; echo $$status > $(REPORT_DIR)/$(1).status; exit $$status
endef

# GRAY POINTER BUSES
gray-report:
	$(call run_report,gray)

# CLOCK SKEW AND INSERTION
clock-report:
	$(call run_report,clocks)

# FLAT TIMING
flat-timing:
	$(call run_report,timing)
