# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# With cloned gates, buffers every 200 um gave 0.3 ns less insertion than every
# 100 um, and 20% fewer buffers.
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_DIR)/baitfish_rx/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/baitfish_rx/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/baitfish_rx/partition_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/baitfish_rx/post_grt.tcl
# The last overflows were single tracks in tiles that a bank's east edge covers
# for two thirds, which the detailed router resolves. The flow's grt stage
# still fails above ten.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
