# ECO ON THE ROUTED DATABASE: TEST CLOCK MULTIPLEXER BALANCE IN SCAN SHIFT
# In scan shift, clk_core reaches the sample clock's, the SPI clock's and the
# divided clock's registers through the clock multiplexers in the clock and
# reset unit, at their A1 pins. clock_balance.tcl sets a chain of
# sg13g2_buf_2 at each A1 pin on the placement estimate, and the functional
# balance sessions before this one (eco_balance.tcl, eco_sample_balance.tcl)
# time the functional mode only, where A1 carries no clock; the sample
# clock's chains at its early registers then delay those registers in shift
# as well. This session extracts the routed layout, times it in the shift
# mode at the slow corner, and moves each multiplexer's branch (everything
# below its output, through buffers and clock gates) towards the median
# arrival of clk_core's other registers by taking stages out of its A1 chain;
# a branch still more than half a stage late with its chain gone gets the
# stronger multiplexer. No stage is added: one added at the SPI clock's
# multiplexer put the shift mode's port register skew at 1.247 ns, over its
# 1.2 ns bound. Shift runs at 40 ns, so setup does
# not bound the moves; the repair sessions that follow repair hold at the fast
# corner.
#
# The moves are also held to the sign-off's port register bound in shift:
# every register of the chip's own netlist is on a port path there (scan_en
# reaches them all), and each must be clocked within 3% of the 40 ns period
# (1.2 ns) of the mean arrival of them all, a falling-edge register counted
# from the falling edge. The pad's input cell is about 1.1 ns slower on a
# falling edge, so the falling-edge registers below a multiplexer (the SPI
# unit's miso shift register, behind an inverter) are its latest: on the
# fifth clock trunk attempt's layout they lay 1.238 ns after the mean with
# the SPI branch's rising-edge registers at clk_core's median, and a branch
# whose latest register is over the bound less a margin takes out the
# stages that bring it within.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

# The insertion bound is eco_balance.tcl's: 0.05 ns inside the
# specification's 3.0 ns, scaled by the SDC's 5% late derate.
set insertion_bound [expr {2.95e-9 * 1.05}]
set stage_buffer sg13g2_buf_2
set default_stage 0.105e-9
set max_added 0
# 0.06 ns inside the sign-off's 1.2 ns, scaled by the SDC's 5% late derate.
set port_bound [expr {(1.2e-9 - 0.06e-9) * 1.05}]
set mux_small sg13g2_mux2_1
set mux_large sg13g2_mux2_2

eco_extract shift_balance 1.12
eco_snapshot
sta::find_timing -full_update

proc arrivals {iterms} {
  set result {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set arrival [clock_arrival [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {$arrival ne ""} {
      lappend result $arrival
    }
  }
  return $result
}

# A register clock pin's latest arrival on clk_core counted from the edge
# that clocks it (a falling edge from half the period), or "".
set half_period [expr {[[sta::find_clock clk_core] period] / 2.0}]
proc edge_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk_core (\^|v) \(clock} [$path tag] -> edge]} {
    return ""
  }
  if {$edge eq "v"} {
    return [expr {[$path arrival] - $::half_period}]
  }
  return [$path arrival]
}

# The registers below a net through buffers, clock gates and inverters, of
# either edge (below, in eco_common.tcl, stops at an inverter).
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_buf* $master_name] || [string match sg13g2_inv* $master_name]
        || [string match sg13g2_*lgcp* $master_name]} {
      set out [output_iterm $inst]
      if {$out ne "NULL"} {
        lappend found {*}[registers_below [$out getNet]]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match RM_IHPSG13_1P_* $master_name]
        && [$iterm getMTerm] eq [$master findMTerm CLK]} {
      lappend found $iterm
    }
  }
  return $found
}

proc edge_arrivals {iterms} {
  set result {}
  foreach iterm $iterms {
    set arrival [edge_arrival [pin_of $iterm]]
    if {$arrival ne ""} {
      lappend result $arrival
    }
  }
  return $result
}

# BRANCHES
# The chain at A1: the stages that drive it one by one, tail first.
set branches [dict create]
set in_branches [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_clock_reset*_mux.u_cell $name] || [$inst findITerm A1] eq "NULL"} {
    continue
  }
  set chain {}
  set stage [driver_of [[$inst findITerm A1] getNet]]
  while {[is_stage $stage]} {
    set out_net [[output_iterm $stage] getNet]
    if {[llength [$out_net getITerms]] != 2} {
      break
    }
    lappend chain $stage
    set stage [driver_of [[$stage findITerm A] getNet]]
  }
  set flops [dict get [below [[output_iterm $inst] getNet]] flops]
  foreach iterm $flops {
    dict set in_branches [[$iterm getInst] getName] 1
  }
  dict set branches $name [dict create mux $inst chain $chain flops $flops \
    registers [registers_below [[output_iterm $inst] getNet]]]
}

# The target: the median arrival of clk_core's other rising-edge registers.
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]
      || [dict exists $in_branches [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [clock_arrival [sta::find_pin "[$inst getName]/CLK"]]
  if {$arrival ne ""} {
    lappend others $arrival
  }
}
if {[llength $others] < 100} {
  puts "Error: only [llength $others] clk_core registers timed in the shift mode"
  exit 1
}
set others [lsort -real $others]
set target [lindex $others [expr {[llength $others] / 2}]]
puts [format "Shift: %d other clk_core registers, median arrival %.3f ns" [llength $others] [expr {$target * 1e9}]]

# The port registers' mean: every register with a CLK pin on clk_core, of
# either edge, counted from its edge.
set port_times {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [edge_arrival [pin_of $iterm]]
  if {$arrival ne ""} {
    lappend port_times $arrival
  }
}
if {[llength $port_times] < [llength $others]} {
  puts "Error: only [llength $port_times] port registers timed in the shift mode"
  exit 1
}
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
puts [format "Shift: %d port registers, mean %.3f ns, latest %.3f ns, earliest %.3f ns, bound %.3f ns" \
  [llength $port_times] [expr {$port_mean * 1e9}] [expr {[tcl::mathfunc::max {*}$port_times] * 1e9}] \
  [expr {[tcl::mathfunc::min {*}$port_times] * 1e9}] [expr {$port_bound * 1e9}]]

# A multiplexer for its drive: replace_master (eco_common.tcl) makes the
# cell anew with the other master in the same place, and eco_place
# legalizes it.

set removed 0
set added 0
set resized 0
dict for {name branch} $branches {
  set times [arrivals [dict get $branch flops]]
  if {![llength $times]} {
    puts "  $name: no register below it timed on clk_core in the shift mode"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest [tcl::mathfunc::max {*}$times]
  set chain [dict get $branch chain]
  set mux [dict get $branch mux]
  set a1 [clock_arrival [sta::find_pin "[$mux getName]/A1"]]
  set stage $::default_stage
  if {[llength $chain] && $a1 ne ""} {
    set head_in [clock_arrival [sta::find_pin "[[lindex $chain end] getName]/A"]]
    if {$head_in ne ""} {
      set stage [expr {($a1 - $head_in) / [llength $chain]}]
    }
  }
  set port_branch [edge_arrivals [dict get $branch registers]]
  if {![llength $port_branch]} {
    set port_branch $times
  }
  set port_latest [tcl::mathfunc::max {*}$port_branch]
  set port_earliest [tcl::mathfunc::min {*}$port_branch]
  set best 0
  set best_cost ""
  for {set k [expr {-[llength $chain]}]} {$k <= $max_added} {incr k} {
    set shift [expr {$k * $stage}]
    set cost [expr {max(abs($mean + $shift - $target), 2.0 * max(0.0, $latest + $shift - $insertion_bound),
      2.0 * max(0.0, $port_latest + $shift - $port_mean - $port_bound),
      2.0 * max(0.0, $port_mean - $port_earliest - $shift - $port_bound))}]
    if {$best_cost eq "" || $cost < $best_cost - 1e-12} {
      set best $k
      set best_cost $cost
    }
  }
  puts [format "  %s: %d registers, mean %.3f latest %.3f ns; %d port registers %.3f to %.3f ns from their edges; chain of %d, stage %.3f ns, %d stages" \
    $name [llength $times] [expr {$mean * 1e9}] [expr {$latest * 1e9}] [llength $port_branch] \
    [expr {$port_earliest * 1e9}] [expr {$port_latest * 1e9}] [llength $chain] [expr {$stage * 1e9}] $best]
  for {set k 0} {$k < -$best} {incr k} {
    remove_stage [lindex $chain $k]
    incr removed
  }
  # Still more than half a stage late with its chain gone: the multiplexer,
  # an sg13g2_mux2_1 driving its tree's root buffers, takes the next
  # strength, which gains its branch in both modes.
  set left [expr {$mean + $best * $stage - $target}]
  if {$left > $stage / 2 && [[$mux getMaster] getName] eq $mux_small} {
    replace_master $mux $mux_large
    incr resized
    puts [format "  %s: %.3f ns late with its chain gone, %s in place of %s" $name [expr {$left * 1e9}] $mux_large $mux_small]
  }
  if {$best > 0} {
    lassign [$mux getLocation] x y
    for {set k 0} {$k < $best} {incr k} {
      insert_buffer -buffer_cell $stage_buffer -load_pins [list [sta::find_pin "[$mux getName]/A1"]] \
        -buffer_name clock_balance_eco -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
  }
}
if {$resized} {
  global_connect
}
puts "Shift clock balance: $removed stages removed, $added added, $resized multiplexers resized"

eco_place
eco_write_changes $::env(ECO_NETS) w
write_db $::env(ECO_OUTPUT)
