# CLOCK TREE
# The kit's fanout limit of 8 binds the clock tree too, so leaves take at most 8 sinks. The tree builder takes the
# strongest buffer that it is offered at every level, which made release 1.0's tree of 611 buf_16 (18.2 mW of the
# lane's 18.9 mW of clock network), so it gets buf_16 at the root, buf_8 inside and buf_4 at the leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts.tcl
export LANE_SDC = $(LANE_REPO)/constraints/lane_func.sdc
# Mean late arrival of adc_clk at its registers from the port, slow corner, in ns
export LANE_ADC_INSERTION = 2.6
export SETUP_SLACK_MARGIN = 0.0
# Routed SRAM input holds came out up to 0.06 ns below the global-route estimate.
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/antenna_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTING
# Fill goes in after the router's antenna repair, which needs free sites for its diodes, and without decaps,
# which break Metal1 spacing on this kit.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
