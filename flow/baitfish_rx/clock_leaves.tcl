# CLOCK LEAF SLEW
# A few leaves of the tree reach registers far from their buffer, and their
# clock slew broke the 150 ps limit after routing (1,289 ps on one fft leaf).
# Every clock pin whose slew at the slow corner exceeds the bound gets a buffer
# at the centre of the far pins of its net.
set leaf_buffer sg13g2_buf_8
set leaf_slew_bound 0.12

set far_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= $leaf_slew_bound} {
      continue
    }
    # An SRAM's clock pin lies on its edge, far from the macro's origin.
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set point [list [$box xMin] [$box yMin]]
    } else {
      set point [$inst getLocation]
    }
    dict lappend far_pins [[$iterm getNet] getName] [list $pin $point]
  }
}

set leaf_count 0
dict for {net_name sinks} $far_pins {
  set pins {}
  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    lassign $sink pin point
    lappend pins $pin
    lassign $point x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $pins]
  set x [ord::dbu_to_microns [expr {$x_sum / $count}]]
  set y [ord::dbu_to_microns [expr {$y_sum / $count}]]
  insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $x $y] -buffer_name clock_leaf
  puts "Clock leaf $net_name: buffered $count far pins"
  incr leaf_count
}
puts "Clock leaves buffered: $leaf_count"
estimate_parasitics -placement
