# ECO BOOKKEEPING
# eco_snapshot records every cell's master, place and pins' nets before the
# edits. eco_place legalizes only the new and changed cells: the others are
# locked around detailed_placement. eco_write_changes lists the nets on new,
# changed or removed cells, and the old and new nets of any other cell's pin
# whose net changed (without them, the resizer's pin swaps left the old wires
# on the swapped pins, and eight nets came out of extraction not fully
# connected), removes their wires, and writes (or, with access a, adds) their
# names for eco_route.tcl, the new or changed cells' names in FILE.cells, and
# the nets that the session removed (a clock balance stage's output) in
# FILE.removed. Filler cells are taken out first, and placed again once the
# changed nets are routed.

proc eco_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins [[$iterm getMTerm] getName] ""
    } elseif {![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells [dict create]
  # Nets with a wire, to find those that lose it with no change of their own
  set ::eco_wired [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set ::eco_wired [$net getName] 1
    }
  }
  foreach inst [$block getInsts] {
    set pins [eco_pins $inst]
    set nets {}
    foreach {pin net} $pins {
      if {$net ne ""} {
        lappend nets $net
      }
    }
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets $pins]
  }
}

proc eco_place {} {
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_cells [$inst getName]]} {
      continue
    }
    lassign [dict get $::eco_cells [$inst getName]] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc eco_write_changes {file {access w}} {
  set block [ord::get_db_block]
  set changed [dict create]
  set cells 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
      continue
    }
    if {[dict exists $::eco_cells $name]} {
      lassign [dict get $::eco_cells $name] old_master old_location old_orient old_nets old_pins
      if {$old_master eq $master && $old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} {
        # The same cell in the same place: a pin whose net changed (the
        # resizer's pin swaps, a load moved to a new buffer) puts its old and
        # new nets on the list.
        set pins [eco_pins $inst]
        if {$pins ne $old_pins} {
          foreach {pin net} $pins {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            if {$net ne $old_net} {
              foreach name_of [list $net $old_net] {
                if {$name_of ne "" && [$block findNet $name_of] ne "NULL"} {
                  dict set changed $name_of 1
                }
              }
            }
          }
        }
        continue
      }
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  # Removed cells: the nets that they were on
  dict for {name record} $::eco_cells {
    if {[dict exists $present $name] || [string match sg13g2_fill_* [lindex $record 0]]} {
      continue
    }
    incr cells
    foreach net_name [lindex $record 3] {
      if {[$block findNet $net_name] ne "NULL"} {
        dict set changed $net_name 1
      }
    }
  }
  set cell_out [open $file.cells $access]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $::eco_cells $name]} {
      lassign [dict get $::eco_cells $name] old_master old_location old_orient
      if {$old_master eq [[$inst getMaster] getName] && $old_location eq [$inst getLocation]
          && $old_orient eq [$inst getOrient]} {
        continue
      }
    }
    puts $cell_out $name
  }
  close $cell_out
  set removed [dict create]
  dict for {name record} $::eco_cells {
    foreach net_name [lindex $record 3] {
      if {[$block findNet $net_name] eq "NULL"} {
        dict set removed $net_name 1
      }
    }
  }
  # A net that had a wire and lost it with no change to its cells or pins: the
  # resizer's journal drops the wire of a net that a move it undid touched
  # (one net of bank 2's mask in the third attempt's first hold repair). The
  # net is routed again like the changed ones, and named here.
  set lost 0
  dict for {net_name wired} $::eco_wired {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $changed $net_name]} {
      dict set changed $net_name 1
      incr lost
      puts "ECO: net $net_name lost its wire in this session with no change of its own, listed to be routed again"
    }
  }
  set removed_out [open $file.removed $access]
  foreach net_name [lsort [dict keys $removed]] {
    puts $removed_out $net_name
  }
  close $removed_out
  set out [open $file $access]
  foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out $net_name
  }
  close $out
  puts "ECO: [dict size $changed] nets on $cells new, changed or removed cells ($lost of them without a change, their wires lost), [dict size $removed] nets removed"
}

# Extraction with the kit's rules, in a session of its own (eco_extract.tcl),
# so that the wires of the database that the ECO writes keep their patches.
# The sign-off scales the extracted capacitance by corner (1.12 at the slow
# corner, 1.0 at the typical and 0.88 at the fast one, in its SPEF's C_UNIT);
# the same scale is given here, so that the repair sees the sign-off's wire
# loads. Unscaled, the slow session read setup 0.10 ns better than the
# sign-off, and the fast one hold 0.017 ns better.
proc eco_extract {name cap_scale} {
  set raw $::env(ECO_WORK)/$name.raw.spef
  set spef $::env(ECO_WORK)/$name.spef
  set log $::env(ECO_WORK)/${name}_extract.log
  if {[catch {exec env ECO_EXTRACT_DB=$::env(ECO_INPUT) ECO_EXTRACT_SPEF=$raw \
      openroad -no_splash -exit $::env(FLOW_DIR)/baitfish_rx/eco_extract.tcl > $log 2>@1}]
      || [catch {exec grep -c "^ECO-EXTRACT done" $log}]} {
    puts "Error: extraction failed, see $log"
    exit 1
  }
  exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $cap_scale PF/" $raw > $spef
  file delete $raw
  if {[catch {exec grep -c "^\\*C_UNIT $cap_scale PF" $spef} count] || $count != 1} {
    puts "Error: the capacitance scale was not set in $spef"
    exit 1
  }
  read_spef $spef
}

# SESSION
# eco_open CORNER: the cells', pads', partition's and SRAMs' Liberty views of
# one corner (slow, typ or fast; the SRAMs' fast view is characterized at
# -55 C, the cells' at -40 C), the database (ECO_INPUT), the constraints
# (ECO_SDC), the kit's layer RC and propagated clocks. Sets ::block.
proc eco_open {corner} {
  set views [dict create \
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  if {![dict exists $views $corner]} {
    puts "Error: no corner $corner"
    exit 1
  }
  lassign [dict get $views $corner] cell_view pad_view sram_view
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
  read_liberty $platform/lib/sg13g2_io_$pad_view.lib
  read_liberty $::env(VITERBI_ACS_VIEWS)/viterbi_acs_$corner.lib
  foreach size {512x32 512x64 64x64} {
    read_liberty $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib
  }
  read_db $::env(ECO_INPUT)
  read_sdc $::env(ECO_SDC)
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use {sg13g2_IOPad*}
  set ::block [ord::get_db_block]
}

# CLOCK TREE HELPERS
# The clock balance sessions' walk of the tree. A stage is one of
# clock_balance.tcl's or the ECO's clock_balance buffers (::stage_buffer).
proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_stage {inst} {
  return [expr {$inst ne "NULL" && [string match clock_balance* [$inst getName]]
    && [[$inst getMaster] getName] eq $::stage_buffer}]
}

# A pin's latest rising arrival on clk_core, in seconds, or "" when clk_core
# does not reach it.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk_core \^ \(clock} [$path tag]]} {
    return ""
  }
  return [$path arrival]
}

# Everything below a net, through buffers and clock gates: rising-edge flops
# (CLK), SRAMs (A_CLK) and any other cell, which stops the walk.
proc below {net} {
  set found [dict create flops {} srams {} others {}]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_buf* $master_name] || [string match sg13g2_*lgcp* $master_name]} {
      set out [output_iterm $inst]
      if {$out ne "NULL"} {
        dict for {kind items} [below [$out getNet]] {
          dict lappend found $kind {*}$items
        }
      }
    } elseif {[string match RM_IHPSG13_1P_* $master_name]} {
      dict lappend found srams $inst
    } elseif {[$master isSequential] && ![$master isBlock]} {
      dict lappend found flops $iterm
    } else {
      dict lappend found others $inst
    }
  }
  return $found
}

# A clock net's root: the first cell above it that is not a buffer. Clock
# gates are the same root when their enable and test enable nets are the
# same (a gate and its clones); every other root by its name.
proc root_key {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 40} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
      incr seen
      continue
    }
    if {[string match sg13g2_*lgcp* $master]} {
      set key gate
      foreach pin {GATE SCE} {
        set iterm [$driver findITerm $pin]
        lappend key [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      }
      return [list {*}$key [root_key [[$driver findITerm CLK] getNet]]]
    }
    return [list root [$driver getName]]
  }
  return ""
}

# MACRO DETOURS
# The macros block Metal2 to Metal4, and Metal5 runs east and west, so a
# route can cross a macro from side to side but not from top to bottom. A
# route between two points that a macro (with a 5 um margin) cuts across from
# west to east goes round the macro's nearest corner. route_length gives the
# Manhattan length with the longest such detour added.
# macro_setup sets ::macro_boxes and ::keepout_boxes (macros and placement
# blockages) for route_length and detour_point.
proc macro_setup {} {
  set block [ord::get_db_block]
  set macro_margin [ord::microns_to_dbu 5.0]
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
        [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
  }
  set ::keepout_boxes $::macro_boxes
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_keepout {x y} {
  foreach box $::keepout_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc manhattan {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc route_length {ax ay bx by} {
  set direct [manhattan $ax $ay $bx $by]
  set low_x [expr {min($ax, $bx)}]
  set high_x [expr {max($ax, $bx)}]
  set low_y [expr {min($ay, $by)}]
  set high_y [expr {max($ay, $by)}]
  set extra 0
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $low_x || $x1 >= $high_x || $y2 <= $low_y || $y1 >= $high_y} {
      continue
    }
    if {!($x1 <= $low_x && $x2 >= $high_x)} {
      continue
    }
    set around {}
    foreach {corner_x corner_y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
      lappend around [expr {[manhattan $ax $ay $corner_x $corner_y] + [manhattan $corner_x $corner_y $bx $by]}]
    }
    set extra [expr {max($extra, [tcl::mathfunc::min {*}$around] - $direct)}]
  }
  return [expr {$direct + $extra}]
}

# The point of the core outside every macro and placement blockage, on a
# 10 um grid within 500 um of the two ends, whose longer half is shortest.
proc detour_point {driver_x driver_y centre_x centre_y} {
  set step [ord::microns_to_dbu 10.0]
  set reach [ord::microns_to_dbu 500.0]
  set core [$::block getCoreArea]
  set x_from [expr {max([$core xMin], min($driver_x, $centre_x) - $reach)}]
  set x_to [expr {min([$core xMax], max($driver_x, $centre_x) + $reach)}]
  set y_from [expr {max([$core yMin], min($driver_y, $centre_y) - $reach)}]
  set y_to [expr {min([$core yMax], max($driver_y, $centre_y) + $reach)}]
  set best {}
  for {set x $x_from} {$x <= $x_to} {incr x $step} {
    for {set y $y_from} {$y <= $y_to} {incr y $step} {
      if {[inside_keepout $x $y]} {
        continue
      }
      set first [route_length $driver_x $driver_y $x $y]
      set second [route_length $x $y $centre_x $centre_y]
      set cost [list [expr {max($first, $second)}] [expr {$first + $second}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $x $y]
      }
    }
  }
  return [lrange $best 2 3]
}

# A stage out of its chain: its loads move to its input net.
proc remove_stage {stage} {
  set in_net [[$stage findITerm A] getNet]
  set out_iterm [$stage findITerm X]
  set out_net [$out_iterm getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $out_iterm} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $out_net
}

# A cell of another master in the same place: the cell is made anew (a
# master swap on a database that eco_route.tcl wrote crashes in the global
# router's callback), with the same name and connections; eco_place
# legalizes it, and global_connect joins its supply pins.
proc replace_master {inst master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  return $new
}
