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
#
# A median cut can leave two distant clusters in one group with the clone
# between them: in release 1.3 the FFT's result_valid sat 440 um from its
# clone's tree and was clocked 0.76 ns after the FFT's mean. The groups are
# therefore refined by giving each register to the nearest group centre that
# has room, for refine_rounds rounds, which took the registers more than 200 um
# from their clone from 471 to 48 on that placement with the same clones.
# SRAMs take no part in the groups. clock_sram_taps.tcl hangs each on the tree
# of its own request registers once the tree is built.
set clone_group_size 128
set clone_minimum 160
set clone_span [ord::microns_to_dbu 450.0]
set clone_span_minimum 24
set refine_rounds 6
set group_room [expr {$clone_group_size + $clone_group_size / 4}]

set block [ord::get_db_block]

proc gate_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isOutputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend sinks $sink
        }
      }
    }
  }
  return $sinks
}

# An SRAM's clock pin lies on its edge, far from the macro's centre.
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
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

proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    lassign [sink_point $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Nearest pairs of register and centre are taken first, each register once.
proc refine_groups {groups} {
  for {set round 0} {$round < $::refine_rounds} {incr round} {
    set centres [lmap group $groups {group_centre $group}]
    set pairs {}
    foreach sink [concat {*}$groups] {
      lassign [sink_point $sink] sink_x sink_y
      set index 0
      foreach centre $centres {
        lassign $centre x y
        lappend pairs [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink $index]
        incr index
      }
    }
    set refined [lrepeat [llength $groups] {}]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance sink index
      if {[dict exists $taken $sink] || [llength [lindex $refined $index]] >= $::group_room} {
        continue
      }
      lset refined $index [concat [lindex $refined $index] [list $sink]]
      dict set taken $sink 1
    }
    set groups {}
    foreach group $refined {
      if {[llength $group]} {
        lappend groups $group
      }
    }
  }
  return $groups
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
  set groups [refine_groups [split_sinks $sinks $clone_group_size]]
  set gated [[$inst findITerm GCLK] getNet]
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y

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
