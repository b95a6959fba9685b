# ECO ON THE ROUTED DATABASE: CLOCK LEAVES
# The flow repairs timing last at global routing, and the clock tree's leaves
# are judged there on the placement estimate. This session extracts the
# detailed router's result and gives every register clock pin whose slew at
# the typical corner is over the bound a leaf buffer near it. Only the new
# cells are placed; the nets that they touch are listed for eco_route.tcl,
# which routes them alone and keeps every other wire. eco_repair.tcl then
# repairs timing on the extracted result, one mode and corner a session.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set partition_views $::env(VITERBI_ACS_VIEWS)

# The clock slew limit holds at the typical corner.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $partition_views/viterbi_acs_typ.lib
foreach size {512x32 512x64 64x64} {
  read_liberty $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}

read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad*}
set block [ord::get_db_block]
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# EXTRACTION
eco_extract leaves 1.0
report_state "Before the clock leaves:"
eco_snapshot

# CLOCK LEAVES
# A register's clock pin whose slew at the typical corner is over the bound
# (150 ps at sign-off) lies at the end of a long leaf route. The far pins of a
# net are grouped by location (100 um), and each group gets a buffer at its
# centre, so that only the buffer's input is left at the end of the long wire.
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
    set x [ord::dbu_to_microns [expr {$x_sum / $count}]]
    set y [ord::dbu_to_microns [expr {$y_sum / $count}]]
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
