set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+([A-Z_]+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# DESIGN
if {[file extension $design] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set chip [expr {[dict exists $settings FOOTPRINT_TCL] ? 1 : 0}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION
# Cells and macros over the core, at the floorplan before scan and repair.
if {$chip && $stage eq "floorplan"} {
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result [expr {abs($utilization - 53.0) <= 2.0}] utilization \
    [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), target 53 +/- 2" \
      $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
}

# The synthesized netlist on the bare floorplan is judged for utilization alone.
if {$stage eq "floorplan"} {
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# CORNER KEEP-OUT
# Global placement still lets a few cells overlap a placement blockage where
# the density is high, so before legalization only macros are judged. The
# placed database is judged cell by cell.
if {$chip} {
  set size [ord::microns_to_dbu 300.0]
  set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]

  set intruders {}
  foreach inst [$block getInsts] {
    if {$stage eq "global" && [[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set inside [overlaps [$inst getBBox] {*}$keepout]
    if {$inside} {
      lappend intruders [$inst getName]
    }
  }
  result [expr {![llength $intruders]}] keepout_instances \
    "[llength $intruders] cells or macros in the north-east 300 x 300 um [lrange $intruders 0 4]"

  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      incr rows
    }
  }
  result [expr {$rows == 0}] keepout_rows "$rows rows reach into the keep-out"

  set shapes 0
  set lower_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        set low 0
        foreach layer $layers {
          if {$layer in $lower_layers} {
            set low 1
          }
        }
        if {$low && [overlaps $box {*}$keepout]} {
          incr shapes
        }
      }
    }
  }
  result [expr {$shapes == 0}] keepout_metal "$shapes supply shapes on Metal1 to Metal5 in the keep-out"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $lower_layers {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  result [expr {![llength $missing]}] keepout_routing_blockage "layers without a blockage: $missing"
}

# PADS AND PINS
# Side of each signal port, and supply pads of each kind per side, per the plan.
set port_sides {
  smp_* west
  out_* east
  clk_core south rst_n south spi_* south irq south ovf south
  scan_* north test_mode north
}
set supply_counts {
  west {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
  east {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  south {sg13g2_IOPadVdd 4 sg13g2_IOPadVss 4 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  north {sg13g2_IOPadVdd 3 sg13g2_IOPadVss 3 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
}

proc side_of {box} {
  global core
  if {[$box yMax] <= [$core yMin]} {
    return south
  }
  if {[$box yMin] >= [$core yMax]} {
    return north
  }
  if {[$box xMax] <= [$core xMin]} {
    return west
  }
  if {[$box xMin] >= [$core xMax]} {
    return east
  }
  return core
}

proc expected_side {port} {
  global port_sides
  foreach {pattern side} $port_sides {
    if {[string match $pattern $port]} {
      return $side
    }
  }
  return ""
}

if {$chip} {
  set wrong {}
  set pads_per_side {}
  set supplies {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set side [side_of [$inst getBBox]]
    dict incr pads_per_side $side
    dict incr supplies "$side [[$inst getMaster] getName]"
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$pad_pin getNet] getBTerms] {
      set port [$bterm getName]
      if {[expected_side $port] ne $side} {
        lappend wrong "$port on $side"
      }
    }
  }
  result [expr {![llength $wrong]}] pad_sides "[llength $wrong] signal pads off their side [lrange $wrong 0 5]"

  set counts {}
  foreach side {south east north west} {
    lappend counts "$side [expr {[dict exists $pads_per_side $side] ? [dict get $pads_per_side $side] : 0}]"
  }
  set even [expr {[lsort -unique [lmap entry $counts {lindex $entry 1}]] eq "20"}]
  result $even pads_per_side "$counts, 20 on each side"

  set off {}
  dict for {side wanted} $supply_counts {
    dict for {master count} $wanted {
      set found [expr {[dict exists $supplies "$side $master"] ? [dict get $supplies "$side $master"] : 0}]
      if {$found != $count} {
        lappend off "$side $master $found (want $count)"
      }
    }
  }
  result [expr {![llength $off]}] supply_pads "[llength $off] side and kind counts off [lrange $off 0 3]"
} else {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set want [expr {[string match dec_* $name] ? "south" : "west"}]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set side [expr {[$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" :
        [$box yMax] >= [$die yMax] ? "north" : "east"}]
      if {[$pin getPlacementStatus] ne "NONE" && $side ne $want} {
        lappend wrong "$name on $side"
      }
    }
  }
  result [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 5]"
}

# MACROS
# SRAMs keep R0 or MX, so that their Metal4 supply pins stay upright.
set bad_orientation {}
set outside {}
set unfixed {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed "[$inst getName] [$inst getPlacementStatus]"
  }
}
set overlapping {}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] < 0 &&
        [overlaps [$first getBBox] [[$second getBBox] xMin] [[$second getBBox] yMin] \
          [[$second getBBox] xMax] [[$second getBBox] yMax]]} {
      lappend overlapping "[$first getName] [$second getName]"
    }
  }
}
if {[llength $macros]} {
  result [expr {![llength $bad_orientation]}] macro_orientation "[llength $macros] macros, off R0 and MX: $bad_orientation"
  result [expr {![llength $outside] && ![llength $overlapping]}] macro_legal \
    "outside the core: $outside; overlapping: $overlapping"
  result [expr {![llength $unfixed]}] macro_fixed "not fixed: $unfixed"
}

# SCAN CHAINS
# A chain runs from scan_in through SCD and Q of each scan flop (and through a
# block's own segment) to scan_out, across any buffers that repair inserted.
set chain_count [dict get $settings SCAN_CHAINS]
set segments {}
if {[dict exists $settings SCAN_SEGMENTS]} {
  set segment_master [lindex [dict get $settings SCAN_SEGMENTS] 0]
  set segment_file [file join [file dirname $::env(CHECK_CONFIG)] .. .. build viterbi_acs reports \
    ihp-sg13g2 viterbi_acs base scan_chains.txt]
  if {[file exists $segment_file]} {
    set handle [open $segment_file]
    regexp {length (\d+)} [read $handle] -> segment_length
    close $handle
    dict set segments $segment_master $segment_length
  }
}

proc core_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      foreach pin {p2c c2p} {
        set inner [$inst findITerm $pin]
        if {$inner ne "NULL" && [$inner getNet] ne "NULL"} {
          return [$inner getNet]
        }
      }
    }
  }
  return $net
}

# The next scan input on a net, looking through buffers
proc next_scan_input {net depth} {
  global segments
  if {$depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
        ([dict exists $segments $master] && $pin eq "scan_in")} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        set found [next_scan_input [$output getNet] [expr {$depth + 1}]]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# Spare flops stay out of the chains: their clock is on a low tie and their
# output is open (specification, Spare cells).
proc spare_flop {inst} {
  if {![string match spare_x* [$inst getName]] || [[$inst findITerm Q] getNet] ne "NULL"} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set stitched 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $master]} {
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      incr plain_flops
    }
  }
}
result [expr {$plain_flops == 0}] scan_replaced \
  "$scan_flops scan flops, $plain_flops flops without scan, $spare_flops spare flops with tied clocks"

if {$stitched == 0} {
  result 0 scan_chains "no scan flop is stitched"
} else {
  set lengths {}
  set visited 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set suffix [expr {$chain_count == 1 ? "" : "\[$index\]"}]
    set net [core_net scan_in$suffix]
    set length 0
    while {$net ne "NULL"} {
      set input [next_scan_input $net 0]
      if {$input eq "NULL"} {
        break
      }
      set inst [$input getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $segments $master]} {
        incr length [dict get $segments $master]
        set net [[$inst findITerm scan_out] getNet]
      } else {
        incr length
        incr visited
        set net [[$inst findITerm Q] getNet]
      }
      if {$length > $scan_flops + 100000} {
        break
      }
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  set mean [expr {double($total) / $chain_count}]
  set spread [expr {$mean > 0 ? 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 100.0}]
  result [expr {$visited == $scan_flops}] scan_coverage "$visited of $scan_flops scan flops on the chains"
  result [expr {[llength $lengths] == $chain_count && $spread <= 2.0}] scan_balance \
    [format "lengths %s, spread %.2f%% of the mean, at most 2%%" $lengths $spread]
}

# ROUTING LAYERS
set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$top_layer eq "Metal5"}] max_routing_layer "MAX_ROUTING_LAYER $top_layer, Metal5 wanted"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
