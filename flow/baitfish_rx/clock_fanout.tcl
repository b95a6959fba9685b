# CLOCK FANOUT
# With a buffer every 200 um, the tree builder gives a clone's tree no level
# below its first buffer, which then drove 16 to 32 leaf buffers against the
# fanout limit of 8. Such loads are split into groups of at most 7 by location,
# each behind a buffer of its own, ahead of the balance. The free place lets
# clock_sram_taps.tcl hang an SRAM on the net within the limit.
set fanout_limit 8
set fanout_group 7
set fanout_buffer sg13g2_buf_16

set crowded {}
foreach net [[ord::get_db_block] getNets] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver ne "NULL" && [string match clkbuf_* [$driver getName]] && [llength $loads] > $fanout_limit} {
    lappend crowded [list $net $loads]
  }
}

foreach item $crowded {
  lassign $item net loads
  foreach group [split_sinks $loads $fanout_group] {
    set pins {}
    set x 0
    set y 0
    foreach iterm $group {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [sink_point $iterm] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength $group]
    insert_buffer -buffer_cell $fanout_buffer -load_pins $pins -buffer_name clock_fanout \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  }
  puts "Clock net [$net getName]: [llength $loads] loads split"
}
puts "Clock nets split: [llength $crowded]"
