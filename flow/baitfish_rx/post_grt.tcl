# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# because its incremental routes stop on the first overflow (GRT-0116). The
# same repairs run here, each followed by an incremental route that allows the
# congestion which the detailed router resolves. The flow's antenna repair is
# moved here too (MAX_REPAIR_ANTENNAS_ITER_GRT empty): once its jumpers are in,
# the estimator stops every later repair with EST-0104.
uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/layer_rc.tcl]

proc incremental_route {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
  estimate_parasitics -global_routing
}

# Design rules, with 30% of capacitance to spare for the detailed router's
# detours, which added 27% to a net that the flow's repair had left at 577 fF.
# Slew gets 50%: with 30%, long buffered nets of the test_mode tree extracted
# at 3.3 ns against 2.5.
repair_design -slew_margin 50 -cap_margin 30 -verbose
incremental_route rules

repair_timing_helper
incremental_route timing

# Hold buffers and resized cells can break the rules again.
repair_design -slew_margin 50 -cap_margin 30 -verbose
incremental_route rules_after_timing

# FINAL ROUTE
# An incremental route that ends with overflow marks its guides congested, and
# the detailed router then refuses the database. The whole chip is routed again
# from the repaired placement.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
estimate_parasitics -global_routing

# Nets that the full route lengthened are repaired once more, and routed
# incrementally. With no overflow left, their guides stay usable.
repair_design -slew_margin 50 -cap_margin 30 -verbose
repair_timing_helper
incremental_route final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# ANTENNAS
# The estimator has no route for the parasitics once jumpers are in (EST-0005),
# so the reports come first.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
