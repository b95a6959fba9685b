# ECO ON THE ROUTED DATABASE: TIMING REPAIR
# One session for each mode and corner (ECO_SDC, ECO_CORNER): with several
# corners loaded, a divided clock gets the slow corner's latency up to its
# divider at the fast one too, and the hold repair would pad paths that meet
# hold at sign-off. The session extracts the routed layout, repairs hold
# (and setup, with ECO_SETUP=1) against it, places only the new and changed
# cells, and adds the nets that it touched to the list for eco_route.tcl.
# Nets that an earlier session changed have no wires yet, and count here with
# their pins' load only.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set partition_views $::env(VITERBI_ACS_VIEWS)

switch $::env(ECO_CORNER) {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $partition_views/viterbi_acs_slow.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $partition_views/viterbi_acs_fast.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "Error: ECO_CORNER must be slow or fast"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
foreach size {512x32 512x64 64x64} {
  read_liberty $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_corner}.lib
}

read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad*}
source $::env(FLOW_DIR)/baitfish_rx/eco_common.tcl

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

set name $::env(ECO_SESSION)
eco_extract $name [dict get {slow 1.12 fast 0.88} $::env(ECO_CORNER)]
report_state "Before the repair ($name):"
eco_snapshot

# Setup first, then hold, which keeps the setup margin.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -repair_tns 100 -verbose

eco_place
eco_write_changes $::env(ECO_NETS) a
report_state "After the repair ($name, changed nets unrouted):"
write_db $::env(ECO_OUTPUT)
