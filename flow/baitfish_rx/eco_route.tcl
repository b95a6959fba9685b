# ROUTING AFTER THE REPAIR
# The repair sessions removed the wires of the nets that they changed. Global
# routing gives every net a guide, and the detailed router keeps the wires that
# are still there and routes the rest.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# OFF-GRID PINS
# Read back, the router's own wires to the off-grid pins of the SRAMs, the
# partition and the pads stop it with DRT-1010 (non-orthogonal wire) as soon
# as a worker meets them. Those nets are routed again too.
set released 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
}
puts "ECO: released the wires of $released nets on macro and pad pins"
# GLOBAL ROUTING
# A full global route gives every net a new guide, and the detailed router then
# routes every net again over its old wires. Only the nets without wires are
# routed here: their pins are connected again inside an incremental route,
# which marks them, and the other nets keep their stored guides.
source $::env(FLOW_DIR)/common/fastroute.tcl
global_route -start_incremental
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr unrouted
}
puts "ECO: $unrouted nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_WORK)/congestion.rpt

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
