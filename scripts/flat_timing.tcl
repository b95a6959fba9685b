set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORTS)/${mode}_$corner.rpt
set with_top_spef [expr {$::env(TOP_SPEF) ne ""}]

# LIBRARIES
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view pad_view sram_view
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform_lib/sg13g2_io_$pad_view.lib
foreach size {512x32 512x64 64x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib
}

# NETLISTS
# No Liberty view of viterbi_acs is read, so its instance links to the
# partition's own netlist.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design baitfish_rx

set partition [get_cells -hierarchical -filter "ref_name == viterbi_acs"]
if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
  puts "LINK-ERROR viterbi_acs is not one instance of the partition's netlist"
  exit 1
}
set partition_path [get_full_name $partition]
puts "NOTE partition instance $partition_path"

# Bond pads are metal alone and have no timing view.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""
      && ![string match bondpad_* [get_property $instance ref_name]]} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  puts "LINK-ERROR [llength $unlinked] instances without a Liberty view: [lrange $unlinked 0 9]"
  exit 1
}

# CONSTRAINTS
# A clock scale below one shortens every period, to show the check failing.
set clock_scale $::env(CLOCK_SCALE)
if {$clock_scale != 1.0} {
  rename create_clock create_clock_as_written
  proc create_clock {args} {
    set at [lsearch -exact $args -period]
    lset args $at+1 [expr {[lindex $args $at+1] * $::clock_scale}]
    uplevel 1 create_clock_as_written $args
  }
  puts "NOTE every period scaled by $clock_scale"
}

# The sign-off helper for port budgets takes clock arrivals from the built tree.
set clock_tree_built 1
puts "SDC-BEGIN"
read_sdc $::env(FLAT_SDC)
puts "SDC-END"

# ANALYSIS
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# A folder of SPEF files holds one for each corner, by the cells' corner name.
proc corner_spef {path} {
  if {[file isdirectory $path]} {
    return $path/$::cell_view.spef
  }
  return $path
}

puts "SPEF-BEGIN"
if {$with_top_spef} {
  set top_spef [corner_spef $::env(TOP_SPEF)]
  puts "NOTE top parasitics $top_spef"
  read_spef $top_spef
} else {
  puts "NOTE partial run: the top's nets carry no parasitics"
}
set partition_spef [corner_spef $::env(PARTITION_SPEF)]
puts "NOTE partition parasitics $partition_spef"
read_spef -path $partition_path $partition_spef
puts "SPEF-END"

# Drivers without a net, such as the outputs of clock tree load cells, need no
# parasitics. Without the top's SPEF only the partition's own nets are judged.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing {}
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {!$with_top_spef && ($section eq "partial" || ![string match $partition_path/* $name])} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    # A chip port's net joins the bond pad to its pad cell, which abut with no
    # wire, so it has no parasitics to annotate.
    if {[get_property $pin lib_pin_name] eq "pad"
        && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend missing "$section $name"
  }
}
if {[llength $missing]} {
  puts "NOTE [llength $missing] drivers not fully annotated, [lrange $missing 0 9]"
}

# SLACK
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

set setup [worst_slack max]
set hold [worst_slack min]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

# PARTITION BOUNDARY
set inputs [get_pins -of_objects $partition -filter "direction == input"]
set outputs [get_pins -of_objects $partition -filter "direction == output"]
set boundary {}
foreach pins [list $inputs $outputs] {
  foreach delay {max min} {
    lappend boundary [worst_slack $delay -through $pins]
    report_checks -through $pins -path_delay $delay -group_path_count 3 -fields {slew cap fanout} \
      -digits 3 >> $report
  }
}

puts "RESULT $mode $corner $setup $hold $boundary $failing [llength $missing]"
