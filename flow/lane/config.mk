export DESIGN_NAME     = dpp_lane
export DESIGN_NICKNAME = lane
export PLATFORM        = ihp-sg13g2

LANE_REPO := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW := $(LANE_REPO)/flow/lane
export LANE_COMMON = $(LANE_REPO)/flow/common
LANE_RTL ?= $(LANE_REPO)/rtl/lane

export NUM_CORES = 8

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(LANE_REPO)/rtl/common/*.sv)) \
                       $(LANE_REPO)/rtl/mem/sram_sp_256x16.sv \
                       $(LANE_REPO)/rtl/mem/sram_sp_256x32.sv \
                       $(sort $(wildcard $(LANE_RTL)/*.sv))
export SDC_FILE = $(LANE_REPO)/constraints/lane_func.sdc

# MACROS AND CORNERS
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# synthesis maps against the slow corner, which sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(LANE_FLOW)/synth.tcl

# FLOORPLAN
export LANE_HEIGHT = 840.0
export LANE_UTILIZATION = 0.52
# Width frozen with the RTL, as 52% gave it
export LANE_WIDTH = 1372.8
export PRE_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/pins.tcl
export MAKE_TRACKS = $(LANE_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(LANE_COMMON)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Stages from the clock tree on read their settings from layout.mk, which only their stamps hash.
include $(LANE_FLOW)/layout.mk
