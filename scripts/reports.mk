.PHONY: gray-report clock-report flat-timing

# INPUTS
# The placed databases with estimated wiring until the routed ones exist. A routed run names the final databases and
# one SPEF per corner, for example REPORT_LANE_DB=build/lane/final.odb REPORT_LANE_SPEF_slow=build/lane/views/dpp_lane_slow.spef
REPORT_DIR := build/reports
REPORT_LANE_DB ?= build/lane/placed.odb
REPORT_CHIP_DB ?= build/chip/place.odb
REPORT_LANE_VIEWS ?= build/lane/views
REPORT_CORNERS := slow fast
REPORT_OPENROAD := openroad -exit -no_init -threads 2

spef_for = $(if $(REPORT_$(1)_SPEF_$(2)),$(1)_SPEF=$(REPORT_$(1)_SPEF_$(2)))

# GRAY POINTER BUSES
# Each corner runs in its own session, also after the other one failed, and the target fails if either did.
gray-report:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	$(foreach corner,$(REPORT_CORNERS), \
	  LANE_DB=$(REPORT_LANE_DB) CHIP_DB=$(REPORT_CHIP_DB) CORNER=$(corner) $(call spef_for,LANE,$(corner)) \
	    $(REPORT_OPENROAD) -log $(REPORT_DIR)/gray_$(corner).rpt scripts/report_gray.tcl > /dev/null || status=$$?; \
	  tail -n 1 $(REPORT_DIR)/gray_$(corner).rpt;) \
	echo $$status > $(REPORT_DIR)/gray.status; \
	exit $$status

# CLOCK SKEW AND INSERTION
# The lane session writes its own insertion, and the chip session adds it to each copy's port arrival.
clock-report:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	$(foreach corner,$(REPORT_CORNERS), \
	  rm -f $(REPORT_DIR)/lane_insertion_$(corner).txt $(REPORT_DIR)/clocks_$(corner).rpt; \
	  LANE_DB=$(REPORT_LANE_DB) CORNER=$(corner) LANE_INSERTION=$(REPORT_DIR)/lane_insertion_$(corner).txt \
	    $(call spef_for,LANE,$(corner)) \
	    $(REPORT_OPENROAD) -log $(REPORT_DIR)/clocks_lane_$(corner).rpt scripts/report_clocks.tcl > /dev/null || status=$$?; \
	  tail -n 1 $(REPORT_DIR)/clocks_lane_$(corner).rpt; \
	  if [ -f $(REPORT_DIR)/lane_insertion_$(corner).txt ]; then \
	    CHIP_DB=$(REPORT_CHIP_DB) CORNER=$(corner) LANE_INSERTION=$(REPORT_DIR)/lane_insertion_$(corner).txt \
	      LANE_VIEWS=$(REPORT_LANE_VIEWS) $(call spef_for,CHIP,$(corner)) \
	      $(REPORT_OPENROAD) -log $(REPORT_DIR)/clocks_$(corner).rpt scripts/report_clocks.tcl > /dev/null || status=$$?; \
	    tail -n 1 $(REPORT_DIR)/clocks_$(corner).rpt; \
	  fi;) \
	echo $$status > $(REPORT_DIR)/clocks.status; \
	exit $$status

# FLAT TIMING
# Both netlists are written from the databases, and each lane copy takes the lane's parasitics under its own path.
# Without SPEF files for both levels and both corners the placement wiring is estimated.
REPORT_SPEFS := $(strip $(foreach corner,$(REPORT_CORNERS),$(REPORT_CHIP_SPEF_$(corner)) $(REPORT_LANE_SPEF_$(corner))))

flat-timing:
	@mkdir -p $(REPORT_DIR)
	@bash scripts/flat_timing.sh $(REPORT_DIR)/flat $(REPORT_CHIP_DB) $(REPORT_LANE_DB) $(REPORT_LANE_VIEWS) $(REPORT_SPEFS); \
	status=$$?; echo $$status > $(REPORT_DIR)/flat.status; exit $$status
