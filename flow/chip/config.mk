CHIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHIP_FLOW := $(CHIP_ROOT)/flow/chip
export CHIP_COMMON = $(CHIP_ROOT)/flow/common

export DESIGN_NAME = dpp_chip
export DESIGN_NICKNAME = chip
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# VIEWS
# The lane is a hardened macro. LANE_VIEWS holds dpp_lane.lef and
# dpp_lane_{slow,typ,fast}.lib, from the lane flow or from lane_stub.tcl.
LANE_VIEWS ?= $(if $(wildcard $(CHIP_ROOT)/build/lane/views/dpp_lane.lef),$(CHIP_ROOT)/build/lane/views,$(CHIP_ROOT)/build/chip/lane_stub)
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HIST_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_REF)/lef/$(HIST_SRAM).lef \
                         $(LANE_VIEWS)/dpp_lane.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_REF)/lib/$(HIST_SRAM)_slow_1p08V_125C.lib \
                              $(LANE_VIEWS)/dpp_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_REF)/lib/$(HIST_SRAM)_fast_1p32V_m55C.lib \
                              $(LANE_VIEWS)/dpp_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_REF)/lib/$(HIST_SRAM)_typ_1p20V_25C.lib \
                             $(LANE_VIEWS)/dpp_lane_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_REF)/gds/$(HIST_SRAM).gds

# The stock flow repairs one corner: give it both ends
export CORNERS = slow fast

# SYNTHESIS
CHIP_TOP_RTL ?= $(wildcard $(CHIP_ROOT)/rtl/top/*.sv)
export VERILOG_FILES = $(wildcard $(CHIP_ROOT)/rtl/common/*.sv) \
                       $(CHIP_ROOT)/rtl/mem/sram_dp_256x32.sv \
                       $(CHIP_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export SDC_FILE = $(CHIP_ROOT)/constraints/chip_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(CHIP_FLOW)/synth.tcl
export POST_SYNTH_TCL = $(CHIP_FLOW)/scan_insert.tcl

# Input pads would otherwise serve ABC as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# Height from the west pad column: each lane's ten pads face it, and the
# core supply pairs stand at both ends.
# Width from the lane, 1,377.6 um, and a top column of 382 um that holds
# the top's cells and SRAMs at 52%.
export DIE_AREA = 0 0 2500 4380
export CORE_AREA = 370 370 2130 4010
export FOOTPRINT_TCL = $(CHIP_FLOW)/pad.tcl
export MAKE_TRACKS = $(CHIP_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(CHIP_ROOT)/flow/common/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(CHIP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(CHIP_FLOW)/tapcell.tcl
export PDN_TCL = $(CHIP_FLOW)/pdn.tcl
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

# PLACEMENT
# The tree stage adds about 16% to the top column's cell area (clock buffers, fanout and wire buffers, shift
# hold cells). At 0.60 the column's middle reached 75 to 84% in 20 by 200 um windows after the tree while its
# ends stayed empty, and the detailed router detoured nets there by 500 um. 0.46 keeps the densest windows near
# 65% after the tree.
export PLACE_DENSITY = 0.46
export GPL_TIMING_DRIVEN = 0
# The readout fence's placement oscillated at the default step bound of 1.05 on release 1.4's netlist, global
# placement reverted to its fifth iteration (overflow 0.213) and the legalizer did not finish in 35 minutes. 1.03
# diverged as well; 1.02 converged to overflow 0.0998 in 1,091 iterations.
export MAX_PLACE_STEP_COEF = 1.02
export PRE_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW)/place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# ROUTING
# TopMetal2 carries the power mesh alone. The router once left a signal wire
# 2.4 um from an 8 um strap there, inside the 5 um that wide TopMetal2 needs
# over a long parallel run (TM2.bR), so signals stop at TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Stages from the clock tree on read their settings from layout.mk, which
# only their stamps hash.
include $(CHIP_FLOW)/layout.mk
