# ECO ON THE ROUTED DATABASE: ANTENNA DIODES
# A net that an ECO step routed again can break the antenna rule, and the
# router's own diode repair can't run while the other nets are held
# (DRT-0300). This session checks the whole routed chip, puts an
# sg13g2_antennanp beside each gate pin that a report names as violated, and
# lists the diodes' nets for eco_route.tcl. A round that finds no violation
# writes an empty list.
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report $::env(ECO_WORK)/$::env(ECO_SESSION).rpt
set violated_nets [check_antennas -report_file $report]
puts "ECO: $violated_nets nets break the antenna rule"
eco_snapshot

# VIOLATED PINS
# The report gives 'Net:', then 'Pin:' and each layer's ratios, with
# '(VIOLATED)' on the ratios over the rule.
set pins [dict create]
set net_name ""
set pin_name ""
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
    set pin_name ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net_name eq "" || $pin_name eq ""} {
      puts "Error: a violation without its net and pin in $report: $line"
      exit 1
    }
    dict set pins $pin_name $net_name
  }
}
close $in
set nets_found [lsort -unique [dict values $pins]]
if {[llength $nets_found] != $violated_nets} {
  puts "Error: $violated_nets violated nets counted, [llength $nets_found] read from $report"
  exit 1
}

# DIODES
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
dict for {pin_name net_name} $pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "Error: $pin_name on $net_name is not in the database"
    exit 1
  }
  set diode [odb::dbInst_create $block $diode_master "eco_antenna_diode_$::env(ECO_SESSION)_$diode_count"]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "ECO: diode beside $pin_name on $net_name"
  incr diode_count
}
puts "ECO: $diode_count antenna diodes"

global_connect
eco_place
eco_write_changes $::env(ECO_NETS) w
write_db $::env(ECO_OUTPUT)
