# LANE PARTITION FLOW
# Each stage keeps its inputs' content hash in build/lane/stamps and runs again only when that hash changes.

LANE_BUILD := $(abspath build/lane)
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RTL ?= rtl/lane
LANE_RESULTS := $(LANE_BUILD)/orfs/results/ihp-sg13g2/lane/base
LANE_LOGS := $(LANE_BUILD)/orfs/logs/ihp-sg13g2/lane/base
LANE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
  WORK_HOME=$(LANE_BUILD)/orfs LANE_RTL=$(abspath $(LANE_RTL))
LANE_OPENROAD := openroad -exit -no_init -threads 8

LANE_HOOKS := flow/lane/config.mk $(addprefix flow/common/,fastroute.tcl make_tracks.tcl scan.tcl)
LANE_SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.sv)) rtl/mem/sram_sp_256x16.sv rtl/mem/sram_sp_256x32.sv \
  $(sort $(wildcard $(LANE_RTL)/*.sv)) flow/lane/synth.tcl flow/common/gate_list.tcl flow/common/check_gates.tcl $(LANE_HOOKS)
LANE_FLOORPLAN_INPUTS := $(LANE_RESULTS)/1_synth.odb constraints/lane_func.sdc flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/macros.tcl \
  flow/lane/tapcell.tcl flow/lane/pdn.tcl $(LANE_HOOKS)
LANE_GLOBAL_PLACE_INPUTS := $(LANE_RESULTS)/2_floorplan.odb flow/lane/scan_stitch.tcl flow/common/place_gates.tcl \
  flow/lane/check_placed.tcl constraints/lane_func.sdc constraints/lane_shift.sdc $(LANE_HOOKS)
LANE_PLACE_INPUTS := $(LANE_RESULTS)/3_3_place_gp.odb constraints/lane_func.sdc scripts/check_floorplan.tcl flow/common/check_gates.tcl \
  $(LANE_HOOKS)
LANE_LAYOUT_HOOKS := flow/lane/layout.mk
LANE_GATE_SCRIPTS := flow/common/gate_list.tcl flow/common/check_gates.tcl
LANE_CTS_INPUTS := $(LANE_BUILD)/placed.odb constraints/lane_func.sdc flow/lane/cts.tcl flow/common/balance_gates.tcl \
  scripts/lane_clock_report.tcl flow/common/clock_gates.tcl $(LANE_GATE_SCRIPTS) $(LANE_LAYOUT_HOOKS)
LANE_GRT_INPUTS := $(LANE_BUILD)/cts.odb flow/lane/antenna_diodes.tcl flow/common/fastroute.tcl flow/common/check_gates.tcl \
  $(LANE_LAYOUT_HOOKS)
LANE_ROUTE_INPUTS := $(LANE_BUILD)/grt.odb $(LANE_LAYOUT_HOOKS)
LANE_ECO_INPUTS := $(LANE_BUILD)/routed.odb constraints/lane_shift.sdc flow/common/eco.tcl flow/common/hold_sinks.tcl \
  flow/common/fastroute.tcl flow/lane/lane.mk \
  $(LANE_LAYOUT_HOOKS)
LANE_FINAL_INPUTS := $(LANE_BUILD)/eco.odb scripts/lane_clock_report.tcl flow/common/clock_gates.tcl $(LANE_GATE_SCRIPTS) \
  $(LANE_LAYOUT_HOOKS)
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEWS_INPUTS := $(LANE_BUILD)/final.odb constraints/lane_func.sdc flow/lane/views.tcl flow/lane/abstract.tcl

# CLOCK GATES
# The RTL's clock_gate instances, listed from the elaborated RTL, are held against each saved database: one
# sg13g2_slgcp_1 in each, none added, removed or resized, its clock from clk_core through buffers alone, one
# test enable net for all that reads scan_en, and from the tree on at most 8 loads on each gate's output.
LANE_GATES := $(LANE_BUILD)/gates.txt
LANE_GATE_LIST = GATE_TOP=dpp_lane GATE_LIST=$(LANE_GATES) \
  GATE_RTL="$(filter %.sv,$(LANE_SYNTH_INPUTS))" \
  GATE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
  GATE_BLACKBOXES="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" \
  yosys -q -l $(LANE_BUILD)/gate_list.log -c flow/common/gate_list.tcl
define lane_check_gates
	GATE_DB=$(1) GATE_LIST=$(LANE_GATES) GATE_NETLIST=$(LANE_RESULTS)/1_2_yosys.v GATE_CLOCK_ROOT=clk_core \
	  GATE_TEST_ENABLE=scan_en $(2) \
	  $(LANE_OPENROAD) -log $(LANE_BUILD)/gates_$(notdir $(basename $(1))).log flow/common/check_gates.tcl
endef

# Hash of the named files and the RTL folder, rewritten only when it differs from the last one.
define lane_hash
	@mkdir -p $(LANE_STAMPS)
	@{ echo "$(abspath $(LANE_RTL))"; sha256sum $(1); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-views lane-ci \
  lane-check-floorplan lane-picture lane-clean FORCE

# SYNTHESIS
$(LANE_STAMPS)/synth.hash: FORCE
	$(call lane_hash,$(LANE_SYNTH_INPUTS))

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.hash
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/synth.v
	$(LANE_GATE_LIST)
	$(call lane_check_gates,$(LANE_RESULTS)/1_synth.odb)
	touch $@

lane-synth: $(LANE_STAMPS)/synth.done

# FLOORPLAN
$(LANE_STAMPS)/floorplan.hash: $(LANE_STAMPS)/synth.done FORCE
	$(call lane_hash,$(LANE_FLOORPLAN_INPUTS))

# scan_replace recreates every flop, so the SDC written beside the synthesized database has lost its exceptions
# and the committed one takes its place.
$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.hash
	cp constraints/lane_func.sdc $(LANE_RESULTS)/1_synth.sdc
	$(LANE_ORFS) do-floorplan
	cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_BUILD)/floorplan.odb
	touch $@

lane-floorplan: $(LANE_STAMPS)/floorplan.done

# GLOBAL PLACEMENT AND CI CHECK
$(LANE_STAMPS)/global_place.hash: $(LANE_STAMPS)/floorplan.done FORCE
	$(call lane_hash,$(LANE_GLOBAL_PLACE_INPUTS))

$(LANE_STAMPS)/global_place.done: $(LANE_STAMPS)/global_place.hash
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	LANE_DB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_MODE=func $(LANE_OPENROAD) -log $(LANE_BUILD)/check_placed_func.log \
	  flow/lane/check_placed.tcl
	LANE_DB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_MODE=shift $(LANE_OPENROAD) -log $(LANE_BUILD)/check_placed_shift.log \
	  flow/lane/check_placed.tcl
	cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_BUILD)/global_place.odb
	touch $@

lane-global-place lane-ci: $(LANE_STAMPS)/global_place.done

# PLACEMENT REPAIR
$(LANE_STAMPS)/place.hash: $(LANE_STAMPS)/global_place.done FORCE
	$(call lane_hash,$(LANE_PLACE_INPUTS))

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.hash
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_BUILD)/placed.odb
	cp $(LANE_RESULTS)/3_place.sdc $(LANE_BUILD)/placed.sdc
	LANE_DB=$(LANE_BUILD)/placed.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/check_floorplan.log \
	  scripts/check_floorplan.tcl
	$(call lane_check_gates,$(LANE_BUILD)/placed.odb)
	touch $@

lane-place: $(LANE_STAMPS)/place.done

# CLOCK TREE
# The clock tree starts from the repaired placement, not from the flow's own copy before repair.
$(LANE_STAMPS)/cts.hash: $(LANE_STAMPS)/place.done FORCE
	$(call lane_hash,$(LANE_CTS_INPUTS))

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.hash
	cp $(LANE_BUILD)/placed.odb $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) do-4_1_cts do-4_cts
	cp $(LANE_RESULTS)/4_cts.odb $(LANE_BUILD)/cts.odb
	cp $(LANE_RESULTS)/4_cts.sdc $(LANE_BUILD)/cts.sdc
	$(call lane_check_gates,$(LANE_BUILD)/cts.odb,GATE_MAX_LOADS=8)
	for corner in slow fast; do \
	  LANE_DB=$(LANE_BUILD)/cts.odb LANE_CORNER=$$corner $(LANE_OPENROAD) -log $(LANE_BUILD)/clock_cts_$$corner.log \
	    scripts/lane_clock_report.tcl || exit 1; \
	done
	touch $@

lane-cts: $(LANE_STAMPS)/cts.done

# GLOBAL ROUTING
$(LANE_STAMPS)/grt.hash: $(LANE_STAMPS)/cts.done FORCE
	$(call lane_hash,$(LANE_GRT_INPUTS))

$(LANE_STAMPS)/grt.done: $(LANE_STAMPS)/grt.hash
	$(LANE_ORFS) do-5_1_grt
	cp $(LANE_RESULTS)/5_1_grt.odb $(LANE_BUILD)/grt.odb
	$(call lane_check_gates,$(LANE_BUILD)/grt.odb,GATE_MAX_LOADS=8)
	touch $@

lane-grt: $(LANE_STAMPS)/grt.done

# DETAILED ROUTING
# Global routing stops with an error while any overflow remains, so detailed routing starts only from a clean one.
$(LANE_STAMPS)/route.hash: $(LANE_STAMPS)/grt.done FORCE
	$(call lane_hash,$(LANE_ROUTE_INPUTS))

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.hash
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_RESULTS)/5_route.odb $(LANE_BUILD)/routed.odb
	touch $@

lane-route: $(LANE_STAMPS)/route.done

# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold repaired on the parasitics extracted from the routed database, with only the
# changed nets rerouted (flow/common/eco.tcl). The flow's constraints time func alone, with 0.1 ns of minimum
# input delay; shift has none, so a second round repairs hold in shift at the fast corner. Without it the lane of
# make signoff run 3 missed shift hold by 1.7 ps at the fast corner, from cfg_data[4] to its input register,
# which the func round saw with 0.1 ns more margin.
# A round ahead of those puts a diode in line with each SRAM input pin that logic drives over a wire reaching
# Metal4 or above (macro_diodes in flow/common/eco.tcl), since the stricter antenna deck counted no diode behind one
# such pin in make signoff run 4. It is a round of its own so that the repair rounds see the rerouted wires. The
# func round then buffers any driver whose extracted wire breaks a slew or load limit (drivers), since its
# repair_design sees no extracted wire, and like the chip's func rounds it may insert no buffer weaker than buf_4
# and no delay cell: the diodes count as loads, and on a copy of run 4's lane repair_design split the 10-load net
# of the window SRAMs' A_DIN[0] with a buf_1 sized on no wire, and with buf_1 and buf_2 barred with a
# dlygate4sd3_1, either of which then drove its routed wire at 0.8 ns against the SRAMs' 0.60 ns limit. Hold in
# func therefore has a round of its own, where delay cells may serve. DONT_USE_CELLS goes on the command line,
# since the platform's config overwrites it, so it repeats the platform's list. The chip's rounds leave its
# histogram SRAMs' inputs as they are, since that deck marked none of them in runs 3 and 4.
LANE_ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*
$(LANE_STAMPS)/eco.hash: $(LANE_STAMPS)/route.done FORCE
	$(call lane_hash,$(LANE_ECO_INPUTS))

$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/eco.hash
	ECO_INPUT=$(LANE_BUILD)/routed.odb ECO_SDC=$(LANE_RESULTS)/5_route.sdc ECO_OUTPUT=$(LANE_BUILD)/eco_diodes.odb \
	  ECO_STEPS="macro_diodes" $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_diodes
	ECO_INPUT=$(LANE_BUILD)/eco_diodes.odb ECO_SDC=$(LANE_RESULTS)/5_route.sdc ECO_OUTPUT=$(LANE_BUILD)/eco_func.odb \
	  ECO_STEPS="drivers design setup" ECO_SETUP_MARGIN=0.05 \
	  $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) 'DONT_USE_CELLS=$(LANE_ECO_DONT_USE)' \
	  RUN_LOG_NAME_STEM=5_4_eco
	ECO_INPUT=$(LANE_BUILD)/eco_func.odb ECO_SDC=$(LANE_RESULTS)/5_route.sdc ECO_OUTPUT=$(LANE_BUILD)/eco_hold.odb \
	  ECO_STEPS="hold" ECO_HOLD_MARGIN=0.05 \
	  $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_hold
	ECO_INPUT=$(LANE_BUILD)/eco_hold.odb ECO_SDC=$(abspath constraints/lane_shift.sdc) ECO_OUTPUT=$(LANE_BUILD)/eco.odb.new \
	  ECO_STEPS="hold" ECO_HOLD_MARGIN=0.05 \
	  $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) CORNERS=fast RUN_LOG_NAME_STEM=5_5_eco_shift
	mv -f $(LANE_BUILD)/eco.odb.new $(LANE_BUILD)/eco.odb
	test -s $(LANE_BUILD)/eco.odb
	touch $@

lane-eco: $(LANE_STAMPS)/eco.done

# FINAL DATABASE AND GDS
# The repaired database takes the place of the routed one.
$(LANE_STAMPS)/final.hash: $(LANE_STAMPS)/eco.done FORCE
	$(call lane_hash,$(LANE_FINAL_INPUTS))

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.hash
	cp $(LANE_BUILD)/eco.odb $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds
	cp $(LANE_RESULTS)/6_final.spef $(LANE_BUILD)/final.spef
	$(call lane_check_gates,$(LANE_BUILD)/final.odb,GATE_MAX_LOADS=8)
	for corner in slow fast; do \
	  LANE_DB=$(LANE_BUILD)/final.odb LANE_CORNER=$$corner LANE_SPEF=$(LANE_BUILD)/final.spef $(LANE_OPENROAD) \
	    -log $(LANE_BUILD)/clock_final_$$corner.log scripts/lane_clock_report.tcl || exit 1; \
	done
	touch $@

lane-final: $(LANE_STAMPS)/final.done

# VIEWS
# The chip flow takes the views as soon as the LEF exists, so the LEF is written last.
$(LANE_STAMPS)/views.hash: $(LANE_STAMPS)/final.done FORCE
	$(call lane_hash,$(LANE_VIEWS_INPUTS))

$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.hash
	mkdir -p $(LANE_VIEWS)
	for corner in slow typ fast; do \
	  LANE_DB=$(LANE_BUILD)/final.odb LANE_CORNER=$$corner LANE_VIEWS=$(LANE_VIEWS) LANE_ROUTED=1 \
	    $(LANE_OPENROAD) -log $(LANE_VIEWS)/views_$$corner.log flow/lane/views.tcl || exit 1; \
	done
	LANE_DB=$(LANE_BUILD)/final.odb LANE_LEF=$(LANE_VIEWS)/dpp_lane.lef.new $(LANE_OPENROAD) -log $(LANE_VIEWS)/abstract.log \
	  flow/lane/abstract.tcl
	mv -f $(LANE_VIEWS)/dpp_lane.lef.new $(LANE_VIEWS)/dpp_lane.lef
	touch $@

lane-views: $(LANE_STAMPS)/views.done

# PICTURE
# Placement with the tree, gated flops and clock gates marked
lane-picture: $(LANE_BUILD)/lane_gates.png

$(LANE_BUILD)/lane_gates.png: $(LANE_STAMPS)/cts.done flow/lane/picture.tcl flow/lane/picture.py
	LANE_DB=$(LANE_BUILD)/cts.odb LANE_BOXES=$(LANE_BUILD)/lane_gates.boxes openroad -exit -no_init -threads 1 \
	  flow/lane/picture.tcl
	$(PYTHON_EXE) flow/lane/picture.py $(LANE_BUILD)/lane_gates.boxes $@

lane-check-floorplan: $(LANE_STAMPS)/place.done
	LANE_DB=$(LANE_BUILD)/placed.odb $(LANE_OPENROAD) scripts/check_floorplan.tcl

lane-clean:
	rm -rf $(LANE_BUILD)/orfs $(LANE_STAMPS) $(LANE_BUILD)/*.odb $(LANE_BUILD)/*.sdc $(LANE_BUILD)/synth.v
