# PARTITION EDGE DIODES
# The block's abstract carries no antenna areas, so antenna repair can't see
# the nets that cross its edge, and the kit's rule can break in the GDS. A diode
# goes beside each input pin of the block and beside each gate that the block
# drives, outside the block's halo.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [ord::microns_to_dbu 14.0]
set diode_count 0

proc add_diode {net x y} {
  upvar 1 block block diode_master diode_master diode_count diode_count
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "viterbi_acs"} {
    continue
  }
  set outline [$partition getBBox]

  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "clk"} {
      continue
    }

    # Input pins: step out through the nearest edge
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set to_west [expr {$x - [$outline xMin]}]
      set to_east [expr {[$outline xMax] - $x}]
      set to_south [expr {$y - [$outline yMin]}]
      set to_north [expr {[$outline yMax] - $y}]
      set nearest [lindex [lsort -real [list $to_west $to_east $to_south $to_north]] 0]
      if {$nearest == $to_west} {
        set x [expr {[$outline xMin] - $clearance}]
      } elseif {$nearest == $to_east} {
        set x [expr {[$outline xMax] + $clearance}]
      } elseif {$nearest == $to_south} {
        set y [expr {[$outline yMin] - $clearance}]
      } else {
        set y [expr {[$outline yMax] + $clearance}]
      }
      add_diode $net $x $y
      continue
    }

    # Gates driven by the block
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $partition || ![$sink isInputSignal]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "Added $diode_count diodes at the edge of viterbi_acs"

global_connect
detailed_placement
check_placement

# ROUTING RESOURCES
# The flow's incremental routes after repair stop on any overflow that the
# first route leaves (GRT-0116), and with the common adjustments that route
# ended with 3 or 4 single-track overflows on Metal3 to Metal5. The chip keeps
# a little more of those layers' tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# CLOCK NET RULES
# The tree's root nets carry double width and spacing. The root from the south
# pad crosses the core on Metal2 and Metal3 through placed logic, where the
# detailed router left 20 spacing and short markers that it could not clear.
# The root's few nets take the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
