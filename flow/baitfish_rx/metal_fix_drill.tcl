# METAL FIX DRILL: THE SESSION
# The steps of a fix in metal alone (integration notes, section Metal fixes
# and spare cells) on the finished chip, with no change of function: a spare
# register of one cluster takes a copy of a register file bit, clocked from
# that bit's own leaf net and reset from its reset net, and a spare inverter
# of the same cluster takes the bit's output. Their outputs stay open, so the
# netlist's function is the same, while every step of a real fix is taken:
# spare inputs taken off their tie nets, a spare flop on a leaf of the clock
# tree, and the changed nets' wires destroyed for eco_route.tcl. No cell is
# added, removed or moved, so only the metal and via layers can change.
#
# Inputs: ECO_INPUT (the routed database), ECO_NETS (the list of nets to
# route, written here with eco_write_changes), ECO_OUTPUT, and FIX_CLUSTER
# (optional, below).
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
# Liberty's fanout limit, which binds the clock tree's leaves too
set fanout_limit 8

# THE BIT AND THE CLUSTER
# The register file's register and the cluster's spare flop that stand
# nearest each other, among the registers whose leaf net drives fewer pins
# than the fanout limit, so that the spare flop can join it. FIX_CLUSTER (a
# cluster's name prefix, such as spare_x1500_y1100) names the cluster instead.
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_x\d+_y\d+)_dfrbpq_1$} $name -> prefix]
      && (![info exists ::env(FIX_CLUSTER)] || $prefix eq $::env(FIX_CLUSTER))} {
    lappend spare_flops $inst
  }
}
if {![llength $spare_flops]} {
  puts "Error: no spare flop found"
  exit 1
}
set best ""
set best_distance ""
foreach inst [$block getInsts] {
  if {![string match u_core.u_registers.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clk [$inst findITerm CLK]
  set d [$inst findITerm D]
  set q [$inst findITerm Q]
  set reset [$inst findITerm RESET_B]
  if {$clk eq "NULL" || $d eq "NULL" || $q eq "NULL" || $reset eq "NULL"
      || [$clk getNet] eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set loads [expr {[llength [[$clk getNet] getITerms]] - 1}]
  if {$loads >= $fanout_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach flop $spare_flops {
    lassign [$flop getLocation] spare_x spare_y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set spare_flop $flop
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  puts "Error: no register file register with a leaf net below $fanout_limit pins"
  exit 1
}
regexp {^(spare_x\d+_y\d+)_dfrbpq_1$} [$spare_flop getName] -> cluster
set spare_inv [$block findInst ${cluster}_inv_1]
if {$spare_inv eq "NULL"} {
  puts "Error: cluster $cluster has no ${cluster}_inv_1"
  exit 1
}
foreach spare [list $spare_flop $spare_inv] {
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${cluster}_tie_* [$net getName]])} {
      puts "Error: [$spare getName]/[[$iterm getMTerm] getName] is not on its cluster's tie net"
      exit 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      puts "Error: [$spare getName]/[[$iterm getMTerm] getName] is not open"
      exit 1
    }
  }
}
set clk_net [[$best findITerm CLK] getNet]
set d_net [[$best findITerm D] getNet]
set q_net [[$best findITerm Q] getNet]
set reset_net [[$best findITerm RESET_B] getNet]
puts [format "DRILL bit %s (%s), %.1f um from %s; leaf net %s with %d pins, D %s, Q %s, reset %s" \
  [$best getName] [[$best getMaster] getName] [ord::dbu_to_microns $best_distance] [$spare_flop getName] \
  [$clk_net getName] [expr {[llength [$clk_net getITerms]] - 1}] [$d_net getName] [$q_net getName] [$reset_net getName]]

# THE FIX
# The flow marks spare cells and tie nets dont-touch, so that its repairs
# leave them be; the fix lifts the marks while it moves a pin and sets them
# again.
eco_snapshot
proc take {iterm net} {
  set tie [$iterm getNet]
  set inst [$iterm getInst]
  set tie_mark [$tie isDoNotTouch]
  set inst_mark [$inst isDoNotTouch]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch $tie_mark
  $inst setDoNotTouch $inst_mark
}
foreach {pin net} [list D $d_net CLK $clk_net RESET_B $reset_net] {
  take [$spare_flop findITerm $pin] $net
}
take [$spare_inv findITerm A] $q_net
foreach spare [list $spare_flop $spare_inv] {
  set s "DRILL [$spare getName] ([[$spare getMaster] getName]):"
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      append s " [[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $s
}
# The tie nets keep their other spare loads.
foreach name [list ${cluster}_tie_lo_1_net ${cluster}_tie_lo_2_net ${cluster}_tie_hi_1_net] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    puts "DRILL $name keeps [expr {[llength [$net getITerms]] - 1}] loads"
  }
}

# The changed nets lose their wires and are listed for eco_route.tcl. No cell
# moved, so nothing is placed.
eco_write_changes $::env(ECO_NETS) w
set cells [exec cat $::env(ECO_NETS).cells]
if {$cells ne ""} {
  puts "Error: the drill changed or moved cells: $cells"
  exit 1
}
write_db $::env(ECO_OUTPUT)
puts "DRILL written"
