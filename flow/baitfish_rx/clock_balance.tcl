# CLOCK BRANCH BALANCE
# The tree builder gives each clock gate's branch a tree of its own and balances
# no branch against another. With the gates cloned, the branches still differ by
# about 0.6 ns, and the root's own registers lie 1.5 ns early. Each early branch
# gets a chain of buffers at its root pin until the mean arrival at its
# registers comes within half a buffer of the target.
set balance_buffer sg13g2_buf_2
set balance_limit 24

proc arrival_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock]} {
    return ""
  }
  return $clock
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

# Rising-edge registers below a net, through the tree's buffers. Falling-edge
# registers, behind an inverter, are left out.
proc branch_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    if {[string match sg13g2_buf* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[branch_registers [$output getNet]]
        }
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# BRANCHES
# A branch of clk_core is rooted at a clock gate's CLK pin. A test clock multiplexer's
# branch is rooted at its A1 pin, which carries clk_core only in test mode: its
# depth is taken from the functional clock at A0. (Counted from the later of
# the two inputs, in the fourth attempt, the SPI clock's multiplexer got a
# chain of 15 stages; with 5 of them left after the ECO's shift balance, the
# shift mode's port register skew was 1.251 ns against 1.2.)
set block [ord::get_db_block]
sta::worst_slack_cmd max
set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_*lgcp* $master]} {
    set root [sta::find_pin "$name/CLK"]
    set reference $root
  } elseif {[string match *_mux.u_cell $name] && [string match *u_clock_reset* $name]} {
    set root [sta::find_pin "$name/A1"]
    set reference [sta::find_pin "$name/A0"]
  } else {
    continue
  }
  set registers [branch_registers [output_net $inst]]
  if {![llength $registers] || [arrival_clock $root] ne "clk_core"} {
    continue
  }
  set mean [mean_arrival $registers]
  set start [clock_arrival $reference]
  if {$mean eq "" || $start eq "" || [clock_arrival $root] eq ""} {
    puts "Clock branch $name left out: no arrival at its root or registers"
    continue
  }
  dict set branches $name [list [list $root] $registers [expr {$mean - $start}]]
}

# REGISTERS ON THE ROOT NET
# The synchronizers, the reset registers and the divider's output register,
# which the root tree drives directly, clock before the branches. Each gets a
# chain at its clock pin. The divider's register starts clk_div4 and out_clk,
# whose registers and forwarded clock then move with it.
proc root_registers {net} {
  set registers {}
  if {$net eq "NULL"} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      lappend registers {*}[root_registers [output_net $inst]]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

set clock_pad_net NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set clock_pad_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
# Registers that share a leaf net of the root tree share one chain.
set root_groups [dict create]
foreach iterm [root_registers $clock_pad_net] {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[clock_arrival $pin] ne ""} {
    dict lappend root_groups [[$iterm getNet] getName] $pin
  }
}
dict for {net pins} $root_groups {
  dict set branches "root registers on $net" [list $pins $pins 0.0]
}

# PARTITION
# viterbi_acs's own tree clocks its registers 0.88 to 1.13 ns after its clock
# pin at the slow corner (its sign-off netlist and parasitics), so its pin
# counts as a branch 1.0 ns deep.
set partition_depth 1.0e-9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "viterbi_acs"} {
    set pin [sta::find_pin "[$inst getName]/clk"]
    if {$pin ne "NULL" && [clock_arrival $pin] ne ""} {
      dict set branches [$inst getName] [list [list $pin] [list $pin] $partition_depth]
    } else {
      puts "Clock branch [$inst getName] left out: no arrival at its clock pin"
    }
  }
}

proc branch_arrival {name} {
  lassign [dict get $::branches $name] load_pins registers depth
  return [expr {[mean_arrival $load_pins] + $depth}]
}

# TARGET
# Cloned gates keep every branch short, so the latest branch sets the target.
set arrivals {}
set named {}
dict for {name branch} $branches {
  lappend arrivals [branch_arrival $name]
  lappend named [list $name [lindex $arrivals end]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $named] 0 5] {
  puts [format "Clock branch before the balance: %-50s %.3f ns" {*}[lreplace $item 1 1 [expr {[lindex $item 1] * 1e9}]]]
}
set arrivals [lsort -real -decreasing $arrivals]
set target [lindex $arrivals 0]
puts [format "Clock branches: %d, latest %.3f ns, median %.3f ns, earliest %.3f ns" [llength $arrivals] \
  [expr {$target * 1e9}] [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] * 1e9}] [expr {[lindex $arrivals end] * 1e9}]]

# CHAINS
# One buffer a round for each branch still early by more than half a buffer
set step 0.0
for {set round 0} {$round < $balance_limit} {incr round} {
  set added {}
  dict for {name branch} $branches {
    set load_pins [lindex $branch 0]
    set early [expr {$target - [branch_arrival $name]}]
    if {$early < 0.6 * $step || $early < 0.05e-9} {
      continue
    }
    set x 0
    set y 0
    foreach pin $load_pins {
      # A block's pin can lie far from its origin, so its chain goes to the pin.
      set pin_inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$pin_inst getMaster] isBlock]} {
        lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] pin_x pin_y
      } else {
        lassign [$pin_inst getLocation] pin_x pin_y
      }
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $load_pins]
    lappend added [list $load_pins [mean_arrival $load_pins]]
    insert_buffer -buffer_cell $balance_buffer -load_pins $load_pins -buffer_name clock_balance \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  }
  if {![llength $added]} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set increase 0.0
  foreach item $added {
    lassign $item load_pins before
    set increase [expr {$increase + [mean_arrival $load_pins] - $before}]
  }
  set step [expr {$increase / [llength $added]}]
  puts [format "Clock balance round %d: %d buffers, %.3f ns a buffer" $round [llength $added] [expr {$step * 1e9}]]
}

dict for {name branch} $branches {
  puts [format "Clock branch %-50s %.3f ns" $name [expr {[branch_arrival $name] * 1e9}]]
}
