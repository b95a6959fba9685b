# CLOCK LEAF SLEW
# A few leaves of the tree reach registers far from their buffer, and their
# clock slew broke the 150 ps limit after routing (1,289 ps on one fft leaf).
# The tree builder fills each leaf of a gate's H-tree to the fanout limit of 8,
# and where a gate's registers lie in different channels of the bank ladder it
# gives a leaf registers up to 500 um from its buffer, in two channels. The
# routes between channels go round the banks: one tracker leaf of 720 um
# between its pins was routed over 1,957 um (373 fF), and its pins saw 327 ps
# at the typical corner, where the placement estimate had put them under
# 0.12 ns at the slow corner.
# A clock pin is far when its slew at the slow corner exceeds the bound, or,
# for a register, when it lies more than the reach from its net's driver. A
# clock gate's pin on the root tree is left to the slew bound: buffered by
# location, the fft gate's pin took a buffer of 0.60 ns at the end of a 524 fF
# root leaf, and the shift session then added twice the hold buffers. The far
# pins of a net are grouped by location, and each group gets a buffer at its
# centre, so that only a buffer's input is left at the end of the long wire.
set leaf_buffer sg13g2_buf_8
set leaf_slew_bound 0.12
set leaf_reach [ord::microns_to_dbu 150.0]
set leaf_group [ord::microns_to_dbu 100.0]

set far_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set distance 0
    set register [expr {[[$inst getMaster] isSequential] && ![string match *lgcp* [[$inst getMaster] getName]]}]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }
    }
    if {[get_property $pin slew_max] <= $leaf_slew_bound && (!$register || $distance <= $leaf_reach)} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend far_pins [$net getName] [list $pin $x $y]
  }
}

set leaf_count 0
set pin_count 0
dict for {net_name sinks} $far_pins {
  # Groups: each pin joins the first group whose first pin lies within the
  # group size, in both directions.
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
    foreach sink $group {
      lassign $sink pin x y
      lappend pins $pin
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $pins]
    set x [ord::dbu_to_microns [expr {$x_sum / $count}]]
    set y [ord::dbu_to_microns [expr {$y_sum / $count}]]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $x $y] -buffer_name clock_leaf
    incr leaf_count
    incr pin_count $count
  }
  puts "Clock leaf $net_name: [llength $sinks] far pins in [llength $groups] groups"
}
puts "Clock leaves buffered: $leaf_count buffers for $pin_count pins"
estimate_parasitics -placement
