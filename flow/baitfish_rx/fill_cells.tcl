# FILLER CELLS NORTH OF THE LADDER
# The area north of the bank ladder holds no logic, only a few clock and repair
# buffers on the nets across it once its placement blockage is lifted. Filler
# cells there draw GatPoly at 13 to 23% of their area, against about 50% for
# the fill pattern that the GDS gets in open rows, and global GatPoly density
# fell to 14.95% against the minimum of 15% (GFil.g) when they took the area.
# The area is blocked again for filler placement, except for a window around
# each cell in it: its own row and the rows above and below, and 10 um to each
# side, so that every cell there keeps its neighbouring filler cells as
# everywhere else in the core.
set block [ord::get_db_block]
set core [$block getCoreArea]

set ladder_east [$core xMin]
set ladder_north [$core yMin]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x32_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set ladder_east [expr {max($ladder_east, [$box xMax])}]
    set ladder_north [expr {max($ladder_north, [$box yMax])}]
  }
}
# The same area as the placement blockage of the floorplan (keepout.tcl)
set ladder_margin [ord::microns_to_dbu 20.0]
set area_x1 [$core xMin]
set area_y1 [expr {$ladder_north + $ladder_margin}]
set area_x2 [expr {$ladder_east + $ladder_margin}]
set area_y2 [$core yMax]

set window_x [ord::microns_to_dbu 10.0]
set windows {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $area_x1 || [$box xMin] >= $area_x2 || [$box yMax] <= $area_y1 || [$box yMin] >= $area_y2} {
    continue
  }
  incr cells
  lappend windows [list [expr {[$box xMin] - $window_x}] [$box yMin] [expr {[$box xMax] + $window_x}] [$box yMax]]
}

set blockages 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {$y1 < $area_y1 || $y2 > $area_y2} {
    continue
  }
  set height [expr {$y2 - $y1}]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  # Windows that reach this row or the one above or below it
  set open {}
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$wy2 + $height > $y1 && $wy1 - $height < $y2} {
      lappend open [list $wx1 $wx2]
    }
  }
  set open [lsort -integer -index 0 $open]
  # Blocked spans between the windows, on the row's site grid
  set x [expr {max($area_x1, $origin)}]
  set row_end [expr {min($area_x2, [$box xMax])}]
  foreach span [concat $open [list [list $row_end $row_end]]] {
    lassign $span ox1 ox2
    set end [expr {$origin + (($ox1 - $origin) / $site) * $site}]
    set end [expr {min($end, $row_end)}]
    if {$end - $x >= 10 * $site} {
      odb::dbBlockage_create $block $x $y1 $end $y2
      incr blockages
    }
    set next [expr {$origin + (($ox2 - $origin + $site - 1) / $site) * $site}]
    set x [expr {max($x, $next)}]
  }
}
puts "Filler cells kept out north of the ladder: $blockages spans, windows around $cells cells"
