# ECO NET TRACKING
# An ECO keeps every wire of the routed chip except those of the nets that it
# changes. A net counts as changed when its pins differ from the snapshot, or
# when a cell on it was moved, resized or turned.
proc eco_snapshot {} {
  global eco_cells eco_pins
  set eco_cells [dict create]
  set eco_pins [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set eco_pins [$net getName] [eco_net_pins $net]
  }
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_cell_changed {inst} {
  global eco_cells
  set name [$inst getName]
  if {![dict exists $eco_cells $name]} {
    return 1
  }
  return [expr {[dict get $eco_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Wires of changed nets are removed, and the count is returned.
proc eco_release_changed_wires {} {
  global eco_pins
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[eco_cell_changed [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "ECO: released the wires of $released changed nets"
  return $released
}

# Cells that the ECO did not add or resize keep their places in legalization.
proc eco_lock_unchanged {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_cell_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
