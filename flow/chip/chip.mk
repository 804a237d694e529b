CHIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHIP_BUILD := $(CHIP_ROOT)/build/chip
CHIP_FLOW := $(CHIP_ROOT)/flow/chip
CHIP_RESULTS := $(CHIP_BUILD)/orfs/results/ihp-sg13g2/chip/base

# INPUTS
# The lane flow's abstract once it exists, until then the stand-in below
# made from the lane's port list
CHIP_LANE_DIR := $(if $(wildcard $(CHIP_ROOT)/build/lane/views/dpp_lane.lef),$(CHIP_ROOT)/build/lane/views,$(CHIP_BUILD)/lane_stub)
CHIP_TOP_RTL ?= $(wildcard $(CHIP_ROOT)/rtl/top/*.sv)
CHIP_RTL := $(wildcard $(CHIP_ROOT)/rtl/common/*.sv) $(CHIP_ROOT)/rtl/mem/sram_dp_256x32.sv $(CHIP_TOP_RTL)
CHIP_LANE_VIEWS := $(addprefix $(CHIP_LANE_DIR)/,dpp_lane.lef dpp_lane_slow.lib dpp_lane_typ.lib dpp_lane_fast.lib)
CHIP_SDC := $(CHIP_ROOT)/constraints/chip_func.sdc $(CHIP_ROOT)/constraints/chip_shift.sdc

CHIP_STUB_INPUTS := $(CHIP_ROOT)/rtl/lane/dpp_lane.sv $(CHIP_FLOW)/lane_stub.tcl
CHIP_GATE_SCRIPTS := $(addprefix $(CHIP_ROOT)/flow/common/,gate_list.tcl check_gates.tcl)
CHIP_SYNTH_INPUTS := $(CHIP_RTL) $(CHIP_SDC) $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/synth.tcl $(CHIP_FLOW)/scan_insert.tcl \
  $(CHIP_ROOT)/flow/common/scan.tcl $(CHIP_LANE_VIEWS) $(CHIP_GATE_SCRIPTS)
CHIP_FLOORPLAN_INPUTS := $(CHIP_BUILD)/synth.v $(CHIP_FLOW)/config.mk $(CHIP_LANE_VIEWS) \
  $(addprefix $(CHIP_FLOW)/,pad.tcl floorplan.tcl macro_place.tcl tapcell.tcl pdn.tcl) \
  $(addprefix $(CHIP_ROOT)/flow/common/,make_tracks.tcl fastroute.tcl)
CHIP_PLACE_INPUTS := $(CHIP_BUILD)/floorplan.odb $(CHIP_SDC) $(CHIP_FLOW)/config.mk $(CHIP_ROOT)/flow/common/place_gates.tcl \
  $(addprefix $(CHIP_FLOW)/,fences.tcl scan_stitch.tcl place.tcl check_place.tcl) $(CHIP_ROOT)/flow/common/scan.tcl
CHIP_CTS_INPUTS := $(CHIP_BUILD)/place.odb $(CHIP_SDC) $(CHIP_GATE_SCRIPTS) $(CHIP_ROOT)/flow/common/clock_fanout.tcl \
  $(addprefix $(CHIP_FLOW)/,layout.mk layer_rc.tcl clock_trunk.tcl cts.tcl shift_hold.tcl clock_report.tcl report_timing.tcl) \
  $(addprefix $(CHIP_ROOT)/flow/common/,balance_gates.tcl clock_gates.tcl hold_sinks.tcl)
CHIP_GRT_INPUTS := $(CHIP_BUILD)/cts.odb $(CHIP_FLOW)/layout.mk $(CHIP_FLOW)/layer_rc.tcl $(CHIP_FLOW)/global_route.tcl $(CHIP_GATE_SCRIPTS) \
  $(CHIP_FLOW)/antenna_repair.tcl \
  $(CHIP_ROOT)/flow/common/fastroute.tcl
CHIP_ROUTE_INPUTS := $(CHIP_BUILD)/grt.odb $(CHIP_FLOW)/layout.mk
CHIP_ECO_INPUTS := $(CHIP_BUILD)/routed.odb $(CHIP_SDC) $(CHIP_FLOW)/layout.mk $(CHIP_FLOW)/chip.mk $(CHIP_FLOW)/eco_hold.tcl \
  $(addprefix $(CHIP_ROOT)/flow/common/,eco.tcl hold_sinks.tcl fastroute.tcl)
CHIP_FINAL_INPUTS := $(CHIP_BUILD)/eco.odb $(CHIP_FLOW)/layout.mk $(CHIP_FLOW)/fill_gds.py $(CHIP_GATE_SCRIPTS) \
  $(CHIP_FLOW)/clock_report.tcl $(CHIP_FLOW)/report_timing.tcl $(CHIP_ROOT)/build/lane/final.gds \
  $(CHIP_ROOT)/flow/common/clock_gates.tcl

# CLOCK GATES
# The RTL's clock_gate instances in the top are held against each saved
# database as in the lane flow (flow/common/check_gates.tcl).
CHIP_GATES := $(CHIP_BUILD)/gates.txt
CHIP_GATE_LIST = GATE_TOP=dpp_chip GATE_LIST=$(CHIP_GATES) GATE_RTL="$(CHIP_RTL)" \
  GATE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(CHIP_LANE_DIR)/dpp_lane_slow.lib" \
  GATE_BLACKBOXES="RM_IHPSG13_2P_256x32_c2_bm_bist dpp_lane" \
  yosys -q -l $(CHIP_BUILD)/gate_list.log -c $(CHIP_ROOT)/flow/common/gate_list.tcl
define chip_check_gates
	GATE_DB=$(1) GATE_LIST=$(CHIP_GATES) GATE_NETLIST=$(CHIP_RESULTS)/1_2_yosys.v GATE_CLOCK_ROOT=u_pad_clk_core/p2c \
	  GATE_TEST_ENABLE=u_pad_scan_en/p2c $(2) \
	  openroad -exit -no_init -threads 1 -log $(CHIP_BUILD)/gates_$(notdir $(basename $(1))).log \
	  $(CHIP_ROOT)/flow/common/check_gates.tcl
endef

CHIP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CHIP_FLOW)/config.mk WORK_HOME=$(CHIP_BUILD)/orfs \
  LANE_VIEWS=$(CHIP_LANE_DIR) CHIP_TOP_RTL="$(CHIP_TOP_RTL)"

.PHONY: chip-stub chip-synth chip-floorplan chip-place chip-place-report chip-early-place chip-picture chip-gates-picture chip-cts chip-grt \
  chip-route chip-eco chip-final chip-signoff chip-clean FORCE

chip-synth: $(CHIP_BUILD)/synth.v
chip-floorplan: $(CHIP_BUILD)/floorplan.odb
chip-place: $(CHIP_BUILD)/place.odb

# CONTENT STAMPS
# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a touched but unchanged input
# redoes nothing.
$(CHIP_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $(CHIP_$(shell echo $* | tr a-z A-Z)_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_BUILD)/synth.hash: $(CHIP_LANE_VIEWS)
$(CHIP_BUILD)/floorplan.hash: $(CHIP_BUILD)/synth.v
$(CHIP_BUILD)/place.hash: $(CHIP_BUILD)/floorplan.odb
$(CHIP_BUILD)/cts.hash: $(CHIP_BUILD)/place.odb
$(CHIP_BUILD)/grt.hash: $(CHIP_BUILD)/cts.odb
$(CHIP_BUILD)/route.hash: $(CHIP_BUILD)/grt.odb
$(CHIP_BUILD)/eco.hash: $(CHIP_BUILD)/routed.odb
$(CHIP_BUILD)/final.hash: $(CHIP_BUILD)/eco.odb

# LANE STAND-IN
$(CHIP_BUILD)/lane_stub/dpp_lane.lef: $(CHIP_BUILD)/stub.hash
	tclsh $(CHIP_FLOW)/lane_stub.tcl $(CHIP_ROOT)/rtl/lane/dpp_lane.sv $(CHIP_BUILD)/lane_stub

$(addprefix $(CHIP_BUILD)/lane_stub/,dpp_lane_slow.lib dpp_lane_typ.lib dpp_lane_fast.lib): $(CHIP_BUILD)/lane_stub/dpp_lane.lef ;

chip-stub: $(CHIP_BUILD)/lane_stub/dpp_lane.lef

# SYNTHESIS
$(CHIP_BUILD)/synth.v: $(CHIP_BUILD)/synth.hash
	$(CHIP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(CHIP_GATE_LIST)
	$(call chip_check_gates,$(CHIP_RESULTS)/1_synth.odb)
	cp $(CHIP_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
# Pad ring, lanes and SRAMs, rows and power grid. scan_replace recreates
# every flop, so the committed SDC takes the place of the one written after it.
$(CHIP_BUILD)/floorplan.odb: $(CHIP_BUILD)/floorplan.hash
	cp $(CHIP_ROOT)/constraints/chip_func.sdc $(CHIP_RESULTS)/1_synth.sdc
	$(CHIP_ORFS) do-floorplan
	cp $(CHIP_RESULTS)/2_floorplan.odb $@

# PLACEMENT
# The committed SDC goes in again, so that a constraint change reaches the
# placement without a new floorplan.
$(CHIP_BUILD)/place.odb: $(CHIP_BUILD)/place.hash
	cp $(CHIP_ROOT)/constraints/chip_func.sdc $(CHIP_RESULTS)/2_floorplan.sdc
	$(CHIP_ORFS) do-place
	CHIP_DB=$(CHIP_RESULTS)/3_place.odb openroad -exit -no_init -threads 1 -log $(CHIP_BUILD)/check_place.log \
	  $(CHIP_FLOW)/check_place.tcl
	$(call chip_check_gates,$(CHIP_RESULTS)/3_place.odb)
	cp $(CHIP_RESULTS)/3_place.odb $@

# CLOCK TREE
# Trunk and taps by script, the tree below the register taps by the tree
# builder, then balancing and repair at both corners, and hold repair in
# shift. Clock and timing reports take one corner a session.
CHIP_REPORT = CHIP_SDC=$(CHIP_ROOT)/constraints/chip_func.sdc LANE_VIEWS=$(CHIP_LANE_DIR) \
  openroad -exit -no_init -threads 4

$(CHIP_BUILD)/cts.odb: $(CHIP_BUILD)/cts.hash
	cp $(CHIP_BUILD)/place.odb $(CHIP_RESULTS)/3_place.odb
	$(CHIP_ORFS) do-4_1_cts do-4_cts
	CHIP_DB=$(CHIP_RESULTS)/4_cts.odb CHIP_SHIFT_SDC=$(CHIP_ROOT)/constraints/chip_shift.sdc LANE_VIEWS=$(CHIP_LANE_DIR) \
	  openroad -exit -no_init -threads 8 -log $(CHIP_BUILD)/shift_hold.log $(CHIP_FLOW)/shift_hold.tcl
	for corner in slow fast; do \
	  CHIP_DB=$(CHIP_RESULTS)/4_cts.odb CHIP_CORNER=$$corner $(CHIP_REPORT) -log $(CHIP_BUILD)/clock_cts_$$corner.rpt \
	    $(CHIP_FLOW)/clock_report.tcl || exit 1; \
	  CHIP_DB=$(CHIP_RESULTS)/4_cts.odb CHIP_CORNER=$$corner $(CHIP_REPORT) -log $(CHIP_BUILD)/timing_cts_$$corner.rpt \
	    $(CHIP_FLOW)/report_timing.tcl || exit 1; \
	done
	$(call chip_check_gates,$(CHIP_RESULTS)/4_cts.odb,GATE_MAX_LOADS=8)
	cp $(CHIP_RESULTS)/4_cts.odb $@

# GLOBAL ROUTING
# Lane boundary diodes, global routing with repair, antenna repair. The
# repair here loads the slow corner alone: with both corners in one session
# the clk_ro paths read 2.3 ns short, and the repair spends its time on
# them. Hold at the fast corner was repaired with the tree.
$(CHIP_BUILD)/grt.odb: $(CHIP_BUILD)/grt.hash
	$(CHIP_ORFS) CORNERS=slow do-5_1_grt
	$(call chip_check_gates,$(CHIP_RESULTS)/5_1_grt.odb,GATE_MAX_LOADS=8)
	cp $(CHIP_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTING
# Global routing stops on any overflow, so this starts only from a clean one.
$(CHIP_BUILD)/routed.odb: $(CHIP_BUILD)/route.hash
	$(CHIP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(CHIP_RESULTS)/5_route.odb $@

# ECO ON THE ROUTED DATABASE
# Repair on the parasitics extracted from the routed database (flow/common/eco.tcl), with only the changed
# nets rerouted: slew, load and setup in func at the slow corner alone (the clk_ro latency mixes corners in
# one session), then hold and removal in shift at the fast corner. The func repair runs twice, since the
# first round sizes its new nets without wires: on the chip of e31550a it ended at -0.033 ns once rerouted
# and extracted, where its own estimate had been +0.002 ns. Slew and load misses on the extracted wires get a
# buffer at their driver in each round (drivers), and the lockup latch into clk_ro, which stands beside its
# launching flop, a buffer at its output (lockup).
CHIP_ECO = $(CHIP_ORFS) run RUN_SCRIPT=$(CHIP_ROOT)/flow/common/eco.tcl
# The shift rounds put their hold cells in front of the endpoints' pins first (flow/chip/eco_hold.tcl), so that no
# hold cell lands in a cone that also feeds a func endpoint: in make signoff run 11 the stock repair's cells in one
# SRAM data input's cone took func setup at a neighbouring flop from +0.072 ns to -0.423 ns.
CHIP_ECO_HOLD = $(CHIP_ORFS) run RUN_SCRIPT=$(CHIP_FLOW)/eco_hold.tcl
# A round's repair sizes the buffers it inserts on no wire at all, since their nets are routed only at the round's
# end ("EST-0027 no estimated parasitics"). In make signoff runs 3 and 4 the first round put sg13g2_buf_1 and buf_2
# on the test-enable net of the top's clock gates, which once routed carried 0.08 to 0.23 pF, 0.5 to 1.0 ns each:
# the gates' SCE pins missed setup by 0.062 ns after the round in run 3 and by 0.687 ns in run 4, where the second
# round left -0.539 ns. The func rounds therefore may use no buffer weaker than buf_4. DONT_USE_CELLS goes on the
# command line, since the platform's config overwrites it, so it repeats the platform's list and the chip's pads.
# The shift round times hold in shift alone and cannot see the ports' func maximum delay, which delay cells left
# at their drivers broke by 0.067 ns on scan_in[4] in make signoff run 7b. Its cells therefore stand at their
# sinks, as the tree stage's shift repair's do. A func round follows that may only size, swap pins and buffer
# (no delay cell, and no buffer removed), and a last shift round restores any hold that it took away.
CHIP_ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*

$(CHIP_BUILD)/eco.odb: $(CHIP_BUILD)/eco.hash
	ECO_INPUT=$(CHIP_BUILD)/routed.odb ECO_SDC=$(CHIP_RESULTS)/5_route.sdc ECO_OUTPUT=$(CHIP_BUILD)/eco_func.odb \
	  ECO_STEPS="lockup drivers design setup" ECO_SETUP_MARGIN=0.1 ECO_CAP_MARGIN=20 $(CHIP_ECO) CORNERS=slow \
	  'DONT_USE_CELLS=$(CHIP_ECO_DONT_USE)' RUN_LOG_NAME_STEM=5_4_eco_func
	ECO_INPUT=$(CHIP_BUILD)/eco_func.odb ECO_SDC=$(CHIP_RESULTS)/5_route.sdc ECO_OUTPUT=$(CHIP_BUILD)/eco_func_2.odb \
	  ECO_STEPS="drivers design setup" ECO_SETUP_MARGIN=0.1 ECO_CAP_MARGIN=20 $(CHIP_ECO) CORNERS=slow \
	  'DONT_USE_CELLS=$(CHIP_ECO_DONT_USE)' RUN_LOG_NAME_STEM=5_5_eco_func_2
	ECO_INPUT=$(CHIP_BUILD)/eco_func_2.odb ECO_SDC=$(CHIP_ROOT)/constraints/chip_shift.sdc ECO_OUTPUT=$(CHIP_BUILD)/eco_shift.odb \
	  ECO_STEPS="hold" ECO_HOLD_MARGIN=0.05 ECO_HOLD_AT_SINK=1 $(CHIP_ECO_HOLD) CORNERS=fast RUN_LOG_NAME_STEM=5_6_eco_shift
	ECO_INPUT=$(CHIP_BUILD)/eco_shift.odb ECO_SDC=$(CHIP_RESULTS)/5_route.sdc ECO_OUTPUT=$(CHIP_BUILD)/eco_func_3.odb \
	  ECO_STEPS="drivers setup" ECO_SETUP_MARGIN=0.05 ECO_CAP_MARGIN=20 ECO_SETUP_SEQUENCE=sizeup,swap,buffer \
	  $(CHIP_ECO) CORNERS=slow 'DONT_USE_CELLS=$(CHIP_ECO_DONT_USE)' RUN_LOG_NAME_STEM=5_7_eco_func_3
	ECO_INPUT=$(CHIP_BUILD)/eco_func_3.odb ECO_SDC=$(CHIP_ROOT)/constraints/chip_shift.sdc ECO_OUTPUT=$@.new \
	  ECO_STEPS="hold" ECO_HOLD_MARGIN=0.05 ECO_HOLD_AT_SINK=1 $(CHIP_ECO_HOLD) CORNERS=fast RUN_LOG_NAME_STEM=5_8_eco_shift_2
	mv -f $@.new $@

# FINAL DATABASE AND GDS
# The flow's GDS, then the kit's seal ring and a tiled fill in its top cell.
# sealring.py draws its width upright, so it takes the die's height there.
CHIP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(CHIP_BUILD)/final.odb: $(CHIP_BUILD)/final.hash
	cp $(CHIP_BUILD)/eco.odb $(CHIP_RESULTS)/5_route.odb
	$(CHIP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(CHIP_RESULTS)/6_final.def); \
	$(CHIP_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd input=$(CHIP_RESULTS)/6_final.gds -rd output=$(CHIP_BUILD)/sealed.gds -rd width=$${die#* } -rd height=$${die% *}
	$(CHIP_KLAYOUT) -r $(CHIP_FLOW)/fill_gds.py -rd input=$(CHIP_BUILD)/sealed.gds -rd output=$(CHIP_BUILD)/final.gds \
	  | tee $(CHIP_BUILD)/fill.log
	$(call chip_check_gates,$(CHIP_RESULTS)/6_final.odb,GATE_MAX_LOADS=8)
	cp $(CHIP_RESULTS)/6_final.odb $@
	for corner in slow fast; do \
	  CHIP_DB=$@ CHIP_SPEF=$(CHIP_RESULTS)/6_final.spef CHIP_CORNER=$$corner $(CHIP_REPORT) \
	    -log $(CHIP_BUILD)/clock_final_$$corner.rpt $(CHIP_FLOW)/clock_report.tcl || exit 1; \
	  CHIP_DB=$@ CHIP_SPEF=$(CHIP_RESULTS)/6_final.spef CHIP_CORNER=$$corner $(CHIP_REPORT) \
	    -log $(CHIP_BUILD)/timing_final_$$corner.rpt $(CHIP_FLOW)/report_timing.tcl || exit 1; \
	done

chip-cts: $(CHIP_BUILD)/cts.odb
chip-grt: $(CHIP_BUILD)/grt.odb
chip-route: $(CHIP_BUILD)/routed.odb
chip-eco: $(CHIP_BUILD)/eco.odb
chip-final: $(CHIP_BUILD)/final.odb

chip-signoff: $(CHIP_BUILD)/final.odb
	cd $(CHIP_ROOT) && signoff run signoff/chip.toml -j 4 --out build/signoff/chip.full

# PLACED DESIGN
chip-place-report: $(CHIP_BUILD)/place.odb
	CHIP_DB=$(CHIP_BUILD)/place.odb CHIP_SDC=$(CHIP_ROOT)/constraints/chip_func.sdc LANE_VIEWS=$(CHIP_LANE_DIR) \
	  openroad -exit -no_init -threads 4 -log $(CHIP_BUILD)/place_timing.rpt $(CHIP_FLOW)/report_place.tcl

chip-early-place: $(CHIP_BUILD)/place.odb
	cd $(CHIP_ROOT) && signoff run signoff/chip.toml -j 4 --early build/chip/place.odb --out build/chip/early_place

chip-picture: $(CHIP_BUILD)/chip_placed.png

$(CHIP_BUILD)/chip_placed.png: $(CHIP_BUILD)/place.odb $(CHIP_FLOW)/picture.tcl $(CHIP_FLOW)/picture.py
	CHIP_DB=$< CHIP_BOXES=$(CHIP_BUILD)/chip_placed.boxes openroad -exit -no_init -threads 1 $(CHIP_FLOW)/picture.tcl
	$(PYTHON_EXE) $(CHIP_FLOW)/picture.py $(CHIP_BUILD)/chip_placed.boxes $@

chip-clean:
	rm -rf $(CHIP_BUILD)/orfs $(CHIP_BUILD)/*.hash $(CHIP_BUILD)/*.odb $(CHIP_BUILD)/synth.v

# PICTURE OF THE CLOCK GATES
# The final chip with the top's clock gates (yellow squares), gated flops (blue), other cells, the SRAMs and the
# lane copies in outline; drawn by the lane's picture scripts.
chip-gates-picture: $(CHIP_BUILD)/chip_gates.png

$(CHIP_BUILD)/chip_gates.png: $(CHIP_BUILD)/final.odb $(CHIP_ROOT)/flow/lane/picture.tcl $(CHIP_ROOT)/flow/lane/picture.py
	LANE_DB=$< LANE_BOXES=$(CHIP_BUILD)/chip_gates.boxes openroad -exit -no_init -threads 1 $(CHIP_ROOT)/flow/lane/picture.tcl
	PICTURE_SIZE=600x1050 $(PYTHON_EXE) $(CHIP_ROOT)/flow/lane/picture.py $(CHIP_BUILD)/chip_gates.boxes $@
