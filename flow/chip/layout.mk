# CLOCK TREE
# The trunk and taps are placed by clock_trunk.tcl, which also gives the tree
# builder its list of tap nets. The kit's fanout limit of 8 binds the clock
# tree too.
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(CHIP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHIP_SDC = $(CHIP_ROOT)/constraints/chip_func.sdc
export LANE_VIEWS
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
# Layer parasitics of the estimates, fitted to the kit's extraction (layer_rc.tcl), from the tree on.
export LAYER_PARASITICS_FILE = $(CHIP_FLOW)/layer_rc.tcl

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/antenna_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTING
# Fill goes in after routing, without decaps, which break Metal1 spacing on
# this kit. Placed before, it left the antenna repair after detailed routing
# no room for its diodes (DPL-0036).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
export ADDITIONAL_GDS += $(CHIP_ROOT)/build/lane/final.gds
