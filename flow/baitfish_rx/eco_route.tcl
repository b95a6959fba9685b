# ROUTING AFTER THE REPAIR
# The detailed router can't take up the flow's wires around changed nets. It
# read back its own wires to the off-grid pins of SRAMs and pads as
# non-orthogonal (DRT-1010), and, with those removed, routed every net again on
# top of the rest (576,849 shorts and spacing markers). Every signal wire is
# therefore removed and the chip is routed again.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# GLOBAL ROUTING
# The chip's own adjustments, as in its global routing stage
source $::env(FLOW_DIR)/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(ECO_WORK)/congestion.rpt

# DETAILED ROUTING
set route_arguments [list -output_drc $::env(ECO_WORK)/route_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(ECO_WORK)/antennas.log

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
