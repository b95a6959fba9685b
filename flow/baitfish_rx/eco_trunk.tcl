# ECO ON THE ROUTED DATABASE: CLOCK TRUNK
# The clk_core pad's p2c output drives the tree's root buffers at the core's
# centre over about 0.9 mm of wire. On the extracted layout at the slow corner
# (with the SDC's derate) those buffers see an input slew of about 0.6 ns, and
# the first of them takes 0.33 ns where the tree's other sg13g2_buf_16 take
# 0.13 to 0.2 ns. Every clk_core register, in both modes, carries it. This
# session sets a trunk of sg13g2_buf_16 repeaters from the pad to the root
# buffers: the first just inside the core at the pad, the others evenly along
# the way, one for each further 450 um. Only the new cells are placed, and the
# trunk's nets are listed for eco_route.tcl. The branch balance that follows
# measures the tree with the trunk in it.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

set trunk_buffer sg13g2_buf_16
set trunk_span 450.0

eco_extract trunk 1.12
eco_snapshot

# The pad and its core-side net
set pad NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
if {$pad eq "NULL" || [$pad findITerm p2c] eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
  puts "Error: no clk_core pad with a p2c net"
  exit 1
}
set trunk_net [[$pad findITerm p2c] getNet]
set loads {}
set x_sum 0
set y_sum 0
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lappend loads [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
}
if {![llength $loads]} {
  puts "Error: the clk_core pad's net [$trunk_net getName] has no load"
  exit 1
}

puts "Trunk loads before (extracted, slow corner, with the SDC's derate):"
sta::find_timing -full_update
foreach pin $loads {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set out [sta::find_pin "[$inst getName]/X"]
  set path_in [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set path_out [sta::vertex_worst_arrival_path_rf [lindex [$out vertices] 0] rise max]
  puts [format "  %s: input %.3f ns (slew %.3f ns), output %.3f ns" [get_full_name $pin] \
    [expr {[$path_in arrival] * 1e9}] [get_property $pin slew_max] [expr {[$path_out arrival] * 1e9}]]
}

# Start: the core's edge nearest the pad; end: the loads' centre.
set core [$block getCoreArea]
set pad_box [$pad getBBox]
set margin [ord::microns_to_dbu 5.0]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set start_x [expr {min(max($pad_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
set start_y [expr {min(max($pad_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
set end_x [expr {$x_sum / [llength $loads]}]
set end_y [expr {$y_sum / [llength $loads]}]
set length [ord::dbu_to_microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
set count [expr {max(1, int(round($length / $trunk_span)))}]
puts [format "Trunk: %.0f um from (%.0f, %.0f) to the loads' centre (%.0f, %.0f), %d repeaters" $length \
  [ord::dbu_to_microns $start_x] [ord::dbu_to_microns $start_y] [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y] $count]

# The repeater nearest the loads first: each one drives the one inserted
# before it.
set targets $loads
for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
  set fraction [expr {double($index) / $count}]
  set x [ord::dbu_to_microns [expr {round($start_x + $fraction * ($end_x - $start_x))}]]
  set y [ord::dbu_to_microns [expr {round($start_y + $fraction * ($end_y - $start_y))}]]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell $trunk_buffer -load_pins $targets -location [list $x $y] -buffer_name clock_trunk
  set new NULL
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set new $inst
    }
  }
  if {$new eq "NULL"} {
    puts "Error: no repeater inserted at ($x, $y)"
    exit 1
  }
  puts [format "  repeater %s at (%.0f, %.0f)" [$new getName] $x $y]
  set targets [list [sta::find_pin "[$new getName]/A"]]
}

eco_place
eco_write_changes $::env(ECO_NETS) w
write_db $::env(ECO_OUTPUT)
