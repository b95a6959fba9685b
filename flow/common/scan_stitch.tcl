set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band_height [ord::microns_to_dbu 60.0]

# PORTS
# At the chip a port reaches the core through its pad: use the pad's core-side net.
proc core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach pin {p2c c2p} {
      set core_iterm [$inst findITerm $pin]
      if {$core_iterm ne "NULL" && [$core_iterm getNet] ne "NULL"} {
        return [$core_iterm getNet]
      }
    }
  }
  return $net
}

proc port_name {base index} {
  if {$::env(SCAN_CHAINS) == 1} {
    return $base
  }
  return "$base\[$index\]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A combinational driver left without loads by a new chain end is removed, and
# so is its own fan-in that drives nothing else.
proc remove_dangling {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set upstream [$driver getInst]
      $driver disconnect
      odb::dbNet_destroy $net
      remove_dangling $upstream
    }
  }
}

# A flop whose clock comes through an inverter captures on the falling edge.
proc falling_edge {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  set driver [net_driver $clock]
  if {$driver eq "NULL"} {
    return 0
  }
  return [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]
}

# ELEMENTS
# A hardened block is one element as long as its own chain (SCAN_SEGMENTS gives
# master and length pairs).
set segments [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : {}}]
set elements {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set length 1
    set input [$inst findITerm SCD]
    set output [$inst findITerm Q]
  } elseif {[dict exists $segments $master]} {
    set length [dict get $segments $master]
    set input [$inst findITerm scan_in]
    set output [$inst findITerm scan_out]
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {-$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend elements [list $band $key $inst $input $output $length]
  incr total $length
}
set elements [lsort -integer -index 1 $elements]
set elements [lsort -integer -index 0 $elements]

# A block's segment can't be cut, so one that a cut would fall inside is moved
# further along the order to start the chain that the cut begins.
set share [expr {double($total) / $chain_count}]
set start 0
for {set index 0} {$index < [llength $elements]} {incr index} {
  set element [lindex $elements $index]
  set length [lindex $element 5]
  set cut [expr {ceil($start / $share) * $share}]
  if {$length > 1 && $cut > $start && $cut < $start + $length && $cut < $total} {
    set elements [lreplace $elements $index $index]
    set filled $start
    set later $index
    while {$later < [llength $elements] && $filled < $cut} {
      incr filled [lindex [lindex $elements $later] 5]
      incr later
    }
    set elements [linsert $elements $later $element]
    incr index -1
    continue
  }
  incr start $length
}

# SEGMENTS
# The elements are taken along a serpentine of 60 um bands from the north edge
# down and cut into SCAN_CHAINS runs of equal length.
set chains {}
set chain {}
set filled 0
set index 0
foreach element $elements {
  lappend chain $element
  incr filled [lindex $element 5]
  if {$index < $chain_count - 1 && $filled >= ($index + 1) * $total / double($chain_count)} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

# STITCH
# A design that gates the enable with test_mode in its RTL names the gate's
# cell (SCAN_ENABLE_GATE), and the flops take the gated enable.
if {[info exists ::env(SCAN_ENABLE_GATE)]} {
  set enable_gate [$block findInst $::env(SCAN_ENABLE_GATE)]
  if {$enable_gate eq "NULL" || [[$enable_gate findITerm X] getNet] eq "NULL"} {
    puts "Error: no scan enable gate $::env(SCAN_ENABLE_GATE) with a driven output"
    exit 1
  }
  set scan_enable [[$enable_gate findITerm X] getNet]
} else {
  set scan_enable [core_net scan_en]
}
set test_mode [core_net test_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]

  # A chain must not end on a synchronizer's first stage.
  set last [lindex $chain end]
  if {[string match *stage1_reg* [[lindex $last 2] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
  }

  # Falling-edge flops lead the chain. Behind a rising-edge flop each run of
  # them would take its bit in the same cycle, and the chain would shift in
  # fewer cycles than it has flops.
  set leading {}
  set trailing {}
  foreach element $chain {
    set inst [lindex $element 2]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [falling_edge $inst]} {
      lappend leading $element
    } else {
      lappend trailing $element
    }
  }
  set chain [concat $leading $trailing]

  # Ports are buffered before the chain exists, so a partition's scan input
  # gets its buffer here, beside its pin.
  set previous [core_net [port_name scan_in $index]]
  set in_term [$block findBTerm [port_name scan_in $index]]
  if {$previous eq [$in_term getNet]} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $previous
    set pin_box [$in_term getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }

  set length 0
  foreach element $chain {
    lassign $element band key inst input output weight
    $input connect $previous
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      [$inst findITerm SCE] connect $scan_enable
    }
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
      $output connect $previous
    }
    incr length $weight
  }

  # The chip gates each scan output with test mode, a partition drives it through a buffer.
  set end_net [core_net [port_name scan_out $index]]
  set driver [net_driver $end_net]
  set location [[lindex [lindex $chain end] 2] getLocation]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    set location [$old getLocation]
    $driver disconnect
    remove_dangling $old
  }
  if {$end_net ne [[$block findBTerm [port_name scan_out $index]] getNet]} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$index"]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
  } else {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$gate findITerm A] connect $previous
  }
  [$gate findITerm X] connect $end_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED

  puts $report "chain $index length $length elements [llength $chain] falling_edge [llength $leading]"
  puts "Scan chain $index: $length flops"
}
close $report
