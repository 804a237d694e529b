# FUNCTIONAL ECO 1 ON RELEASE 1.2
# The patch applies to a copy of the sources in build/eco1/src, whose RTL is synthesized by the chip's synthesis
# script, and eco/patch.tcl brings release 1.2's final database to that netlist. Timing rounds of the chip's ECO
# follow, then the chip's final stage. Each stage keeps the hash of its inputs' content, as the chip flow does.
ECO1_BUILD := $(CHIP_ROOT)/build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_PATCH := $(CHIP_ROOT)/eco/eco1.patch
ECO1_RESULTS := $(ECO1_BUILD)/orfs/results/ihp-sg13g2/chip/base
ECO1_TOP_RTL = $(wildcard $(ECO1_SOURCE)/rtl/top/*.sv)
ECO1_COPIED := rtl tb tests scripts designs

ECO1_SOURCE_INPUTS := $(ECO1_PATCH) $(sort $(shell cd $(CHIP_ROOT) && git ls-files $(ECO1_COPIED) 2>/dev/null))
ECO1_SYNTH_INPUTS = $(ECO1_BUILD)/src.done $(ECO1_TOP_RTL) $(CHIP_SDC) $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/synth.tcl \
  $(CHIP_FLOW)/scan_insert.tcl $(CHIP_ROOT)/flow/common/scan.tcl $(CHIP_LANE_VIEWS)
ECO1_PATCH_INPUTS = $(CHIP_BUILD)/final.odb $(ECO1_BUILD)/synth.v $(addprefix $(CHIP_ROOT)/eco/,patch.tcl cone_patch.py eco.mk)
ECO1_ECO_INPUTS = $(ECO1_BUILD)/patch.odb $(CHIP_ROOT)/flow/common/eco.tcl $(CHIP_ROOT)/flow/common/hold_sinks.tcl \
  $(CHIP_SDC) $(CHIP_ROOT)/eco/eco.mk
ECO1_FINAL_INPUTS = $(ECO1_BUILD)/eco.odb $(CHIP_FLOW)/layout.mk $(CHIP_FLOW)/fill_gds.py $(CHIP_ROOT)/build/lane/final.gds

$(ECO1_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@cd $(CHIP_ROOT) && cat $(ECO1_$(shell echo $* | tr a-z A-Z)_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/synth.hash: $(ECO1_BUILD)/src.done
$(ECO1_BUILD)/patch.hash: $(CHIP_BUILD)/final.odb $(ECO1_BUILD)/synth.v
$(ECO1_BUILD)/eco.hash: $(ECO1_BUILD)/patch.odb
$(ECO1_BUILD)/final.hash: $(ECO1_BUILD)/eco.odb

ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CHIP_FLOW)/config.mk WORK_HOME=$(ECO1_BUILD)/orfs \
  LANE_VIEWS=$(CHIP_LANE_DIR) CHIP_TOP_RTL="$(ECO1_TOP_RTL)"

.PHONY: eco1-source eco1-test eco1-synth eco1-patch eco1-eco eco1-final eco1-function

# PATCHED SOURCES
$(ECO1_BUILD)/src.done: $(ECO1_BUILD)/source.hash
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cd $(CHIP_ROOT) && cp -a --parents $(shell cd $(CHIP_ROOT) && git ls-files $(ECO1_COPIED)) $(ECO1_SOURCE)/
	cd $(ECO1_SOURCE) && patch -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

eco1-source: $(ECO1_BUILD)/src.done

# THE NEW TEST ON BOTH RTLS
# reset_cut must pass on the patched RTL and fail on release 1.2's. ECO1_FROZEN_RTL=build/eco1/src/rtl shows the
# check failing when the RTL that should fail does not.
ECO1_FROZEN_RTL ?= $(CHIP_ROOT)/rtl

eco1-test: $(ECO1_BUILD)/src.done
	cd $(ECO1_SOURCE) && bash scripts/directed_tests.sh --name eco1 gated
	mkdir -p $(ECO1_SOURCE)/build/directed
	cd $(ECO1_SOURCE) && bash scripts/directed_tests.sh --rtl $(abspath $(ECO1_FROZEN_RTL)) --name release_1_2 gated \
	  > build/directed/release_1_2.log 2>&1; status=$$?; cat build/directed/release_1_2.log; \
	  grep -q '^FAIL  chip_reset_cut ' build/directed/release_1_2.log || \
	    { echo "reset_cut did not fail on release 1.2's RTL (status $$status)"; exit 1; }; \
	  ! grep '^FAIL' build/directed/release_1_2.log | grep -v -q '^FAIL  chip_reset_cut ' || \
	    { echo "a test other than reset_cut failed on release 1.2's RTL"; exit 1; }

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.hash
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

eco1-synth: $(ECO1_BUILD)/synth.v

# NETLIST PATCH, PLACEMENT AND ROUTING
$(ECO1_BUILD)/patch.odb: $(ECO1_BUILD)/patch.hash
	ECO_INPUT=$(CHIP_BUILD)/final.odb ECO_NETLIST=$(ECO1_BUILD)/synth.v ECO_OUTPUT=$@.new ECO_PREFIX=eco1_ \
	  ECO_DIR=$(CHIP_ROOT)/eco $(ECO1_ORFS) run RUN_SCRIPT=$(CHIP_ROOT)/eco/patch.tcl RUN_LOG_NAME_STEM=7_1_patch
	mv -f $@.new $@

eco1-patch: $(ECO1_BUILD)/patch.odb

# TIMING ROUNDS
# The chip ECO's rounds (flow/common/eco.tcl) on the patched database: slew, load and setup in func at the slow
# corner, hold in func and then in shift at the fast corner. A round that finds nothing to repair changes nothing.
$(ECO1_BUILD)/eco.odb: $(ECO1_BUILD)/eco.hash
	ECO_INPUT=$(ECO1_BUILD)/patch.odb ECO_SDC=$(CHIP_ROOT)/constraints/chip_func.sdc ECO_OUTPUT=$(ECO1_BUILD)/eco_func.odb \
	  ECO_STEPS="drivers setup" ECO_SETUP_MARGIN=0.05 ECO_CAP_MARGIN=20 ECO_SETUP_SEQUENCE=sizeup,swap,buffer \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CHIP_ROOT)/flow/common/eco.tcl CORNERS=slow \
	  'DONT_USE_CELLS=$(CHIP_ECO_DONT_USE)' RUN_LOG_NAME_STEM=7_2_eco_func
	ECO_INPUT=$(ECO1_BUILD)/eco_func.odb ECO_SDC=$(CHIP_ROOT)/constraints/chip_func.sdc ECO_OUTPUT=$(ECO1_BUILD)/eco_hold.odb \
	  ECO_STEPS="hold" ECO_HOLD_MARGIN=0.05 ECO_HOLD_AT_SINK=1 $(ECO1_ORFS) run RUN_SCRIPT=$(CHIP_ROOT)/flow/common/eco.tcl \
	  CORNERS=fast RUN_LOG_NAME_STEM=7_3_eco_hold
	ECO_INPUT=$(ECO1_BUILD)/eco_hold.odb ECO_SDC=$(CHIP_ROOT)/constraints/chip_shift.sdc ECO_OUTPUT=$@.new \
	  ECO_STEPS="hold" ECO_HOLD_MARGIN=0.05 ECO_HOLD_AT_SINK=1 $(ECO1_ORFS) run RUN_SCRIPT=$(CHIP_ROOT)/flow/common/eco.tcl \
	  CORNERS=fast RUN_LOG_NAME_STEM=7_4_eco_shift
	mv -f $@.new $@

eco1-eco: $(ECO1_BUILD)/eco.odb

# FINAL DATABASE AND GDS
# As the chip's final stage, from the results folder of this ECO.
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.hash
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_BUILD)/eco.odb $(ECO1_RESULTS)/5_route.odb
	cp $(CHIP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(ECO1_RESULTS)/6_final.def); \
	$(CHIP_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$(ECO1_BUILD)/sealed.gds -rd width=$${die#* } -rd height=$${die% *}
	$(CHIP_KLAYOUT) -r $(CHIP_FLOW)/fill_gds.py -rd input=$(ECO1_BUILD)/sealed.gds -rd output=$(ECO1_BUILD)/final.gds \
	  | tee $(ECO1_BUILD)/fill.log
	cp $(ECO1_RESULTS)/6_final.odb $@
	for corner in slow fast; do \
	  CHIP_DB=$@ CHIP_SPEF=$(ECO1_RESULTS)/6_final.spef CHIP_CORNER=$$corner $(CHIP_REPORT) \
	    -log $(ECO1_BUILD)/clock_final_$$corner.rpt $(CHIP_FLOW)/clock_report.tcl || exit 1; \
	  CHIP_DB=$@ CHIP_SPEF=$(ECO1_RESULTS)/6_final.spef CHIP_CORNER=$$corner $(CHIP_REPORT) \
	    -log $(ECO1_BUILD)/timing_final_$$corner.rpt $(CHIP_FLOW)/report_timing.tcl || exit 1; \
	done

eco1-final: $(ECO1_BUILD)/final.odb

# FUNCTION OF THE PATCHED RTL
eco1-function: $(ECO1_BUILD)/src.done
	signoff run eco/chip_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/chip_eco1.function

# OWN CHECKS ON THE ECO'D CHIP
# As on release 1.2's chip, with their output in folders of their own.
ECO1_CHECKS := build/checks/eco1
ECO1_REPORTS := REPORT_DIR=build/reports_eco1 REPORT_LANE=build/signoff/lane/layout/final.v \
  REPORT_CHIP=build/signoff/chip_eco1/layout/final.v \
  REPORT_LANE_SPEF_slow=build/signoff/lane/parasitics/slow_1p08V_125C.spef \
  REPORT_LANE_SPEF_fast=build/signoff/lane/parasitics/fast_1p32V_m40C.spef \
  REPORT_CHIP_SPEF_slow=build/signoff/chip_eco1/parasitics/slow_1p08V_125C.spef \
  REPORT_CHIP_SPEF_fast=build/signoff/chip_eco1/parasitics/fast_1p32V_m40C.spef
.PHONY: eco1-antenna-strict eco1-xcheck eco1-scan-flush eco1-picture

# The GDS is taken as it stands, since make signoff runs this beside the chip's check, which checks the builds.
eco1-antenna-strict:
	ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT) ANTENNA_THREADS=3 bash scripts/own_check.sh antenna_strict \
	  bash scripts/antenna_strict.sh build/eco1/final.gds dpp_chip $(ECO1_CHECKS)/antenna_strict

eco1-xcheck: eco1-source
	CHECK_DIR=$(ECO1_CHECKS) bash scripts/xcheck.sh chip build/eco1/src/rtl/top/cmd_rx.sv

eco1-scan-flush:
	for chain in 0 1 2 3 4; do \
	  CHECK_DIR=$(ECO1_CHECKS) bash scripts/scan_flush.sh build/eco1/final.odb dpp_chip "scan_in[$$chain]" "scan_out[$$chain]" \
	    $(SCAN_LANE_MODEL) || exit 1; \
	done

# PICTURE
# The ECO'd chip with the added cells (yellow) and the removed ones (cyan outline), whole and around the top's
# command receiver.
eco1-picture: $(ECO1_BUILD)/eco1_cells.png

$(ECO1_BUILD)/eco1_cells.png: $(ECO1_BUILD)/final.odb $(CHIP_FLOW)/picture.tcl $(CHIP_FLOW)/picture.py
	CHIP_DB=$< CHIP_BOXES=$(ECO1_BUILD)/eco1_cells.boxes CHIP_MARKS=$(ECO1_BUILD)/patch.odb.cells \
	  openroad -exit -no_init -threads 1 $(CHIP_FLOW)/picture.tcl
	$(PYTHON_EXE) $(CHIP_FLOW)/picture.py $(ECO1_BUILD)/eco1_cells.boxes $@
	PICTURE_WINDOW="1800 1700 2300 2300" $(PYTHON_EXE) $(CHIP_FLOW)/picture.py $(ECO1_BUILD)/eco1_cells.boxes \
	  $(ECO1_BUILD)/eco1_cells_zoom.png
