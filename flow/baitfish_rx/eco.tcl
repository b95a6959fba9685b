# ROUTED DATABASE
# The flow repairs timing last at global routing. This session repairs the
# functional mode on the extracted layout.
# A session of the shift constraints follows (shift_hold.tcl), and then
# eco_route.tcl routes the chip again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set partition_views $::env(VITERBI_ACS_VIEWS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $partition_views/viterbi_acs_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $partition_views/viterbi_acs_fast.lib
foreach size {512x32 512x64 64x64} {
  read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}

read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad*}
set block [ord::get_db_block]

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_WORK)/routed.spef
read_spef -corner slow $::env(ECO_WORK)/routed.spef
read_spef -corner fast $::env(ECO_WORK)/routed.spef
report_state "Before the repair:"

# Arrival in ns, with the clock's name
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock]} {
    return ""
  }
  return [list [expr {[$path arrival] * 1e9}] $clock]
}

# CLOCK PINS
# The balance leaves the divider's output register on the root net, about 2 ns
# before the other clk_core registers, and in scan shift it is a port register
# (out_clk). It gets a chain of the balance's buffers at its clock pin, one for
# each 0.2 ns that it lies early. Delaying it delays clk_div4 alike, which the
# out_* registers and out_clk share.
set buffer_delay 0.195
set arrivals {}
set clock_pins {}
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
  lassign [clock_arrival $pin] arrival clock
  if {$arrival eq ""} {
    continue
  }
  lappend clock_pins [list $pin $arrival $inst $clock]
  if {$clock eq "clk_core"} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Mean clock arrival %.3f ns at %d registers" $mean [llength $arrivals]]
foreach item $clock_pins {
  lassign $item pin arrival inst clock
  set count [expr {int(round(($mean - $arrival) / $buffer_delay))}]
  if {$clock ne "clk_core" || $mean - $arrival < 1.0 || $count < 1} {
    continue
  }
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location $location -buffer_name clock_balance
  }
  puts [format "Clock pin %s: %.3f ns, %d buffers" [$inst getName] $arrival $count]
}

# Clock pins far from their leaf buffer
set far_pins {}
foreach item $clock_pins {
  lassign $item pin arrival inst clock
  if {[get_property $pin slew_max] > 0.15} {
    dict lappend far_pins [[[$inst findITerm CLK] getNet] getName] [list $pin $inst]
  }
}
dict for {net_name sinks} $far_pins {
  set pins {}
  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    lassign $sink pin inst
    lappend pins $pin
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $pins]
  set x [ord::dbu_to_microns [expr {$x_sum / $count}]]
  set y [ord::dbu_to_microns [expr {$y_sum / $count}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] -buffer_name clock_leaf
  puts "Clock leaf $net_name: buffered $count far pins"
}

# REPAIR
# With both corners loaded, the divided clock takes the slow latency up to its
# divider at the fast corner too, so the hold repair can also pad the out_*
# registers' inputs, which have over 2 ns of setup to spare.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose

# The chip is routed again from scratch, so the legalizer may move any cell.
detailed_placement
check_placement

# New and resized cells have no extracted wires, so these figures are rough.
report_state "After the repair:"
write_db $::env(ECO_OUTPUT)
