# ROUTING THE ECO'S NETS
# The ECO sessions list the nets whose cells they added, changed or removed,
# and removed those nets' wires. Only these nets are routed here; every other
# wire is kept as it is.
# In a session that has to route any net, the detailed router routes the other
# nets again over their old wires instead of around them, and it reads its own
# wires to the off-grid pins of SRAMs, pads and the partition back as
# non-orthogonal (DRT-1010). Every other net is therefore held: its wire is
# detached, and its shapes stand in as special wires, which the global and
# detailed routers route around and leave alone. After routing, the held nets
# get their own wires back, unchanged.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set changed [dict create]
set in [open $::env(ECO_NETS)]
foreach line [split [read $in] \n] {
  if {[string trim $line] ne ""} {
    dict set changed [string trim $line] 1
  }
}
close $in
# A held net that an earlier attempt released still has its wire here.
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "Error: ECO net $net_name is not in the database"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed] nets to route"

# PATCHES
# The router's patches (min-area rectangles) are not among the shapes that
# the path iterator gives, so they are read from the database's DEF, where
# each stands as 'NEW LAYER ( X Y ) RECT ( DX1 DY1 DX2 DY2 )'. A RECT in any
# other form stops the session.
set def_file $::env(ECO_WORK)/[file rootname [file tail $::env(ECO_RELEASE)]]_held.def
write_def $def_file
set patches [dict create]
set patch_count 0
set in [open $def_file]
set in_nets 0
set net_name ""
while {[gets $in line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {[string first RECT $line] < 0} {
    continue
  }
  if {![regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y dx1 dy1 dx2 dy2]} {
    puts "Error: unparsed patch in $def_file: $line"
    exit 1
  }
  dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  incr patch_count
}
close $in
file delete $def_file
puts "ECO: $patch_count patches read from the DEF"

# HOLD
set held [dict create]
set tech [ord::get_db_tech]
set boxes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  # The flow's guides stay in the database, and the detailed router reads
  # them for every net that has them.
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $swire]
}
puts "ECO: held [dict size $held] nets as $boxes special shapes"

# ACCESS POINTS
# The pin access that the flow's router stored stays in the database; with
# nets held, the router's write-back then met a stored pattern without its
# access point (DRT-0300). The stored access is cleared, and the router
# computes it again.
proc clear_access_points {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

# ROUTING
# A new or moved pin can lie under a held wire, which the router can't move;
# it then leaves a short against that net. The held nets that the router's
# markers name are then written to ECO_RELEASE, and the session ends with
# status 3: eco.sh routes again from the same database, with those nets among
# the changed ones. Markers between changed nets alone fail the session.
# Markers against a held net stay to the last iteration, since the router
# can't move the held wire: in the clock balance's routing they were down to
# their last count by the tenth iteration and stayed there to the 64th, 25 s
# an iteration. Twenty iterations are run before the release.
set route_iterations 20
source $::env(FLOW_DIR)/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set name [file rootname [file tail $::env(ECO_RELEASE)]]
clear_access_points $block
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(ECO_WORK)/${name}_congestion.rpt
set report $::env(ECO_WORK)/${name}_drc.rpt
detailed_route -output_drc $report -or_seed $::env(OR_SEED) -droute_end_iter $route_iterations -verbose 1

set in [open $report]
set text [read $in]
close $in
set count [regexp -all -line {^violation type:} $text]
set release [dict create]
foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
  if {[dict exists $held $net_name]} {
    dict set release $net_name 1
  }
}
puts "ECO: [dict size $changed] nets routed, $count markers, [dict size $release] held nets in them"
if {$count > 0} {
  if {[dict size $release] == 0} {
    puts "Error: $count routing markers between the ECO's own nets ($report)"
    exit 1
  }
  set out [open $::env(ECO_RELEASE) w]
  puts $out [join [dict keys $release] \n]
  close $out
  exit 3
}

# RELEASE
dict for {net_name item} $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  # The router writes the held shapes back as a wire of the net, in its own
  # segments; the net's own wire takes its place.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}
set unrouted 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO: net $net_name has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  puts "Error: $unrouted of the ECO's nets are not routed"
  exit 1
}
# ANTENNAS
# The diode repair can't find its access points with the other nets held
# (DRT-0300), so the changed nets are checked once every wire is back.
set antenna_nets 0
foreach net_name [dict keys $changed] {
  if {[check_antennas -net $net_name] > 0} {
    puts "ECO: net $net_name breaks the antenna rule"
    incr antenna_nets
  }
}
puts "ECO: $antenna_nets of the routed nets break the antenna rule"
check_antennas -report_file $::env(ECO_WORK)/antennas.log

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
