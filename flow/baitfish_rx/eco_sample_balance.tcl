# ECO ON THE ROUTED DATABASE: SAMPLE CLOCK BALANCE
# The sample FIFO's capture registers hang on smp_clk's root tree, and its
# storage behind the FIFO's clock gate and clones, about 0.5 ns later at the
# slow corner; clock_balance.tcl balances clk_core's branches only. This
# session gives each leaf net of the root tree that drives only such early
# registers, 0.25 ns or more before the gated registers' mean, a chain of
# sg13g2_buf_2 at those registers' clock pins, enough to bring them within
# about a stage of that mean, and lists the nets for eco_route.tcl. Slow corner, functional mode, like eco_balance.tcl.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

set clock_name smp_clk
set stage_buffer sg13g2_buf_2
set stage_delay 0.105e-9
set max_stages 6
set setup_margin 0.03e-9
set min_gap 0.25e-9

eco_extract sample_balance 1.12
eco_snapshot

proc arrival_of {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp "^\\S+ \\S+ \\S+ $::clock_name \\^ \\(clock" [$path tag]]} {
    return ""
  }
  return [$path arrival]
}

# Whether a register's clock passes a clock gate: walk its drivers back.
proc gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

sta::find_timing -full_update
set gated_sum 0.0
set gated_count 0
set early [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set arrival [arrival_of $pin]
  if {$arrival eq ""} {
    continue
  }
  if {[gated $iterm]} {
    set gated_sum [expr {$gated_sum + $arrival}]
    incr gated_count
  } else {
    dict lappend early [[$iterm getNet] getName] [list $pin $arrival $inst]
  }
}
if {!$gated_count} {
  puts "Error: no gated register on $clock_name"
  exit 1
}
set target [expr {$gated_sum / $gated_count}]
puts [format "Gated registers on %s: %d, mean arrival %.3f ns" $clock_name $gated_count [expr {$target * 1e9}]]

set chains 0
dict for {net_name sinks} $early {
  set net [$block findNet $net_name]
  # Only leaf nets that drive nothing but these registers, besides the tree
  # builder's dummy loads (cells whose output drives nothing)
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_inst [$iterm getInst]
    if {![[$load_inst getMaster] isSequential]} {
      set drives 0
      foreach other [$load_inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {!$drives} {
        continue
      }
    }
    incr loads
  }
  if {$loads != [llength $sinks]} {
    continue
  }
  set sum 0.0
  set pins {}
  set worst_out 1.0e-6
  foreach sink $sinks {
    lassign $sink pin arrival inst
    set sum [expr {$sum + $arrival}]
    lappend pins $pin
    set q [sta::find_pin "[$inst getName]/Q"]
    set slack [get_property $q slack_max]
    if {$slack ne "" && [string is double -strict $slack]} {
      set worst_out [expr {min($worst_out, $slack * 1e-9)}]
    }
  }
  set mean [expr {$sum / [llength $sinks]}]
  # Groups already within a quarter of a nanosecond keep their clock.
  if {$target - $mean < $min_gap} {
    continue
  }
  set stages [expr {int(round(($target - $mean) / $stage_delay)) - 1}]
  set stages [expr {min($stages, $max_stages)}]
  if {$stages < 1} {
    continue
  }
  # The registers' outgoing paths lose what the chain adds.
  set allowed [expr {int(($worst_out - $setup_margin) / $stage_delay)}]
  if {$allowed < $stages} {
    puts [format "  %s: %d stages wanted, %d allowed by setup %.3f ns" $net_name $stages $allowed [expr {$worst_out * 1e9}]]
    set stages $allowed
  }
  lassign [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getLocation] x y
  # The last stage inserted drives the registers and the leaf's wire: an
  # sg13g2_buf_8, for slew.
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [expr {$stage == $stages - 1 ? "sg13g2_buf_8" : $stage_buffer}]
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clock_balance_eco \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr chains
  puts [format "  %s: %d registers at %.3f ns, %d stages" $net_name [llength $sinks] [expr {$mean * 1e9}] $stages]
}
puts "Sample clock balance: $chains chains"

eco_place
eco_write_changes $::env(ECO_NETS) w
write_db $::env(ECO_OUTPUT)
