set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)

# The model is written without the SDC's driving cell, which
# write_timing_model would count into every arc, so both sides skip it too.
proc set_driving_cell {args} {}

# LIBRARIES
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib

# FLAT PARTITION
# The netlist with its parasitics, constrained as the partition's own run.
if {$side eq "flat"} {
  read_verilog $views/viterbi_acs.v
  link_design viterbi_acs
  set clock_tree_built 1
  read_sdc $views/viterbi_acs_func.sdc
  set_propagated_clock [all_clocks]
  puts "SPEF-BEGIN"
  read_spef $views/viterbi_acs_$corner.spef
  puts "SPEF-END"

  # The SDC counts each port budget from the clock arrival at one register.
  set reference [lsort [array names ::clock_arrival::chosen clk_core,*]]
  if {[llength $reference] != 1} {
    puts "FAIL no single reference register for the port budgets: $reference"
    exit 1
  }
  set reference_pin $::clock_arrival::chosen([lindex $reference 0])
  unset_timing_derate
  set late [get_property $reference_pin arrival_max_rise]
  set early [get_property $reference_pin arrival_min_rise]
  puts "REFERENCE [get_full_name $reference_pin] $late $early"
}

# PARTITION MODEL
# A wrapper with the partition's ports holds the Liberty view as one cell. The
# SDC is read before the clock is propagated, so each port budget counts from
# the clock edge, and a source latency of the flat run's reference arrival then
# moves every port as the flat run does. The model's clock pin takes that
# latency back and sees the edge at zero, as the partition's clk port does,
# since its arcs hold the latency inside the partition.
# The clock must stay propagated: on an ideal clock OpenSTA takes the model's
# clock tree latency out of its checks again.
if {$side eq "model"} {
  read_liberty $views/viterbi_acs_$corner.lib
  set netlist [open $views/viterbi_acs.v]
  set header [read $netlist 200000]
  close $netlist
  if {![regexp {module viterbi_acs \(([^)]*)\);(.*?)\n\n} $header -> names declarations]} {
    puts "FAIL no module header in $views/viterbi_acs.v"
    exit 1
  }
  set names [regsub -all {[\s,]+} [string trim $names] " "]
  set connections [lmap name $names { string cat "." $name "(" $name ")" }]
  set wrapper $::env(CHECK_WORK)/viterbi_acs_wrapper.v
  set file [open $wrapper w]
  puts $file "module viterbi_acs_wrapper ([join $names {, }]);$declarations"
  puts $file " viterbi_acs u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $wrapper
  link_design viterbi_acs_wrapper
  read_sdc $views/viterbi_acs_func.sdc
  unset_timing_derate
  set late $::env(CHECK_LATE)
  set early $::env(CHECK_EARLY)
  set_propagated_clock [all_clocks]
  set_clock_latency -source -max $late [get_clocks clk_core]
  set_clock_latency -source -min $early [get_clocks clk_core]
  set_clock_latency -max [expr {-$late}] [get_pins u_model/clk]
  set_clock_latency -min [expr {-$early}] [get_pins u_model/clk]
}

# PORT SLACKS
# The model is written without derates, so both sides are timed without them.
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

set clock_ports [get_property [get_clocks clk_core] sources]
foreach port [get_ports *] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  puts "PORT [get_full_name $port] $direction [worst_slack max $through $port] [worst_slack min $through $port]"
}
report_checks -path_delay max -group_path_count 3 -digits 4
report_checks -path_delay min -group_path_count 3 -digits 4
puts "DONE $side $corner"
