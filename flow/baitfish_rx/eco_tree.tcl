# ECO ON THE ROUTED DATABASE: CLOCK TREE DEPTH AND STRAY REGISTERS
# On release 1.4's extracted layout the latest registers of clk_core were
# reached through a detour or through more stages than the rest: the sample
# writer's clock gate stood across a macro from its tree and its registers,
# bank 0's registers, about 200 of them, had two buffers more below their
# clock gate than the other banks (the tree builder's register branch of a
# gate that also clocks an SRAM starts with a buffer that drives one other
# buffer), and some of the sample writer's were reached through two leaf
# buffers in series. At the other end, two registers of the core's top level
# shared the partition's clock branch, whose chain is set for the
# partition's own tree, and were clocked 0.4 ns before the median register.
# This session extracts the layout and
#   0. moves each clock gate that stands away from its tree (below);
#   1. takes out each clock buffer that drives one other clock cell alone,
#      where that cell lies within repeater_reach of the buffer's own driver
#      and a register below it is later than the median by late_margin;
#   2. moves each register clocked more than stray_margin from its root's
#      median to the nearest leaf net of the same root (the same gate, or a
#      clone of it with the same enable) within stray_reach whose registers
#      arrive within leaf_margin of that median, where that net has room; a
#      late one that finds none gets a leaf buffer of its own near it, fed
#      from a net above its leaf, and an early one a chain of balance stages.
# Registers below a moved gate or a removed buffer are judged in the next
# round, on the routed result.
# The balance that follows sets the gate branches' chains on the result, and
# the repair sessions repair hold on it.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

set stage_buffer sg13g2_buf_2
set default_stage 0.105e-9
set late_margin 0.10e-9
set repeater_reach [ord::microns_to_dbu 200.0]
set stray_margin 0.20e-9
set leaf_margin 0.08e-9
set stray_reach [ord::microns_to_dbu 150.0]
set fanout_limit 8

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

eco_extract [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "tree"}] 1.12
report_state "Before the tree's depth and stray registers:"
eco_snapshot

proc location_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_*lgcp* $name]}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Register arrivals on clk_core
set register_arrival [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set arrival [clock_arrival [pin_of $clock]]
  if {$arrival ne ""} {
    dict set register_arrival [$inst getName] $arrival
  }
}
set sorted [lsort -real [dict values $register_arrival]]
if {[llength $sorted] < 1000} {
  puts "Error: only [llength $sorted] registers reached by clk_core"
  exit 1
}
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "clk_core registers: %d, %.3f to %.3f ns, median %.3f ns" [llength $sorted] \
  [expr {[lindex $sorted 0] * 1e9}] [expr {[lindex $sorted end] * 1e9}] [expr {$median * 1e9}]]

proc latest_below {net} {
  set latest ""
  foreach iterm [dict get [below $net] flops] {
    set name [[$iterm getInst] getName]
    if {[dict exists $::register_arrival $name]} {
      set arrival [dict get $::register_arrival $name]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# 0. CLOCK GATES AWAY FROM THEIR TREE
# A clock gate, with its balance chain and drive buffer, whose route from the
# cell that drives the chain and on to its loads' centre, macro detours
# counted, is longer by more than gate_gain than through the best point
# within gate_reach goes to that point. In release 1.4 the sample writer's
# gate and chain stood in the channel above the Viterbi metric SRAM while
# the tree above them and most of their registers lay below it, so that the
# branch went round the SRAM twice: its registers' median arrival was
# 0.65 ns after the chip's before the balance.
macro_setup
set gate_gain [ord::microns_to_dbu 150.0]
set gate_step [ord::microns_to_dbu 10.0]
set gate_reach [ord::microns_to_dbu 400.0]
set raised [dict create]
set gate_count 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  # The gate's balance chain goes with it: the source is the cell above it.
  set cells [list $gate]
  set source [driver_of [[$gate findITerm CLK] getNet]]
  while {[is_stage $source] && [llength [[[output_iterm $source] getNet] getITerms]] == 2} {
    lappend cells $source
    set source [driver_of [[$source findITerm A] getNet]]
  }
  set out [output_iterm $gate]
  if {$source eq "NULL" || $out eq "NULL" || [$out getNet] eq "NULL" || [clock_arrival [pin_of [$gate findITerm CLK]]] eq ""} {
    continue
  }
  set load_net [$out getNet]
  set loads [lmap iterm [$load_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match clock_gate_drive* [[[lindex $loads 0] getInst] getName]]} {
    set drive [[lindex $loads 0] getInst]
    lappend cells $drive
    set load_net [[output_iterm $drive] getNet]
    set loads [lmap iterm [$load_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  }
  if {![llength $loads]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / [llength $loads]}]
  set centre_y [expr {$y_sum / [llength $loads]}]
  lassign [$source getLocation] source_x source_y
  lassign [$gate getLocation] gate_x gate_y
  set now [expr {[route_length $source_x $source_y $gate_x $gate_y] + [route_length $gate_x $gate_y $centre_x $centre_y]}]
  set core [$block getCoreArea]
  set best ""
  for {set x [expr {max([$core xMin], min($source_x, $centre_x) - $gate_step * 10)}]} \
      {$x <= min([$core xMax], max($source_x, $centre_x) + $gate_step * 10)} {incr x $gate_step} {
    for {set y [expr {max([$core yMin], min($source_y, $centre_y) - $gate_step * 10)}]} \
        {$y <= min([$core yMax], max($source_y, $centre_y) + $gate_step * 10)} {incr y $gate_step} {
      if {[inside_keepout $x $y] || [manhattan $x $y $gate_x $gate_y] > $gate_reach} {
        continue
      }
      set second [route_length $x $y $centre_x $centre_y]
      set cost [list [expr {[route_length $source_x $source_y $x $y] + $second}] $second]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $x $y]
      }
    }
  }
  if {$best eq "" || $now - [lindex $best 0] <= $gate_gain} {
    continue
  }
  lassign $best cost second x y
  puts [format "Clock gate %s: from (%.0f, %.0f) to (%.0f, %.0f), route from %s and on to its %d loads %.0f um in place of %.0f um" \
    [$gate getName] [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [$source getName] [llength $loads] [ord::dbu_to_microns $cost] [ord::dbu_to_microns $now]]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  foreach iterm [dict get [below [$out getNet]] flops] {
    dict set raised [[$iterm getInst] getName] 1
  }
  incr gate_count
}
puts "Clock gates moved: $gate_count"

# 1. SERIES BUFFERS
set series {}
set removed_names [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [is_stage $inst]
      || [string match clock_trunk* [$inst getName]]} {
    continue
  }
  set out [output_iterm $inst]
  set in [$inst findITerm A]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || $in eq "NULL" || [$in getNet] eq "NULL"} {
    continue
  }
  if {[clock_arrival [pin_of $out]] eq ""} {
    continue
  }
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![is_clock_cell [[lindex $loads 0] getInst]]} {
    continue
  }
  # A clock gate's drive buffer stays: the gate is too weak for the wire.
  set driver [driver_of [$in getNet]]
  if {$driver eq "NULL" || [[$driver getMaster] isPad] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  set reach [location_distance $driver $load]
  if {$reach > $repeater_reach} {
    continue
  }
  set latest [latest_below [$out getNet]]
  if {$latest eq "" || $latest <= $median + $late_margin} {
    continue
  }
  lappend series [list $inst $driver $load $reach $latest]
  dict set removed_names [$inst getName] 1
}
set series_count 0
foreach entry $series {
  lassign $entry inst driver load reach latest
  # A buffer whose driver goes too is left for a later round
  if {[dict exists $removed_names [$driver getName]]} {
    dict unset removed_names [$inst getName]
    continue
  }
  puts [format "Series buffer %s (%s) out: %s drives %s directly, %.0f um apart; latest register below %.3f ns" \
    [$inst getName] [[$inst getMaster] getName] [$driver getName] [$load getName] \
    [ord::dbu_to_microns $reach] [expr {$latest * 1e9}]]
  foreach iterm [dict get [below [[output_iterm $inst] getNet]] flops] {
    dict set raised [[$iterm getInst] getName] 1
  }
  remove_stage $inst
  incr series_count
}
puts "Series clock buffers taken out: $series_count"

# 2. STRAY REGISTERS
# The balance sets each gate branch as a whole, so a register is a stray
# against the median of its own root's registers (root_key, eco_common.tcl).
# Each register's leaf net and root, and each root's median
set register_net [dict create]
set root_of_net [dict create]
set root_arrivals [dict create]
dict for {name arrival} $register_arrival {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set net_name [$net getName]
  if {![dict exists $root_of_net $net_name]} {
    dict set root_of_net $net_name [root_key $net]
  }
  dict set register_net $name $net
  dict lappend root_arrivals [dict get $root_of_net $net_name] $arrival
}
set root_median [dict create]
dict for {key arrivals} $root_arrivals {
  set arrivals [lsort -real $arrivals]
  dict set root_median $key [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Leaf nets: driven by a buffer, clocking registers whose arrivals all lie
# within leaf_margin of their root's median
set leaves [dict create]
set leaf_room [dict create]
dict for {net_name key} $root_of_net {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set fits 1
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $register_arrival $name]
        && abs([dict get $register_arrival $name] - [dict get $root_median $key]) > $leaf_margin} {
      set fits 0
    }
  }
  set room [expr {$fanout_limit - [input_count $net]}]
  if {$fits && $room > 0} {
    dict lappend leaves $key $net
    dict set leaf_room $net_name $room
  }
}

# A stray register moves to the nearest such leaf of its root within reach.
# Late strays that find none are taken by leaf net: their own leaf buffer,
# beside them, fed from the net above their leaf (up to the root) that is
# nearest to them with room and whose driver arrives early enough for the
# new buffer's stage to bring them near the median.
set leaf_stage 0.15e-9
set stray_count 0
set stray_left 0
set late_groups [dict create]
dict for {name arrival} $register_arrival {
  set net [dict get $register_net $name]
  set key [dict get $root_of_net [$net getName]]
  set median_here [dict get $root_median $key]
  if {abs($arrival - $median_here) <= $stray_margin || [dict exists $raised $name]} {
    continue
  }
  set inst [$block findInst $name]
  set best ""
  if {[dict exists $leaves $key]} {
    foreach leaf [dict get $leaves $key] {
      if {[dict get $leaf_room [$leaf getName]] <= 0 || $leaf eq $net} {
        continue
      }
      set distance [location_distance [driver_of $leaf] $inst]
      if {$distance <= $stray_reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $leaf $distance]
      }
    }
  }
  if {$best eq ""} {
    if {$arrival > $median_here} {
      dict lappend late_groups [$net getName] $name
    } else {
      # An early stray gets a chain of balance stages of its own, which the
      # balance then sets like any branch's.
      set stages [expr {min(4, max(1, round(($median_here - $arrival) / $default_stage)))}]
      lassign [$inst getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $stage_buffer -load_pins [list [sta::find_pin "$name/CLK"]] -buffer_name clock_balance \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      incr stray_count
      puts [format "Stray register %s at %.3f ns (its root's median %.3f ns): no leaf of its root with room within reach, %d balance stages of its own" \
        $name [expr {$arrival * 1e9}] [expr {$median_here * 1e9}] $stages]
    }
    continue
  }
  lassign $best leaf distance
  puts [format "Stray register %s at %.3f ns (its root's median %.3f ns): from %s to %s, whose driver is %.0f um away" \
    $name [expr {$arrival * 1e9}] [expr {$median_here * 1e9}] [$net getName] [$leaf getName] [ord::dbu_to_microns $distance]]
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $leaf
  dict incr leaf_room [$leaf getName] -1
  incr stray_count
}

set new_leaves 0
dict for {net_name names} $late_groups {
  set net [$block findNet $net_name]
  set key [dict get $root_of_net $net_name]
  set median_here [dict get $root_median $key]
  set x_sum 0
  set y_sum 0
  set latest 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    set latest [expr {max($latest, [dict get $register_arrival $name])}]
  }
  set centre_x [expr {$x_sum / [llength $names]}]
  set centre_y [expr {$y_sum / [llength $names]}]
  # The nets above the leaf, up to the root's first net
  set best ""
  set above $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $above]
    if {$driver eq "NULL" || ![is_clock_cell $driver]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$above ne $net && [input_count $above] < $fanout_limit} {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set arrival [clock_arrival [pin_of [output_iterm $driver]]]
      if {$distance <= $stray_reach && $arrival ne ""
          && $arrival + $leaf_stage <= $median_here + $stray_margin / 2
          && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $above $distance $arrival]
      }
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      break
    }
    set above [$input getNet]
  }
  if {$best eq ""} {
    incr stray_left [llength $names]
    puts [format "Stray registers on %s: %d up to %.3f ns (their root's median %.3f ns), no net above with room within reach, left" \
      $net_name [llength $names] [expr {$latest * 1e9}] [expr {$median_here * 1e9}]]
    continue
  }
  lassign $best source distance source_arrival
  set pins [lmap name $names { sta::find_pin "$name/CLK" }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_stray \
    -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
  # The new buffer drives the strays' new net: it is fed from the net above
  set buffer [driver_of [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $source
  incr new_leaves
  incr stray_count [llength $names]
  puts [format "Stray registers on %s: %d up to %.3f ns (their root's median %.3f ns), own buffer %s fed from %s (%.3f ns), %.0f um away" \
    $net_name [llength $names] [expr {$latest * 1e9}] [expr {$median_here * 1e9}] [$buffer getName] [$source getName] \
    [expr {$source_arrival * 1e9}] [ord::dbu_to_microns $distance]]
}
puts "Stray registers moved: $stray_count ($new_leaves leaf buffers of their own), left: $stray_left"

# Buffers left without loads by the moves
set dropped 1
while {$dropped} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [input_count [$out getNet]]
        || [[$out getNet] getBTerms] ne ""} {
      continue
    }
    if {[clock_arrival [pin_of [$inst findITerm A]]] eq ""} {
      continue
    }
    puts "Removed [$inst getName], which drove no load"
    set net [$out getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set dropped 1
  }
}

eco_place
eco_write_changes $::env(ECO_NETS) w
report_state "After the tree's depth and stray registers (their nets unrouted):"
write_db $::env(ECO_OUTPUT)
