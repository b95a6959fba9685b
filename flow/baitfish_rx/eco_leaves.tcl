# ECO ON THE ROUTED DATABASE: CLOCK LEAVES
# The flow repairs timing last at global routing, and the clock tree's leaves
# are judged there on the placement estimate. This session extracts the
# detailed router's result and gives every register clock pin whose slew at
# the typical corner is over the bound a leaf buffer halfway along its long
# route. (At the far pins' centre, as first placed, the buffer left the whole
# route before it, and its registers arrived about 0.3 ns after the rest of
# their branch at the slow corner: the latest of the tree.) Only the new
# cells are placed; the nets that they touch are listed for eco_route.tcl,
# which routes them alone and keeps every other wire. eco_repair.tcl then
# repairs timing on the extracted result, one mode and corner a session.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
# The clock slew limit holds at the typical corner.
eco_open typ

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# EXTRACTION
# A later round (ECO_SESSION leaves_2 and on) extracts under its own name.
eco_extract [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "leaves"}] 1.0
report_state "Before the clock leaves:"
eco_snapshot

# CLOCK LEAVES
# A register's clock pin whose slew at the typical corner is over the bound
# (150 ps at sign-off) lies at the end of a long leaf route. The far pins of a
# net are grouped by location (100 um), and each group gets a buffer halfway
# along the route from the net's driver to the group's centre, or at the
# detour point where a macro lies across that route, so that each half of the
# long wire carries a buffer's load alone.
set leaf_slew_bound 0.13
set leaf_group [ord::microns_to_dbu 100.0]
set far_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set slew [get_property $pin slew_max]
  if {$slew <= $leaf_slew_bound} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend far_pins [[$iterm getNet] getName] [list $pin $x $y $slew]
}
# MACRO DETOURS (eco_common.tcl)
macro_setup

# A LATER ROUND
# Where a net's driver is a leaf buffer of an earlier round, and every clock
# pin that it drives is over the bound, a buffer in series would add a stage
# to those registers alone: in the third attempt, two such pairs clocked the
# sample writer's registers 0.33 ns after their branch, the latest of the tree.
# The earlier buffer takes the stronger cell in its place instead.
set leaf_small sg13g2_buf_8
set leaf_large sg13g2_buf_16
set strengthened 0
foreach net_name [dict keys $far_pins] {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clock_leaf* [$driver getName]]
      || [[$driver getMaster] getName] ne $leaf_small} {
    continue
  }
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      incr clock_pins
    }
  }
  set far [llength [dict get $far_pins $net_name]]
  if {$far < $clock_pins} {
    continue
  }
  set worst 0
  foreach sink [dict get $far_pins $net_name] {
    set worst [expr {max($worst, [lindex $sink 3])}]
  }
  replace_master $driver $leaf_large
  dict unset far_pins $net_name
  incr strengthened
  puts [format "Clock leaf %s: %d pins, worst typical slew %.3f ns, its buffer %s in place of %s" \
    $net_name $far $worst $leaf_large $leaf_small]
}
if {$strengthened} {
  global_connect
}
puts "Clock leaf buffers strengthened: $strengthened"

set leaf_count 0
dict for {net_name sinks} $far_pins {
  set groups {}
  foreach sink $sinks {
    lassign $sink pin x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_pin first_x first_y
      if {abs($x - $first_x) <= $leaf_group && abs($y - $first_y) <= $leaf_group} {
        lset groups $index end+1 $sink
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    set pins {}
    set x_sum 0
    set y_sum 0
    set worst 0
    foreach sink $group {
      lassign $sink pin x y slew
      lappend pins $pin
      incr x_sum $x
      incr y_sum $y
      set worst [expr {max($worst, $slew)}]
    }
    set count [llength $pins]
    # Halfway between the net's driver and the group's centre, so that the
    # buffer splits the long route in two. Where a macro lies across either
    # half, the route goes round it: the buffer then goes where the two
    # halves' routes, detours counted, are most nearly equal.
    lassign [[driver_of [$block findNet $net_name]] getLocation] driver_x driver_y
    set centre_x [expr {$x_sum / $count}]
    set centre_y [expr {$y_sum / $count}]
    set x [expr {($centre_x + $driver_x) / 2}]
    set y [expr {($centre_y + $driver_y) / 2}]
    if {[route_length $driver_x $driver_y $x $y] > [manhattan $driver_x $driver_y $x $y]
        || [route_length $x $y $centre_x $centre_y] > [manhattan $x $y $centre_x $centre_y]} {
      lassign [detour_point $driver_x $driver_y $centre_x $centre_y] x y
      puts [format "Clock leaf %s: a macro lies across the straight halves, buffer at the detour's middle" $net_name]
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] -buffer_name clock_leaf
    incr leaf_count
    puts [format "Clock leaf %s: %d pins at (%.0f, %.0f), worst typical slew %.3f ns" \
      $net_name $count $x $y $worst]
  }
}
puts "Clock leaves buffered: $leaf_count"

eco_place
eco_write_changes $::env(ECO_NETS) w
report_state "After the clock leaves (their nets unrouted):"
write_db $::env(ECO_OUTPUT)
