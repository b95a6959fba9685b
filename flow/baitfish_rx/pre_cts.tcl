# The forwarded clock's buffer was kept from buffer removal at the floorplan.
# The tree builder must be free to drive its input, so it is released here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match *u_cell [$inst getName]]} {
    $inst setDoNotTouch 0
    puts "Released [$inst getName] for the clock tree"
  }
}

set block [ord::get_db_block]

# NORTH OF THE LADDER
# Placement is done, so the blockage that kept the datapath east of the bank
# ladder is lifted, in the pieces that the spare clusters left of it. Clock
# and repair buffers on the long nets across it can then sit on their route
# instead of being legalized around it. The area is the one that keepout.tcl
# blocked, from 20 um north and east of the ladder.
set core [$block getCoreArea]
set ladder_margin [ord::microns_to_dbu 20.0]
set ladder_east [$core xMin]
set ladder_north [$core yMin]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x32_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set ladder_east [expr {max($ladder_east, [$box xMax])}]
    set ladder_north [expr {max($ladder_north, [$box yMax])}]
  }
}
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [$core xMin] && [$box xMax] <= $ladder_east + $ladder_margin
      && [$box yMin] >= $ladder_north + $ladder_margin && [$box yMax] <= [$core yMax]} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Released the placement blockage north of the ladder ($released pieces)"

# NARROW CHANNELS
# South of banks 0 and 1 the halos of the banks and of the metric SRAM leave
# a strip 6 um high. The tree builder's roots, which sit at the middle of
# their registers, were legalized into it wherever that middle fell inside a
# bank: the sample FIFO's root and two of its gates, the sample writer's
# root, and the smp_clk multiplexer. Routed out of a 26 um channel between
# two SRAMs, the sample FIFO's tree arrived 0.8 ns later than in release 1.1.
# Every channel narrower than strip_limit between two macros is blocked
# before the tree is built, and the few cells that the placer put there are
# legalized out of it.
set strip_limit [ord::microns_to_dbu 40.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set strips 0
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    # One above the other
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    if {$gap > 0 && $gap < $strip_limit && $x1 > $x0} {
      odb::dbBlockage_create $block $x0 [$lower yMax] $x1 [$upper yMin]
      incr strips
    }
    # Side by side
    set gap [expr {[$upper xMin] - [$lower xMax]}]
    set y0 [expr {max([$lower yMin], [$upper yMin])}]
    set y1 [expr {min([$lower yMax], [$upper yMax])}]
    if {$gap > 0 && $gap < $strip_limit && $y1 > $y0} {
      odb::dbBlockage_create $block [$lower xMax] $y0 [$upper xMin] $y1
      incr strips
    }
  }
}
detailed_placement
puts "Blocked the channels narrower than [ord::dbu_to_microns $strip_limit] um between macros ($strips pieces)"

uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_gate_clones.tcl]

# CLOCK TRUNK
# The clk_core pad sits on the south edge and the tree's root at the middle of
# its loads, about 0.9 mm away. Built as one wire, the root buffers saw about
# 0.6 ns of input slew at the slow corner. sg13g2_buf_16 repeaters, the first
# just inside the core at the pad and then one for each further 450 um, carry
# the trunk, so that the tree builder and the branch balance see it.
set trunk_buffer sg13g2_buf_16
set trunk_span 450.0

set clock_pad NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set clock_pad [$iterm getInst]
  }
}
set trunk_net [[$clock_pad findITerm p2c] getNet]
set trunk_loads {}
set x_sum 0
set y_sum 0
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lappend trunk_loads [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$inst getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

set pad_box [$clock_pad getBBox]
set margin [ord::microns_to_dbu 5.0]
set start_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
set start_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
set end_x [expr {$x_sum / [llength $trunk_loads]}]
set end_y [expr {$y_sum / [llength $trunk_loads]}]
set trunk_length [ord::dbu_to_microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
set repeater_count [expr {max(1, int(round($trunk_length / $trunk_span)))}]
puts [format "Clock trunk: %.0f um from (%.0f, %.0f) to the centre of %d loads (%.0f, %.0f), %d repeaters" \
  $trunk_length [ord::dbu_to_microns $start_x] [ord::dbu_to_microns $start_y] [llength $trunk_loads] \
  [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y] $repeater_count]

# The repeater nearest the loads goes in first, and each one drives the one
# inserted before it.
set targets $trunk_loads
for {set index [expr {$repeater_count - 1}]} {$index >= 0} {incr index -1} {
  set fraction [expr {double($index) / $repeater_count}]
  set x [ord::dbu_to_microns [expr {round($start_x + $fraction * ($end_x - $start_x))}]]
  set y [ord::dbu_to_microns [expr {round($start_y + $fraction * ($end_y - $start_y))}]]
  insert_buffer -buffer_cell $trunk_buffer -load_pins $targets -location [list $x $y] \
    -buffer_name clock_trunk -net_name clock_trunk
  # The command numbers the names, so the repeater is found from its load.
  set trunk_segment [[sta::sta_to_db_pin [lindex $targets 0]] getNet]
  foreach iterm [$trunk_segment getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  set repeater_name clock_trunk_$index
  $repeater rename $repeater_name
  $trunk_segment rename clock_trunk_net_$index
  puts [format "  %s at (%.0f, %.0f)" $repeater_name $x $y]
  set targets [list [sta::find_pin "$repeater_name/A"]]
}
# The tree builder skips every net on a buffer that the resizer inserted, so
# the trunk's segments keep their repeaters alone. The last repeater counts as
# the netlist's, so that the builder does build the tree on the net it drives.
[$block findInst clock_trunk_[expr {$repeater_count - 1}]] setSourceType NETLIST
global_connect


# PARTITION TAP
# viterbi_acs sits east of the trunk, south of the root, and its own tree
# clocks its registers about 1.0 ns after its clock pin, against 0.7 ns for
# a median clock gate's branch. Hung on the tree at the root, its pin came
# 0.5 ns after a median gate's and set the balance target for every branch.
# A repeater of its own takes the pin from the trunk's first segment, beside
# the trunk's second repeater, and the branch balance then delays it to the
# target like any other branch.
set partition NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "viterbi_acs"} {
    set partition $inst
  }
}
set partition_clock [$partition findITerm clk]
set first_segment [$block findNet clock_trunk_net_0]
set second_repeater [$block findInst clock_trunk_1]
lassign [$second_repeater getLocation] tap_x tap_y
insert_buffer -buffer_cell $trunk_buffer -load_pins [list [sta::find_pin "[$partition getName]/clk"]] \
  -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr {$tap_y + [[$second_repeater getMaster] getHeight]}]]] \
  -buffer_name clock_trunk_partition -net_name clock_trunk_partition
set tap_net [$partition_clock getNet]
foreach iterm [$tap_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap [$iterm getInst]
  }
}
$tap rename clock_trunk_partition
$tap_net rename clock_trunk_partition_net
set tap_input [$tap findITerm A]
$tap_input disconnect
$tap_input connect $first_segment
puts [format "Partition tap clock_trunk_partition at (%.0f, %.0f) on %s, driving %s/clk" \
  [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] [$first_segment getName] [$partition getName]]
global_connect

# SAMPLE CLOCK MULTIPLEXER TAP
# In scan shift, clk_core reaches the sample FIFO's 295 registers through
# smp_clk's test clock multiplexer (its A1 pin), the multiplexer and the
# smp_clk tree below it, about 1.2 ns deep. Hung on a leaf of clk_core's
# tree, that path has no chain that a balance could shorten. The tree builder
# also moves the multiplexer to the middle of its own output's loads after it
# has built clk_core's leaf for A1 at the multiplexer's old place: in the
# third attempt the leaf then drove about 0.95 mm to it, and the sample FIFO
# clocked 0.52 ns after clk_core's median in scan shift. Like the partition's
# pin, A1 takes its own repeater from the trunk's first segment, on the south
# side of the trunk's second repeater. The tree builder leaves the repeater's
# net alone, wherever it moves the multiplexer, and the branch balance then
# delays A1 to the target with a chain that the ECO's shift balance can
# shorten.
set smp_mux [$block findInst u_core.u_clock_reset.u_smp_mux.u_cell]
insert_buffer -buffer_cell $trunk_buffer -load_pins [list [sta::find_pin "[$smp_mux getName]/A1"]] \
  -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr {$tap_y - [[$second_repeater getMaster] getHeight]}]]] \
  -buffer_name clock_trunk_smp -net_name clock_trunk_smp
set smp_net [[$smp_mux findITerm A1] getNet]
foreach iterm [$smp_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set smp_tap [$iterm getInst]
  }
}
$smp_tap rename clock_trunk_smp
$smp_net rename clock_trunk_smp_net
set smp_input [$smp_tap findITerm A]
$smp_input disconnect
$smp_input connect $first_segment
lassign [$smp_tap getLocation] smp_x smp_y
puts [format "Sample clock multiplexer tap clock_trunk_smp at (%.0f, %.0f) on %s, driving %s/A1" \
  [ord::dbu_to_microns $smp_x] [ord::dbu_to_microns $smp_y] [$first_segment getName] [$smp_mux getName]]
global_connect
