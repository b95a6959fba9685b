# The branches are balanced on the built tree before any repair reads it.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
# The platform's Metal5 capacitance is a third of what extraction gives on this
# chip's long nets, so the estimate uses values fitted to the chip's own layout.
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/layer_rc.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_gate_drive.tcl]
estimate_parasitics -placement
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_fanout.tcl]
estimate_parasitics -placement
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_balance.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_sram_taps.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_leaves.tcl]

uplevel #0 [list source $::env(FLOW_DIR)/common/post_cts.tcl]
