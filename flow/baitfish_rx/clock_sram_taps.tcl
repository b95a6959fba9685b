# SRAM CLOCK TAPS
# The tree builder gave each SRAM a macro tree of its own from whichever clone
# the SRAM fell to. In release 1.3 bank 3's SRAM was clocked from a clone
# 400 um away, 0.34 ns after the registers that launch its requests, against
# the lead window of 0 to 0.5 ns. Each SRAM now takes its clock from a net of
# the tree above a leaf buffer near its clock pin (within tap_reach, or the
# nearest) among the leaves of the registers that launch its requests and
# capture its read data. Of the nets from those leaves up that are driven by a
# buffer, it takes the one that leaves the widest margin to both ends of the
# window for those registers, on the placement estimate once the branch
# balance has set its chains. The macro tree's buffers left without loads are
# removed.
set tap_fanout_limit 8
set tap_window 0.5
set tap_buffer sg13g2_buf_16
set tap_reach [ord::microns_to_dbu 200.0]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc register_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

set tap_count 0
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

  # Registers on both sides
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

  # Leaves near the clock pin
  set clock [$sram findITerm A_CLK]
  set pin_box [$clock getBBox]
  set leaves {}
  foreach register [lsort -unique $registers] {
    set master [$register getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set clock_pin [register_clock_pin $register]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [net_driver [$clock_pin getNet]] eq "NULL"} {
      continue
    }
    lassign [[[net_driver [$clock_pin getNet]] getInst] getLocation] x y
    lappend leaves [list [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}] [$clock_pin getNet]]
  }
  if {![llength $leaves]} {
    puts "SRAM [$sram getName]: no register found, clock left as built"
    continue
  }
  set leaves [lsort -unique -integer -index 0 $leaves]
  set nearest_distance [lindex $leaves 0 0]
  set near_leaves {}
  foreach leaf $leaves {
    if {[lindex $leaf 0] <= max($nearest_distance, $tap_reach)} {
      lappend near_leaves [lindex $leaf 1]
    }
  }

  # Register arrivals
  set arrivals {}
  foreach register [lsort -unique $registers] {
    set clock_pin [register_clock_pin $register]
    if {$clock_pin ne "NULL" && ![[$register getMaster] isBlock]} {
      set arrival [get_property [sta::find_pin "[$register getName]/[[$clock_pin getMTerm] getName]"] arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]

  # Candidate nets, from each near leaf up. A net at the fanout limit is
  # reached through a buffer of the SRAM's own on the net above it, even a
  # clock gate's output, which arrives about as that net does. The buffer
  # stands beside that net's driver and drives the wire to the SRAM.
  set target NULL
  set target_margin 0
  set target_buffered 0
  foreach leaf $near_leaves {
    set net $leaf
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [net_above $net]
      set buffered -1
      if {[load_count $net] < $tap_fanout_limit} {
        set buffered 0
      } elseif {$above ne "NULL" && [load_count $above] < $tap_fanout_limit && [net_driver $above] ne "NULL"} {
        set buffered 1
      }
      if {$buffered >= 0} {
        set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/X"] arrival_max_rise]
        set margin [expr {min($earliest - $arrival, $tap_window - ($latest - $arrival))}]
        if {$target eq "NULL" || $margin > $target_margin} {
          set target [expr {$buffered ? $above : $net}]
          set target_margin $margin
          set target_buffered $buffered
        }
      }
      set net $above
    }
  }
  if {$target eq "NULL"} {
    puts "SRAM [$sram getName]: no net above its nearest leaves has room, clock left as built"
    continue
  }
  set clock_sta [sta::find_pin "[$sram getName]/A_CLK"]
  disconnect_pin [get_nets -of_objects $clock_sta] $clock_sta
  connect_pin [sta::find_net [$target getName]] $clock_sta
  if {$target_buffered} {
    estimate_parasitics -placement
    lassign [[[net_driver $target] getInst] getLocation] x y
    insert_buffer -buffer_cell $tap_buffer -load_pins [list $clock_sta] -buffer_name clock_sram_tap \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts [format "SRAM %s: clock from %s%s, margin %.3f ns to the lead window for %d registers, %d leaves within reach" \
    [$sram getName] [$target getName] [expr {$target_buffered ? " through a buffer" : ""}] $target_margin \
    [llength $arrivals] [llength $near_leaves]]
  incr tap_count
}

# MACRO TREE LEFT WITHOUT LOADS
set removed_count 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [load_count $net]} {
      continue
    }
    puts "Removed [$inst getName], which drove no load"
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    delete_instance [sta::find_instance [$inst getName]]
    if {$net_name ne ""} {
      delete_net [sta::find_net $net_name]
    }
    incr removed_count
    set removed 1
  }
}
puts "SRAM clock taps: $tap_count, macro tree buffers removed: $removed_count"

# The moves leave the placement estimate stale, and insert_buffer refuses it.
estimate_parasitics -placement
