.PHONY: gray-report clock-report flat-timing

# INPUTS
# Each report times the chip with every lane copy linked in flat, one mode and one corner a session. By default the
# placed databases with their wiring estimated; a routed run names the final databases (or netlists) and one SPEF
# per level and corner, for example REPORT_LANE_SPEF_slow=build/signoff/lane/parasitics/slow_1p08V_125C.spef.
REPORT_DIR := build/reports
REPORT_LANE_DB ?= build/lane/placed.odb
REPORT_CHIP_DB ?= build/chip/place.odb
REPORT_SPEFS = $(strip $(foreach corner,slow fast,$(REPORT_CHIP_SPEF_$(corner)) $(REPORT_LANE_SPEF_$(corner))))
REPORT_INPUTS = $(REPORT_CHIP_DB) $(REPORT_LANE_DB) $(REPORT_SPEFS)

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
