# ECO ON THE ROUTED DATABASE: TIMING REPAIR
# One session for each mode and corner (ECO_SDC, ECO_CORNER): with several
# corners loaded, a divided clock gets the slow corner's latency up to its
# divider at the fast one too, and the hold repair would pad paths that meet
# hold at sign-off. The session extracts the routed layout, repairs hold
# (and setup, with ECO_SETUP=1) against it, places only the new and changed
# cells, and adds the nets that it touched to the list for eco_route.tcl.
# Nets that an earlier session changed have no wires yet, and count here with
# their pins' load only.
if {$::env(ECO_CORNER) ni {slow fast}} {
  puts "Error: ECO_CORNER must be slow or fast"
  exit 1
}
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open $::env(ECO_CORNER)

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

set name $::env(ECO_SESSION)
eco_extract $name [dict get {slow 1.12 fast 0.88} $::env(ECO_CORNER)]
report_state "Before the repair ($name):"
eco_snapshot

# Setup first, then hold, which keeps the setup margin.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
# ECO_HOLD=0 leaves hold to the later sessions (the setup margin session
# before the clock balance).
if {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -repair_tns 100 -verbose
}

eco_place
eco_write_changes $::env(ECO_NETS) a
report_state "After the repair ($name, changed nets unrouted):"
write_db $::env(ECO_OUTPUT)
