# ECO BOOKKEEPING
# eco_snapshot records every cell's master, place and nets before the edits.
# eco_place legalizes only the new and changed cells: the others are locked
# around detailed_placement. eco_write_changes lists the nets on new, changed
# or removed cells, removes their wires, and writes (or, with access a, adds)
# their names for eco_route.tcl, and the new or changed cells' names in FILE.cells. Filler cells are taken out first, and placed again once the
# changed nets are routed.

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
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
    if {[[$inst getMaster] getName] eq $master} {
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
      lassign [dict get $::eco_cells $name] old_master old_location old_orient
      if {$old_master eq $master && $old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} {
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
  set out [open $file $access]
  foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out $net_name
  }
  close $out
  puts "ECO: [dict size $changed] nets on $cells new, changed or removed cells"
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
