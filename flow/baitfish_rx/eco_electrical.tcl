# ECO ON THE ROUTED DATABASE: ELECTRICAL LIMITS
# The ECO's repair sessions repair timing only. Sign-off judges capacitance on
# its slow extraction, 1.12 times the nominal capacitance, and release 1.4's
# first sign-off found one net over the 300 fF limit there (the sample
# writer's head_chan[2], 313.5 fF), which the ECO's hold buffers had loaded.
# This session extracts the finished ECO's layout at that scale, repairs
# slew, capacitance and fanout, places only the new and changed cells, and
# lists the nets that it touched for eco_route.tcl.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

eco_extract electrical 1.12
report_state "Before the repair (electrical):"
eco_snapshot

repair_design -verbose

eco_place
eco_write_changes $::env(ECO_NETS)
report_state "After the repair (electrical, changed nets unrouted):"
write_db $::env(ECO_OUTPUT)
