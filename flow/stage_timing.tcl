# Times the chip's database STAGE_DB in one mode (STAGE_SDC) at one corner
# (STAGE_CORNER, slow or fast), on the placement estimate, or with
# STAGE_GLOBAL_ROUTE=1 on the global routes that the database holds. One corner's Liberty
# a session: with several loaded, a divided clock's latency mixes them. Both
# corner names exist for the wire RC settings, and the report takes the
# chosen one.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(STAGE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set io_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

define_corners slow fast
foreach name {slow fast} {
  read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $name $platform/lib/sg13g2_io_$io_corner.lib
  read_liberty -corner $name $::env(VITERBI_ACS_VIEWS)/viterbi_acs_$corner.lib
  foreach size {512x32 512x64 64x64} {
    read_liberty -corner $name $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
  }
}
read_db $::env(STAGE_DB)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/baitfish_rx/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(STAGE_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc violators {kind} {
  set count 0
  foreach path [find_timing_paths -corner $::corner -path_delay $kind -group_path_count 100000 -slack_max 0] {
    incr count
  }
  return $count
}

puts [format "STAGE-TIMING %s %s setup %.3f ns (%d endpoints below zero, TNS %.3f ns) hold %.3f ns (%d endpoints below zero)" \
  [file tail $::env(STAGE_SDC)] $corner [worst_slack -corner $corner -max] [violators max] \
  [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min] [violators min]]
report_checks -corner $corner -path_delay max -group_path_count 3 -format end
report_checks -corner $corner -path_delay min -group_path_count 3 -format end
report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 3
