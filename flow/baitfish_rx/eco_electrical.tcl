# ECO ON THE ROUTED DATABASE: CAPACITANCE
# The ECO's repair sessions repair timing only, and sign-off judges each
# pin's load on its slow extraction, 1.12 times the nominal capacitance.
# Release 1.4's first sign-off found one pin over its 300 fF limit there (the
# sample writer's head_chan[2], 313.5 fF on a 350 um net). repair_design
# does not serve on the routed database: it reads the placement estimate,
# not the extracted wires (EST-0027), so it missed that pin and buffered
# fanout on timing paths instead. This session extracts the finished ECO's
# layout at the slow scale and gives every cell whose output load is over
# 90% of its Liberty limit the smallest larger size of the same cell whose
# limit takes the load with that margin. The resized cells alone are placed
# again; the nets on them are listed for eco_route.tcl. A pin that no size
# mends is listed in the log as left over; sign-off then judges it.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
eco_open slow

set margin 0.9

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

eco_extract electrical 1.12
report_state "Before the resize (electrical):"
eco_snapshot

# Liberty limits of the standard cells' outputs (pF), from the slow view
set liberty [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set limits [dict create]
set cell ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
    dict set limits $cell [expr {max($value, [expr {[dict exists $limits $cell] ? [dict get $limits $cell] : 0}])}]
  }
}
close $liberty
if {[dict size $limits] < 50} {
  puts "Error: only [dict size $limits] cells with a capacitance limit read from the slow Liberty view"
  exit 1
}

# Every driver pin whose load is over the margin. The design-wide limit makes
# the report list each pin over margin x 300 fF (the smallest cell limit);
# each is then judged against its own cell's limit.
set floor [expr {$margin * 0.3}]
set_max_capacitance $floor [current_design]
with_output_to_variable report { report_check_types -max_capacitance -violators -digits 4 }
set over {}
set parsed 0
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit load slack]} {
    incr parsed
    lappend over [list $pin $load]
  } elseif {[string trim $line] ne "" && ![regexp {^(max capacitance|Pin\s+Limit|-+)} [string trim $line]]} {
    puts "Error: unparsed line in the capacitance report: $line"
    exit 1
  }
}
puts "Pins over $floor pF: $parsed"

set resized 0
set left 0
foreach entry $over {
  lassign $entry pin_name load
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || ![dict exists $limits $master]} {
    continue
  }
  if {$load <= $margin * [dict get $limits $master]} {
    continue
  }
  # The same cell in other sizes: the name up to its last underscore
  set family [string range $master 0 [string last _ $master]]
  set best ""
  foreach candidate [dict keys $limits $family*] {
    if {![regexp {^[0-9]+$} [string range $candidate [string length $family] end]]} {
      continue
    }
    set limit [dict get $limits $candidate]
    if {$limit * $margin >= $load && [[ord::get_db] findMaster $candidate] ne "NULL"
        && ($best eq "" || $limit < [dict get $limits $best])} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    incr left
    puts [format "Electrical: %s drives %.1f fF against %.0f fF, no larger %s* takes it: left over" \
      $pin_name [expr {$load * 1000}] [expr {[dict get $limits $master] * 1000}] $family]
    continue
  }
  puts [format "Electrical: %s drives %.1f fF against %.0f fF: %s in place of %s (%.0f fF)" \
    $pin_name [expr {$load * 1000}] [expr {[dict get $limits $master] * 1000}] $best $master \
    [expr {[dict get $limits $best] * 1000}]]
  replace_master $inst $best
  incr resized
}
puts "Electrical: $resized cells resized, $left pins left over"
if {$resized} {
  global_connect
}

eco_place
eco_write_changes $::env(ECO_NETS)
report_state "After the resize (electrical, changed nets unrouted):"
write_db $::env(ECO_OUTPUT)
