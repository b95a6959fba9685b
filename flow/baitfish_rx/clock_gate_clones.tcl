# CLOCK GATE CLONES
# A unit's registers spread over most of the core, so one clock gate drove a
# tree across 1.7 mm that arrived up to 2.5 ns after the root's own registers.
# Each large gate is cloned once for every compact group of its registers, so
# the root tree reaches every clone and every clone's tree is short. The groups
# come from halving the registers along the longer side at the median until
# each holds at most clone_group_size, and until none whose box is longer
# than clone_span on a side holds more than twice clone_span_minimum. By count
# alone, the sample writer's gate kept 123 registers over 817 by 578 um; its
# tree was five levels deep, and on the extracted layout its registers came
# 0.4 ns after the placement estimate that the branch balance used, later than
# any other branch and with no stage of chain left to take out.
set clone_group_size 128
set clone_minimum 160
set clone_span [ord::microns_to_dbu 450.0]
set clone_span_minimum 24

set block [ord::get_db_block]

proc gate_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isOutputSignal]} {
          lappend sinks $sink
        }
      }
    }
  }
  return $sinks
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks limit} {
  set points {}
  foreach sink $sinks {
    lappend points [list $sink {*}[sink_point $sink]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $sinks] <= $limit
      && ($span <= $::clone_span || [llength $sinks] < 2 * $::clone_span_minimum)} {
    return [list $sinks]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set upper [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_sinks $lower $limit] [split_sinks $upper $limit]]
}

set clone_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $inst]
  if {[llength $sinks] < $clone_minimum} {
    continue
  }
  set groups [split_sinks $sinks $clone_group_size]
  set gated [[$inst findITerm GCLK] getNet]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign [sink_point $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # The first group stays on the original gate, which moves to its centre.
    if {$index == 0} {
      set clone $inst
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$index"]
      foreach pin {GATE SCE CLK} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr clone_count
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  puts "Clock gate [$inst getName]: [llength $sinks] sinks in [llength $groups] groups"
}
puts "Clock gate clones: $clone_count"
global_connect
