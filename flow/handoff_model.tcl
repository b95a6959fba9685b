set corner $::env(MODEL_CORNER)
read_db $::env(MODEL_DESIGN)
set block [ord::get_db_block]

# LIBRARIES
# Only the views of the masters in the layout are read. The SRAMs' fast view
# is characterized at -55 C, the cells' at -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view pad_view sram_view
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_$cell_view.lib

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
if {[llength [lsearch -all -glob [dict keys $masters] sg13g2_IOPad*]]} {
  read_liberty $platform_lib/sg13g2_io_$pad_view.lib
}
foreach sram [lsearch -all -inline -glob [dict keys $masters] RM_IHPSG13_1P_*] {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}
foreach view $::env(MODEL_LIBS) {
  read_liberty $view
}

# CONSTRAINTS
# write_timing_model counts a driving cell into every arc, where the next
# level would count its own driver again, so the SDC's driving cell is skipped.
proc set_driving_cell {args} {}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# A clock generated on an output port would become an arc from the port to
# itself. The model leaves it out, and the port keeps the arcs of its master.
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[get_property $clock is_generated] && [llength $sources] == 1
      && [llength [get_ports -quiet [get_full_name $sources]]]
      && [get_property $sources direction] eq "output"} {
    puts "NOTE generated clock [get_name $clock] on output port [get_full_name $sources] left out"
    delete_generated_clock $clock
  }
}

# PARASITICS
read_spef $::env(MODEL_SPEF)

# MODEL
write_timing_model -library_name $::env(MODEL_NAME)_$corner -cell_name $::env(MODEL_NAME) $::env(MODEL_OUTPUT)
puts "PASS $::env(MODEL_NAME) timing model at $cell_view: $::env(MODEL_OUTPUT)"
