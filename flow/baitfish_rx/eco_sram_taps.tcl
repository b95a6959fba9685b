# ECO ON THE ROUTED DATABASE: SRAM CLOCK TAPS
# clock_sram_taps.tcl hangs each SRAM on its registers' tree on the placement
# estimate, before the tree stage's leaf step, which in release 1.4 then
# buffered the nets of banks 0 and 2 (their SRAMs 0.1 ns after some of their
# registers on the extracted layout). This session, after the branch
# balance, extracts the layout and takes each SRAM whose lead is outside the
# window (0 to 0.5 ns, scaled like every arrival here by the SDC's 5% late
# derate, less tap_margin at each end) to the net, among those above the
# leaves of its own registers near its clock pin, whose driver's extracted
# arrival leaves the widest margin to both ends; a net at the fanout limit
# is reached through a buffer of the SRAM's own beside its driver. The lead
# of an SRAM is each of its request and read registers' clock arrival less
# the SRAM's. Only nets of the SRAM's own clock root (root_key) are taken.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

set derate 1.05
set window [expr {0.5e-9 * $derate}]
set tap_margin 0.03e-9
# The wire from a tap's driver to the SRAM's clock pin, within tap_reach
set tap_wire 0.02e-9
set tap_fanout_limit 8
set tap_buffer sg13g2_buf_16
set tap_reach [ord::microns_to_dbu 200.0]

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

eco_extract sram_taps 1.12
report_state "Before the SRAM taps:"
eco_snapshot

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net on a buffer's input, or NULL above a clock gate.
proc net_above {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return NULL
  }
  return [[$driver findITerm A] getNet]
}

set moves {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} {
    continue
  }
  set request_pins {}
  set read_pins {}
  foreach iterm [$sram getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && $port ne "A_CLK" && ![string match A_BIST* $port]} {
      lappend request_pins [sta::find_pin "[$sram getName]/$port"]
    } elseif {[$iterm isOutputSignal]} {
      lappend read_pins [sta::find_pin "[$sram getName]/$port"]
    }
  }
  set registers {}
  foreach start [get_fanin -to $request_pins -startpoints_only -flat] {
    set pin [sta::sta_to_db_pin $start]
    if {$pin ne "NULL"} {
      lappend registers [$pin getInst]
    }
  }
  foreach end [get_fanout -from $read_pins -endpoints_only -flat] {
    if {![$end is_top_level_port]} {
      lappend registers [[sta::sta_to_db_pin $end] getInst]
    }
  }
  set arrivals {}
  set leaves {}
  set clock [$sram findITerm A_CLK]
  set pin_x [[$clock getBBox] xMin]
  set pin_y [[$clock getBBox] yMin]
  foreach register [lsort -unique $registers] {
    set master [$register getMaster]
    set clock_pin [$register findITerm CLK]
    if {[$master isBlock] || ![$master isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [pin_of $clock_pin]]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals $arrival
    set driver [driver_of [$clock_pin getNet]]
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$clock_pin getNet]]
    }
  }
  set sram_arrival [clock_arrival [pin_of $clock]]
  if {![llength $arrivals] || $sram_arrival eq ""} {
    puts "SRAM [$sram getName]: no register or clock arrival found, left as it is"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set lead_min [expr {$earliest - $sram_arrival}]
  set lead_max [expr {$latest - $sram_arrival}]
  if {$lead_min >= $tap_margin && $lead_max <= $window - $tap_margin} {
    puts [format "SRAM %s: lead %.3f to %.3f ns, inside the window, left as it is" [$sram getName] \
      [expr {$lead_min * 1e9}] [expr {$lead_max * 1e9}]]
    continue
  }
  set current_margin [expr {min($lead_min, $window - $lead_max)}]

  # Only nets of the SRAM's own clock root (its gate or a clone of it)
  set sram_root [root_key [$clock getNet]]
  set leaves [lmap leaf $leaves { expr {[root_key [lindex $leaf 1]] eq $sram_root ? $leaf : [continue]} }]
  if {![llength $leaves]} {
    puts "SRAM [$sram getName]: no register leaf on its own clock root, left as it is"
    continue
  }
  set leaves [lsort -unique -integer -index 0 $leaves]
  set nearest_distance [lindex $leaves 0 0]
  set target NULL
  set target_margin $current_margin
  set target_buffered 0
  foreach leaf $leaves {
    if {[lindex $leaf 0] > max($nearest_distance, $tap_reach)} {
      continue
    }
    set net [lindex $leaf 1]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set above [net_above $net]
      set buffered -1
      if {[load_count $net] < $tap_fanout_limit} {
        set buffered 0
      } elseif {$above ne "NULL" && [load_count $above] < $tap_fanout_limit && [driver_of $above] ne "NULL"} {
        set buffered 1
      }
      if {$buffered >= 0} {
        set arrival [expr {[clock_arrival [pin_of [output_iterm $driver]]] + $tap_wire}]
        set margin [expr {min($earliest - $arrival, $window - ($latest - $arrival))}]
        if {$margin > $target_margin + 0.01e-9} {
          set target [expr {$buffered ? $above : $net}]
          set target_margin $margin
          set target_buffered $buffered
          set target_driver $driver
        }
      }
      set net $above
    }
  }
  if {$target eq "NULL"} {
    puts [format "SRAM %s: lead %.3f to %.3f ns, no net near it with room gives a wider margin, left as it is" \
      [$sram getName] [expr {$lead_min * 1e9}] [expr {$lead_max * 1e9}]]
    continue
  }
  lappend moves [list $sram $target $target_buffered $target_driver]
  puts [format "SRAM %s: lead %.3f to %.3f ns, to be clocked from %s%s, margin %.3f ns (%.3f ns now)" \
    [$sram getName] [expr {$lead_min * 1e9}] [expr {$lead_max * 1e9}] [$target getName] \
    [expr {$target_buffered ? " through a buffer" : ""}] [expr {$target_margin * 1e9}] [expr {$current_margin * 1e9}]]
}

# The moves, once every choice is made on the extracted arrivals
foreach move $moves {
  lassign $move sram target buffered driver
  set clock [$sram findITerm A_CLK]
  $clock disconnect
  $clock connect $target
  if {$buffered} {
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $tap_buffer -load_pins [list [sta::find_pin "[$sram getName]/A_CLK"]] \
      -buffer_name clock_sram_tap -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Clock buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [load_count [$out getNet]] || [[$out getNet] getBTerms] ne ""} {
      continue
    }
    if {[clock_arrival [pin_of [$inst findITerm A]]] eq ""} {
      continue
    }
    puts "Removed [$inst getName], which drove no load"
    set net [$out getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}
puts "SRAM clock taps moved: [llength $moves]"

eco_place
eco_write_changes $::env(ECO_NETS) w
report_state "After the SRAM taps (their nets unrouted):"
write_db $::env(ECO_OUTPUT)
