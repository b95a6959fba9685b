# SPARE CELLS
# Clusters of unused cells for a fix in metal alone are fixed in place before
# global placement, on a regular grid over the standard-cell area and at half
# that pitch over the control logic between the bank ladder and viterbi_acs.
# Every input is tied, outputs stay open, and the flops hold clock and reset
# inactive outside the scan chains.
# The flow sources this inside a procedure, so the procedures below share
# their settings as globals.
global block db core core_x ladder_blockage core_y rows row_height site_width obstacles search_radius \
  cluster_width cluster_height first_row second_row tie_fanout clusters spare_insts tie_insts
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

set spare_content {
  sg13g2_dfrbpq_1 2
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_inv_1 2
  sg13g2_buf_2 1
}
set grid_pitch [ord::microns_to_dbu 200.0]
set dense_pitch [ord::microns_to_dbu 100.0]
set search_radius [ord::microns_to_dbu 90.0]
set reach_limit [ord::microns_to_dbu 150.0]
set tie_fanout 8

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {x y} {
  foreach row $::rows {
    lassign $row row_y row_x1 row_x2
    if {$row_y == $y && $x >= $row_x1 && $x < $row_x2} {
      return $row
    }
  }
  return {}
}

# OBSTACLES
# Macros with their halos, the keep-out and the pads are avoided. The blockage
# north of the bank ladder only steers the placer and is lifted before the
# tree, so spares may stand in it.
set obstacles {}
set ladder_blockage NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMax] == [$core yMax]} {
    set ladder_blockage $blockage
    continue
  }
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]
      && [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# CLUSTER SHAPE
# Two rows: the flops with the high tie, and the gates with the low ties.
set masters {}
foreach {name count} $spare_content {
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $name
  }
}
set input_pins 0
foreach name $masters {
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr input_pins
    }
  }
}
set low_ties [expr {($input_pins + $tie_fanout - 1) / $tie_fanout - 1}]
set first_row {}
set second_row {}
foreach name $masters {
  if {[string match sg13g2_dfrbpq* $name]} {
    lappend first_row $name
  } else {
    lappend second_row $name
  }
}
lappend first_row sg13g2_tiehi
for {set index 0} {$index < $low_ties} {incr index} {
  lappend second_row sg13g2_tielo
}

proc row_width {names} {
  set width 0
  foreach name $names {
    incr width [[$::db findMaster $name] getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width $first_row], [row_width $second_row])}]
set cluster_height [expr {2 * $row_height}]

# A free spot on two rows nearest the target, searched outwards in steps of
# five sites. Rows are cut at macros, so each row may have several segments.
proc free_spot {x y} {
  set step_x [expr {5 * $::site_width}]
  set best {}
  set best_distance [expr {$::search_radius + 1}]
  foreach row $::rows {
    lassign $row row_y row_x1 row_x2
    if {abs($row_y - $y) > $::search_radius} {
      continue
    }
    foreach upper $::rows {
      lassign $upper upper_y upper_x1 upper_x2
      if {$upper_y != $row_y + $::row_height} {
        continue
      }
      set x1 [expr {max($row_x1, $upper_x1)}]
      set x2 [expr {min($row_x2, $upper_x2) - $::cluster_width}]
      set start [expr {$x1 + (max(0, $x - $::search_radius - $x1) / $step_x) * $step_x}]
      for {set spot_x $start} {$spot_x <= min($x2, $x + $::search_radius)} {incr spot_x $step_x} {
        set distance [expr {abs($spot_x + $::cluster_width / 2 - $x) + abs($row_y + $::row_height - $y)}]
        if {$distance >= $best_distance} {
          continue
        }
        if {![overlaps $spot_x $row_y [expr {$spot_x + $::cluster_width}] [expr {$row_y + $::cluster_height}]]} {
          set best [list $spot_x $row_y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# CLUSTER

set clusters {}
set spare_insts {}
set tie_insts {}
proc add_cluster {x y} {
  set spot [free_spot $x $y]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot spot_x spot_y
  set cluster [format "spare_x%04d_y%04d" [expr {round(($x - $::core_x) / 1000.0)}] \
    [expr {round(($y - $::core_y) / 1000.0)}]]
  set suffix ""
  while {[$::block findInst "${cluster}${suffix}_tie_hi_1"] ne "NULL"} {
    set suffix [expr {$suffix eq "" ? "_b" : "_[format %c [expr {[scan [string index $suffix 1] %c] + 1}]]"}]
  }
  append cluster $suffix

  set placed {}
  set row_y $spot_y
  foreach names [list $::first_row $::second_row] {
    set row_x $spot_x
    set orientation [lindex [row_at $row_x $row_y] 3]
    set counts [dict create]
    foreach name $names {
      set master [$::db findMaster $name]
      set kind [regsub {_[0-9]+$} [string map {sg13g2_ "" tiehi tie_hi tielo tie_lo} $name] ""]
      dict incr counts $kind
      set inst_name "${cluster}_${kind}_[dict get $counts $kind]"
      set inst [odb::dbInst_create $::block $master $inst_name]
      $inst setOrient $orientation
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      incr row_x [$master getWidth]
    }
    incr row_y $::row_height
  }
  lappend ::obstacles [list $spot_x $spot_y [expr {$spot_x + $::cluster_width}] [expr {$spot_y + $::cluster_height}]]

  # Ties: the flops' resets high, and gate inputs on the high tie's spare
  # fanout, every other input low
  set high {}
  set low {}
  set gate_inputs {}
  set ties_high {}
  set ties_low {}
  foreach inst $placed {
    set name [[$inst getMaster] getName]
    if {$name eq "sg13g2_tiehi"} {
      lappend ties_high $inst
      continue
    }
    if {$name eq "sg13g2_tielo"} {
      lappend ties_low $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        lappend high $iterm
      } elseif {[string match sg13g2_dfrbpq* $name]} {
        lappend low $iterm
      } else {
        lappend gate_inputs $iterm
      }
    }
  }
  set share [expr {$::tie_fanout - [llength $high]}]
  lappend high {*}[lrange $gate_inputs 0 [expr {$share - 1}]]
  lappend low {*}[lrange $gate_inputs $share end]
  foreach {kind pins ties output} [list hi $high $ties_high L_HI lo $low $ties_low L_LO] {
    set index 0
    foreach tie $ties {
      set net [odb::dbNet_create $::block "[$tie getName]_net"]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins [expr {$index * $::tie_fanout}] [expr {($index + 1) * $::tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr index
    }
  }
  foreach inst $placed {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      lappend ::tie_insts $inst
    } else {
      lappend ::spare_insts $inst
    }
  }
  lappend ::clusters [list $cluster [expr {$spot_x + $::cluster_width / 2}] [expr {$spot_y + $::row_height}] \
    [list $spot_x $spot_y [expr {$spot_x + $::cluster_width}] [expr {$spot_y + $::cluster_height}]]]
  return 1
}

# DENSE WINDOW
# The sequencer's queues, the register file with the SPI slave and the
# crossbar's arbitration lie between the bank ladder and viterbi_acs, from the
# Viterbi metric SRAM north to the ladder's middle.
set ladder_east 0
set ladder_south [$core yMax]
set ladder_north 0
set window {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_512x32_* $master]} {
    set ladder_east [expr {max($ladder_east, [$box xMax])}]
    set ladder_south [expr {min($ladder_south, [$box yMin])}]
    set ladder_north [expr {max($ladder_north, [$box yMax])}]
  } elseif {$master eq "viterbi_acs"} {
    set acs_west [$box xMin]
  } elseif {[string match RM_IHPSG13_1P_64x64_* $master]} {
    set metric_south [$box yMin]
  }
}
set window [list $ladder_east $metric_south $acs_west [expr {($ladder_south + $ladder_north) / 2 + $dense_pitch}]]
lassign $window window_x1 window_y1 window_x2 window_y2
puts [format "Spare cells: dense window (%.0f, %.0f) to (%.0f, %.0f) um" {*}[lmap value $window {ord::dbu_to_microns $value}]]

# GRID
set skipped 0
for {set y [expr {$core_y + $grid_pitch / 2}]} {$y < [$core yMax]} {incr y $grid_pitch} {
  for {set x [expr {$core_x + $grid_pitch / 2}]} {$x < [$core xMax]} {incr x $grid_pitch} {
    if {$x > $window_x1 && $x < $window_x2 && $y > $window_y1 && $y < $window_y2} {
      continue
    }
    if {![add_cluster $x $y]} {
      incr skipped
    }
  }
}
for {set y [expr {$window_y1 + $dense_pitch / 2}]} {$y < $window_y2} {incr y $dense_pitch} {
  for {set x [expr {$window_x1 + $dense_pitch / 2}]} {$x < $window_x2} {incr x $dense_pitch} {
    if {![add_cluster $x $y]} {
      incr skipped
    }
  }
}
puts "Spare cells: [llength $clusters] grid clusters, $skipped grid points without room"

# REACH
# Every row position clear of obstacles must lie within reach_limit of a
# cluster. The farthest position gets a cluster of its own until none is out
# of reach.
proc farthest_position {} {
  set step [ord::microns_to_dbu 10.0]
  set worst 0
  set worst_point {}
  set row_index 0
  foreach row $::rows {
    if {[incr row_index] % 3} {
      continue
    }
    lassign $row row_y row_x1 row_x2
    set y [expr {$row_y + $::row_height / 2}]
    for {set x [expr {$row_x1 + $step / 2}]} {$x < $row_x2} {incr x $step} {
      if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        continue
      }
      set nearest 1e12
      foreach cluster $::clusters {
        lassign $cluster name cluster_x cluster_y
        set nearest [expr {min($nearest, round(hypot($x - $cluster_x, $y - $cluster_y)))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst {*}$worst_point]
}

set filled 0
while 1 {
  lassign [farthest_position] worst x y
  if {$worst <= $reach_limit} {
    break
  }
  if {$filled >= 20 || ![add_cluster $x $y]} {
    puts [format "Error: row position (%.0f, %.0f) is %.0f um from the nearest spare cluster" \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $worst]]
    exit 1
  }
  incr filled
}

# LADDER BLOCKAGE
# The detailed placer takes a hard blockage's area out of the rows, so the
# blockage north of the ladder is cut into pieces around the clusters in it.
# pre_cts.tcl lifts every piece.
if {$ladder_blockage ne "NULL"} {
  set area [$ladder_blockage getBBox]
  lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] area_x1 area_y1 area_x2 area_y2
  set holes {}
  foreach cluster $clusters {
    lassign [lindex $cluster 3] x1 y1 x2 y2
    if {$x1 < $area_x2 && $x2 > $area_x1 && $y1 < $area_y2 && $y2 > $area_y1} {
      lappend holes [list [expr {max($x1, $area_x1)}] [expr {max($y1, $area_y1)}] \
        [expr {min($x2, $area_x2)}] [expr {min($y2, $area_y2)}]]
    }
  }
  if {[llength $holes]} {
    odb::dbBlockage_destroy $ladder_blockage
    set edges [list $area_y1 $area_y2]
    foreach hole $holes {
      lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]
    set pieces 0
    foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
      set x $area_x1
      foreach hole [lsort -integer -index 0 $holes] {
        lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
        if {$hole_y1 >= $y2 || $hole_y2 <= $y1} {
          continue
        }
        if {$hole_x1 > $x} {
          odb::dbBlockage_create $block $x $y1 $hole_x1 $y2
          incr pieces
        }
        set x [expr {max($x, $hole_x2)}]
      }
      if {$x < $area_x2} {
        odb::dbBlockage_create $block $x $y1 $area_x2 $y2
        incr pieces
      }
    }
    puts "Spare cells: the blockage north of the ladder cut into $pieces pieces around [llength $holes] clusters"
  }
}

# SUPPLIES AND PROTECTION
# global_connect skips instances marked dont_touch, so the marks come after it.
# Spare flops stay unmarked: a marked flop stops the tree builder.
global_connect
foreach inst [concat $spare_insts $tie_insts] {
  if {![string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set spare_area 0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set tie_area 0
foreach inst $tie_insts {
  set master [$inst getMaster]
  set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "Spare cells: %d clusters (%d added for reach), %d spare cells of %.0f um2 and %d tie cells of %.0f um2, farthest row position %.0f um from a cluster" \
  [llength $clusters] $filled [llength $spare_insts] $spare_area [llength $tie_insts] $tie_area [ord::dbu_to_microns $worst]]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "cluster x_um y_um"
foreach cluster $clusters {
  lassign $cluster name x y
  puts $report [format "%s %.1f %.1f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report
