# The branches are balanced on the built tree before any repair reads it.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_balance.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_leaves.tcl]

uplevel #0 [list source $::env(FLOW_DIR)/common/post_cts.tcl]
