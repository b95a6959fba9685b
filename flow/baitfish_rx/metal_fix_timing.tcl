# METAL FIX DRILL: TIMING
# Times one database (ECO_INPUT) in one mode (ECO_SDC) at one corner
# (FIX_CORNER: slow, typ or fast) on its extracted layout, as the ECO's
# sessions do, and prints one line: the worst setup and hold slack, and the
# clock pins of the leaf net that the drill's spare flop joins (FIX_LEAF),
# their worst slew and latest arrival. Run on the database before and after
# the drill, it shows what the fix did to the tree and the paths.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
set corner $::env(FIX_CORNER)
set scales [dict create slow 1.12 typ 1.0 fast 0.88]
eco_open $corner
eco_extract $::env(FIX_LABEL) [dict get $scales $corner]
sta::find_timing -full_update

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set leaf [$block findNet $::env(FIX_LEAF)]
if {$leaf eq "NULL"} {
  puts "Error: no net $::env(FIX_LEAF)"
  exit 1
}
set pins {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pins [pin_of $iterm]
  }
}
set worst_slew 0.0
set latest 0.0
foreach pin $pins {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    puts "Error: clk_core does not reach [get_full_name $pin]"
    exit 1
  }
  set latest [expr {max($latest, $arrival)}]
}
puts [format "FIX-TIMING %s %s setup %.3f ns hold %.3f ns; leaf %s: %d pins, clock slew up to %.1f ps, latest arrival %.3f ns" \
  $::env(FIX_LABEL) $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] \
  [$leaf getName] [llength $pins] [expr {$worst_slew * 1e3}] [expr {$latest * 1e9}]]
