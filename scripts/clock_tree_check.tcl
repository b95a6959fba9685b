set mode $::env(TREE_MODE)
set corner $::env(TREE_CORNER)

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
# The partition is linked to its own netlist, not its Liberty view, so that
# its registers' clock pins are measured with the rest.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design baitfish_rx

set partition [get_cells -hierarchical -filter "ref_name == viterbi_acs"]
if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
  puts "ERROR viterbi_acs is not one instance of the partition's netlist"
  exit 1
}
set partition_path [get_full_name $partition]

# CONSTRAINTS
set clock_tree_built 1
puts "SDC-BEGIN"
read_sdc $::env(TREE_SDC)
puts "SDC-END"

# The tree is measured as built, without the 5% derates of the timing runs.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
puts "SPEF-BEGIN"
read_spef $::env(TOP_SPEF)/$cell_view.spef
read_spef -path $partition_path $::env(PARTITION_SPEF)/$cell_view.spef
puts "SPEF-END"

# A chip port's net joins the bond pad to its pad cell, which abut with no
# wire, so it has no parasitics to annotate.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  if {[get_property $pin lib_pin_name] eq "pad"
      && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  puts "ERROR [llength $unannotated] drivers not fully annotated, [lrange $unannotated 0 9]"
}

# CLOCK LATENCIES
# A pin's latency is its rising arrival less the time of the clock edge that
# caused it. A register behind an inverter counts from the falling edge, and
# its clock is named with a trailing quote (spi_sclk'). A generated clock's
# latency includes the path to its source pin.
sta::find_timing -full_update
set edge_times {}
foreach clock [all_clocks] {
  dict set edge_times [get_name $clock] [lmap time [$clock waveform] {expr {$time * 1e9}}]
}

# Paths tagged genclk only find a generated clock's source latency.
proc rise_latencies {pin} {
  set latencies {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\d+ \S+ \^max (\S+) ([\^v]) \((clock prop|genclk)\)} $tag -> clock edge kind]} {
      lappend ::unparsed "[get_full_name $pin]: $tag"
    } elseif {$kind eq "clock prop"} {
      set falling [expr {$edge eq "v"}]
      set edge_time [lindex [dict get $::edge_times $clock] $falling]
      dict set latencies $clock[expr {$falling ? "'" : ""}] [expr {[$path arrival] * 1e9 - $edge_time}]
    }
  }
  $paths finish
  return $latencies
}

set unparsed {}
set source_latency {}
foreach clock [all_clocks] {
  set source [lindex [$clock sources] 0]
  set name [get_name $clock]
  dict set source_latency $name [dict get [rise_latencies $source] $name]
}

# REGISTERS
# Every flop is a rising-edge cell, and every SRAM clocks on A_CLK rising.
# The functional mode exchanges data on D, scan shift on SCD.
set data_pin [dict get {func D shift SCD} $mode]
set data_pins {}
set latency {}
set srams {}
set other_cells {}
set unclocked {}
set spare_flops {}

# A spare flop's clock is tied low on purpose (specification, Spare cells).
proc spare_clock_tied {pin} {
  if {![string match spare_x* [get_full_name [get_cells -of_objects $pin]]]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set reference [get_property $instance ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_1P_* $reference]} {
    if {$port eq "A_CLK"} {
      lappend srams $instance
    } else {
      continue
    }
  } elseif {[string match sg13g2_dfrbpq_* $reference] && [spare_clock_tied $pin]} {
    lappend spare_flops [get_full_name $pin]
    continue
  } elseif {![string match sg13g2_sdfrbpq_* $reference] || $port ne "CLK"} {
    lappend other_cells "[get_full_name $pin] ($reference)"
    continue
  }
  set latencies [rise_latencies $pin]
  if {![dict size $latencies]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name $pin] $latencies
  if {$port eq "CLK"} {
    dict set data_pins [get_full_name $pin] [get_pins -of_objects $instance -filter "lib_pin_name == $data_pin"]
  }
}
if {[llength $other_cells]} {
  puts "ERROR [llength $other_cells] clock pins of unexpected cells, [lrange $other_cells 0 9]"
}
if {[llength $spare_flops]} {
  puts "NOTE [llength $spare_flops] spare flops with their clock tied low, not counted"
}
if {[llength $unparsed]} {
  puts "ERROR [llength $unparsed] clock arrivals not parsed, [lrange $unparsed 0 4]"
}
if {[llength $unclocked]} {
  puts "NOTE [llength $unclocked] register clock pins reached by no clock, [lrange $unclocked 0 4]"
}
set sram_clocks [lmap sram $srams {string cat [get_full_name $sram] /A_CLK}]

# SYNCHRONOUS CLOCKS
# Two clocks count as synchronous when the timer checks a register path
# between them against their edges, with no maximum delay in its place.
set synchronous {}
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set pair [list [get_name $launch] [get_name $capture]]
    if {$launch eq $capture} {
      dict set synchronous $pair 1
      continue
    }
    set ends [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 10 \
      -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_check] && ![$end is_path_delay]} {
        dict set synchronous $pair 1
      }
    }
  }
}
set related {}
dict for {pair flag} $synchronous {
  if {[lindex $pair 0] ne [lindex $pair 1]} {
    lappend related [join $pair >]
  }
}
if {[llength $related]} {
  puts "NOTE synchronous clock pairs $related"
}

# SKEW BETWEEN COMMUNICATING REGISTERS
# A pair's skew is the capture register's latency less the launch register's,
# and a pair counts under the capture register's clock. Pairs on opposite
# edges are left out, because they have half a period of margin and their
# latencies differ by the clock pads' rise and fall delays (about 0.3 and
# 1.4 ns at the slow corner), which no tree can balance. The clock figures
# leave out the falling-edge registers for the same reason.
set skew {}
dict for {capture_pin data} $data_pins {
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set launch_pin [get_full_name $start]
    if {![dict exists $latency $launch_pin] || $launch_pin in $sram_clocks} {
      continue
    }
    dict for {capture_clock capture_latency} [dict get $latency $capture_pin] {
      dict for {launch_clock launch_latency} [dict get $latency $launch_pin] {
        set launch_name [string trimright $launch_clock ']
        set capture_name [string trimright $capture_clock ']
        set launch_falling [expr {$launch_name ne $launch_clock}]
        set capture_falling [expr {$capture_name ne $capture_clock}]
        if {$launch_falling != $capture_falling} {
          continue
        }
        if {[dict exists $synchronous [list $launch_name $capture_name]]} {
          dict lappend skew $capture_name [list [expr {$capture_latency - $launch_latency}] \
            $launch_pin $capture_pin]
        }
      }
    }
  }
}

# CLOCK FIGURES
proc ns {value} {
  set text [format %.3f $value]
  if {$text eq "-0.000"} {
    return 0.000
  }
  return $text
}

foreach clock [lsort [dict keys $source_latency]] {
  set sinks {}
  dict for {pin latencies} $latency {
    if {$pin ni $sram_clocks && [dict exists $latencies $clock]} {
      lappend sinks [list [dict get $latencies $clock] $pin]
    }
  }
  set falling {}
  dict for {pin latencies} $latency {
    if {[dict exists $latencies $clock']} {
      lappend falling [dict get $latencies $clock']
    }
  }
  if {[llength $falling]} {
    set falling [lsort -real $falling]
    puts "NOTE $clock clocks [llength $falling] registers on its falling edge, [ns [lindex $falling 0]]\
      to [ns [lindex $falling end]] ns after it, not counted in the figures"
  }
  if {![llength $sinks]} {
    puts "NOTE $clock has no register sinks on its rising edge"
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  set source [dict get $source_latency $clock]
  set earliest [expr {[lindex $sinks 0 0] - $source}]
  set latest [expr {[lindex $sinks end 0] - $source}]
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0] - $source}]
  }
  set mean [expr {$total / [llength $sinks]}]

  set pairs {}
  if {[dict exists $skew $clock]} {
    set pairs [lsort -real -index 0 [dict get $skew $clock]]
  }
  if {[llength $pairs]} {
    lassign [lindex $pairs 0] skew_low
    lassign [lindex $pairs end] skew_high
    set worst [expr {abs($skew_low) > abs($skew_high) ? [lindex $pairs 0] : [lindex $pairs end]}]
    lassign $worst worst_skew worst_launch worst_capture
    puts "CLOCK $mode $corner $clock [llength $sinks] [ns $source] [ns $earliest] [ns $mean]\
      [ns $latest] [llength $pairs] [ns $skew_low] [ns $skew_high] $worst_launch $worst_capture"
  } else {
    puts "CLOCK $mode $corner $clock [llength $sinks] [ns $source] [ns $earliest] [ns $mean]\
      [ns $latest] 0 none none - -"
  }
  set by_size [lsort -real -decreasing -index 0 [lmap entry $pairs {
    list [expr {abs([lindex $entry 0])}] {*}$entry
  }]]
  foreach entry [lrange $by_size 0 9] {
    puts "PAIR $clock [ns [lindex $entry 1]] [lindex $entry 2] [lindex $entry 3]"
  }

  # Units, by the first two levels of the instance name
  set units {}
  foreach sink $sinks {
    set unit [join [lrange [split [lindex $sink 1] ./] 0 1] .]
    dict lappend units $unit [expr {[lindex $sink 0] - $source}]
  }
  dict for {unit latencies} $units {
    set latencies [lsort -real $latencies]
    set total 0.0
    foreach value $latencies {
      set total [expr {$total + $value}]
    }
    puts "UNIT $clock $unit [llength $latencies] [ns [lindex $latencies 0]]\
      [ns [expr {$total / [llength $latencies]}]] [ns [lindex $latencies end]]"
  }
}

# SRAM LEAD
# The lead is how much earlier the SRAM clocks than the registers that capture
# its read data, and than those that launch its request (address, data, mask
# and enables). The BIST inputs are tied off.
foreach sram $srams {
  set name [get_full_name $sram]
  set sram_latencies [dict get $latency $name/A_CLK]
  set read {}
  foreach end [get_fanout -from [get_pins -of_objects $sram -filter "lib_pin_name =~ A_DOUT*"] \
      -endpoints_only -flat] {
    if {[$end is_top_level_port]} {
      continue
    }
    set capture_pin [get_full_name [get_cells -of_objects $end]]/CLK
    if {[dict exists $latency $capture_pin]} {
      dict for {clock value} [dict get $latency $capture_pin] {
        if {[dict exists $sram_latencies $clock]} {
          lappend read [expr {$value - [dict get $sram_latencies $clock]}]
        }
      }
    }
  }
  set requests {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port ne "A_CLK" && ![string match A_BIST* $port]} {
      lappend requests $pin
    }
  }
  set request {}
  foreach start [get_fanin -to $requests -startpoints_only -flat] {
    set launch_pin [get_full_name $start]
    if {[dict exists $latency $launch_pin] && $launch_pin ni $sram_clocks} {
      dict for {clock value} [dict get $latency $launch_pin] {
        if {[dict exists $sram_latencies $clock]} {
          lappend request [expr {$value - [dict get $sram_latencies $clock]}]
        }
      }
    }
  }
  if {![llength $read] || ![llength $request]} {
    puts "ERROR $name has [llength $read] read and [llength $request] request registers"
    continue
  }
  set read [lsort -real $read]
  set request [lsort -real $request]
  puts "SRAM $mode $corner $name [ns [lindex [dict values $sram_latencies] 0]] [llength $read]\
    [ns [lindex $read 0]] [ns [lindex $read end]] [llength $request] [ns [lindex $request 0]]\
    [ns [lindex $request end]]"
}

puts "RESULT $mode $corner [dict size $latency] [llength $srams] [llength $unannotated]"
