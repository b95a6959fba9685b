# CLOCK GATE DRIVE
# The tree builder puts the root buffer of a gate's tree at the middle of the
# gate's registers, and where a macro splits the registers, the legalizer
# moves it away: the fft gate drove 0.16 pF over 250 um to its root, the
# crossbar's sixth clone 420 um, the sample writer's gate 390 um. An
# sg13g2_slgcp_1 then gave about 1 ns of slew and 0.8 ns of delay, and those
# branches kept the latest registers at sign-off (3.45 ns against 3.0).
# Each clock gate and test clock multiplexer whose output reaches a load
# farther than drive_reach gets an sg13g2_buf_16 beside it for its far loads.
set drive_buffer sg13g2_buf_16
set drive_reach 100.0

set drive_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match *u_clock_reset.*_mux.u_cell $name]} {
    set output [$inst findITerm X]
  } else {
    continue
  }
  if {[$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set far {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] > $drive_reach} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $far]} {
    continue
  }
  insert_buffer -buffer_cell $drive_buffer -load_pins $far -buffer_name clock_gate_drive \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "Clock gate drive $name: [llength $far] far loads"
  incr drive_count
}
puts "Clock gate drives: $drive_count"
