# SCAN SHIFT REPAIR
# The flow repairs the functional mode, where the test clock multiplexers pass
# their own clocks and the links between clock domains have no hold check. In
# scan shift every register runs on clk_core, so the chain's links across those
# domains are repaired here, in a session of the shift mode's constraints. The
# mode has no generated clock, so both corners can be loaded at once.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set partition_views $::env(VITERBI_ACS_VIEWS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $partition_views/viterbi_acs_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $partition_views/viterbi_acs_fast.lib
foreach size {512x32 512x64 64x64} {
  read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}

read_db $::env(SHIFT_INPUT)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/baitfish_rx/layer_rc.tcl
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad*}

# AFTER GLOBAL ROUTING
# Routing moved the branches' arrivals by up to 0.4 ns against the placement
# estimate, and scan links between branches missed hold by 0.3 ns once
# extracted. After global routing the session repairs them again on the
# global routes, with the chip's own layer adjustments, and routes the new
# buffers incrementally.
set routed [expr {[info exists ::env(SHIFT_GLOBAL_ROUTE)] && $::env(SHIFT_GLOBAL_ROUTE)}]
if {$routed} {
  source $::env(FLOW_DIR)/common/fastroute.tcl
  set_global_routing_layer_adjustment Metal2 0.6
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

puts "Before the repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# test_mode and scan_en are constants in both modes, so their wires are
# repaired for slew, capacitance and fanout with the case analysis lifted.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -verbose
set_case_analysis 1 $test_ports
repair_timing -hold -hold_margin 0.05 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

puts "After the repair:"
if {$routed} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(SHIFT_REPORTS)/congestion_shift_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(SHIFT_OUTPUT)
