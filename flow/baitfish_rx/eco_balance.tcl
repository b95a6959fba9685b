# ECO ON THE ROUTED DATABASE: CLOCK BRANCH BALANCE
# clock_balance.tcl sets each clock gate's chain of sg13g2_buf_2 on the
# placement estimate before the tree's repair. On the extracted routed layout
# the branches' mean arrivals then spread over about 0.46 ns at the slow corner
# (2.62 to 3.08 ns), which is most of the skew between communicating
# registers and the insertion over 3.0 ns. This session extracts the routed
# layout and moves each branch towards the median branch by taking stages out
# of its chain or adding stages to it, one stage a branch a round, within the
# setup slack of the paths into and out of the branch. It runs at the slow
# corner in the functional mode; the repair sessions that follow repair hold
# at the fast corner in both modes.
#
# A branch is a chain of clock_balance buffers with everything below it: the
# gate or leaf buffer that the chain drives, its registers and its SRAMs, or
# the partition's clock pin.
# Branches whose registers start a generated clock are left alone.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

# Limits: the insertion bound lies 0.05 ns inside the specification's 3.0 ns
# (scaled by the SDC's 5% late derate, which the arrivals here include), and
# a move needs a stage's delay plus the margin of setup slack on the paths
# that it shortens.
set insertion_bound [expr {2.95e-9 * 1.05}]
set setup_margin 0.03e-9
set stage_buffer sg13g2_buf_2
set default_stage 0.105e-9
set rounds 6
# PARTITION
# The partition's chain drives its clock pin and no register of the top, so
# the pin is measured as a register 1.0 ns after it: viterbi_acs's own tree
# clocks its registers 0.88 to 1.13 ns after its pin at the slow corner (its
# sign-off netlist and parasitics, as in clock_balance.tcl), scaled by the
# SDC's 5% late derate like every arrival here. Passed over, the chain kept
# the third attempt's partition registers 0.25 ns after the other units'.
set partition_depth [expr {1.0e-9 * 1.05}]

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

eco_extract balance 1.12
report_state "Before the balance:"
eco_snapshot

# Registers that start a generated clock: the driver walk from each
# generated clock's source pin, up to three cells back.
set clock_starts [dict create]
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach source [$clock sources] {
    set inst [sta::sta_to_db_inst [$source instance]]
    for {set depth 0} {$depth < 3 && $inst ne "NULL"} {incr depth} {
      if {[[$inst getMaster] isSequential]} {
        dict set clock_starts [$inst getName] 1
        break
      }
      set next NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
              set next [$driver getInst]
            }
          }
          break
        }
      }
      set inst $next
    }
  }
}

# BRANCHES
# A chain's tail is a stage whose output drives no other stage. The chain is
# the tail and the stages above it that drive nothing else.
proc find_branches {} {
  set branches [dict create]
  foreach inst [$::block getInsts] {
    if {![is_stage $inst]} {
      continue
    }
    set out_net [[output_iterm $inst] getNet]
    set tail 1
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal] && [is_stage [$iterm getInst]]} {
        set tail 0
      }
    }
    if {!$tail} {
      continue
    }
    set chain [list $inst]
    set stage $inst
    while 1 {
      set in_net [[$stage findITerm A] getNet]
      set driver NULL
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_stage $driver] || [llength [$in_net getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set stage $driver
    }
    set members [below $out_net]
    dict set branches [$inst getName] [dict create chain $chain members $members]
  }
  return $branches
}

# The pin's slack property is in the SDC's unit (ns); the result is in
# seconds, like the arrivals. A branch with no timed path gets 1 us.
proc min_slack {pins} {
  set worst 1.0e-6
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack * 1e-9 < $worst} {
      set worst [expr {$slack * 1e-9}]
    }
  }
  return $worst
}

# A branch's figures: mean and latest arrival at its flops, the delay of a
# stage, and the worst setup slack into and out of its flops and SRAMs.
proc measure {branch} {
  set flops [dict get $branch members flops]
  set sum 0.0
  set latest 0.0
  set count 0
  set data_in {}
  set data_out {}
  foreach iterm $flops {
    set pin [pin_of $iterm]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
    set inst [$iterm getInst]
    foreach port {D Q} {
      set data_pin [sta::find_pin "[$inst getName]/$port"]
      if {$data_pin ne "NULL" && $data_pin ne ""} {
        lappend [expr {$port eq "D" ? "data_in" : "data_out"}] $data_pin
      }
    }
  }
  # The partition's pin counts as one register, partition_depth after the pin.
  foreach other [dict get $branch members others] {
    if {[[$other getMaster] getName] ne "viterbi_acs"} {
      continue
    }
    set arrival [clock_arrival [sta::find_pin "[$other getName]/clk"]]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival + $::partition_depth}]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend data_out [pin_of $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend data_in [pin_of $iterm]
      }
    }
  }
  foreach sram [dict get $branch members srams] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend data_out [pin_of $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend data_in [pin_of $iterm]
      }
    }
  }
  if {!$count} {
    return ""
  }
  set chain [dict get $branch chain]
  set head [lindex $chain end]
  set tail [lindex $chain 0]
  set chain_in [clock_arrival [sta::find_pin "[$head getName]/A"]]
  set chain_out [clock_arrival [sta::find_pin "[$tail getName]/X"]]
  set stage $::default_stage
  if {$chain_in ne "" && $chain_out ne ""} {
    set stage [expr {($chain_out - $chain_in) / [llength $chain]}]
  }
  return [dict create mean [expr {$sum / $count}] latest $latest count $count stage $stage \
    in [min_slack $data_in] out [min_slack $data_out]]
}

# The shift, in stages, that brings a branch nearest the target while its
# latest register stays within the insertion bound.
proc wanted_stages {figures target chain_length} {
  set best 0
  set best_cost ""
  for {set k [expr {-$chain_length}]} {$k <= 4} {incr k} {
    set shift [expr {$k * [dict get $figures stage]}]
    set cost [expr {max(abs([dict get $figures mean] + $shift - $target),
      2.0 * max(0.0, [dict get $figures latest] + $shift - $::insertion_bound))}]
    if {$best_cost eq "" || $cost < $best_cost - 1e-12} {
      set best $k
      set best_cost $cost
    }
  }
  return $best
}

# A move is made inside the chain, whose stages stand together, so that the
# extracted parasitics of the nets that the session changes stay near enough
# for the next round's measure. The tail's output net, which can run far to
# its loads, keeps its wire and its parasitics: a stage is added ahead of the
# tail, and taken out next to it. (The third and fourth attempts moved the
# tail itself. The partition's chain stands 260 um from the leaf buffer at
# its pin; with its tail taken out, that route hung on the next stage with no
# parasitics, its pin read 0.35 ns earlier than before, and the balance
# stopped with the partition's registers 0.27 ns after the other units'.)
proc add_stage {branch} {
  set tail [lindex [dict get $branch chain] 0]
  lassign [$tail getLocation] x y
  insert_buffer -buffer_cell $::stage_buffer -load_pins [list [sta::find_pin "[$tail getName]/A"]] \
    -buffer_name clock_balance_eco -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc stage_to_remove {branch} {
  set chain [dict get $branch chain]
  return [lindex $chain [expr {[llength $chain] > 1 ? 1 : 0}]]
}

set added 0
set removed 0
for {set round 0} {$round < $rounds} {incr round} {
  sta::find_timing -full_update
  set branches [find_branches]
  set figures [dict create]
  set means {}
  dict for {name branch} $branches {
    set starts 0
    foreach iterm [dict get $branch members flops] {
      if {[dict exists $clock_starts [[$iterm getInst] getName]]} {
        set starts 1
      }
    }
    if {$starts} {
      if {$round == 0} {
        puts "Clock branch $name left alone: it starts a generated clock"
      }
      continue
    }
    set measured [measure $branch]
    if {$measured eq ""} {
      continue
    }
    dict set figures $name $measured
    lappend means [dict get $measured mean]
  }
  set means [lsort -real $means]
  set target [lindex $means [expr {[llength $means] / 2}]]
  puts [format "Balance round %d: %d branches, means %.3f to %.3f ns, target %.3f ns" $round \
    [dict size $figures] [expr {[lindex $means 0] * 1e9}] [expr {[lindex $means end] * 1e9}] [expr {$target * 1e9}]]
  # Farthest branches first. Each move is judged on the timing as the moves
  # before it left it, so a stage of slack and the margin suffice.
  set order [lsort -real -decreasing -index 1 [lmap {name measured} $figures {
    list $name [expr {abs([dict get $measured mean] - $target)}]
  }]]
  set moves 0
  foreach item $order {
    set name [lindex $item 0]
    set branch [dict get $branches $name]
    set chain [dict get $branch chain]
    set measured [measure $branch]
    set k [wanted_stages $measured $target [llength $chain]]
    set stage [dict get $measured stage]
    if {$k < 0} {
      # Earlier: the paths into the branch lose a stage.
      if {[dict get $measured in] < $stage + $setup_margin} {
        puts [format "  %s: %d stages wanted, held by setup %.3f ns into it" $name $k [expr {[dict get $measured in] * 1e9}]]
        continue
      }
      remove_stage [stage_to_remove $branch]
      incr removed
    } elseif {$k > 0} {
      # Later: the paths out of the branch lose a stage.
      if {[dict get $measured out] < $stage + $setup_margin} {
        puts [format "  %s: %d stages wanted, held by setup %.3f ns out of it" $name $k [expr {[dict get $measured out] * 1e9}]]
        continue
      }
      add_stage $branch
      incr added
    } else {
      continue
    }
    incr moves
    puts [format "  %s: mean %.3f latest %.3f ns, stage %.3f ns, %d stages wanted, one %s" $name \
      [expr {[dict get $measured mean] * 1e9}] [expr {[dict get $measured latest] * 1e9}] \
      [expr {$stage * 1e9}] $k [expr {$k < 0 ? "removed" : "added"}]]
  }
  if {!$moves} {
    break
  }
}
puts "Clock balance: $removed stages removed, $added added"

eco_place
eco_write_changes $::env(ECO_NETS) w
report_state "After the balance (changed nets unrouted):"
write_db $::env(ECO_OUTPUT)
