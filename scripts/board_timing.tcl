set mode $::env(BOARD_MODE)
set corner $::env(BOARD_CORNER)
set sdc_file flow/constraints/baitfish_rx_$mode.sdc
set results $::env(BOARD_RESULTS)/${mode}_$corner.tsv
set report $::env(BOARD_RESULTS)/${mode}_$corner.rpt

# PINS AND THEIR CHECKS
# Each line gives the mode, the pins, the check, its reference clocks, whether
# every pin of the line must show it, the requirement, and the SDC command that
# holds it. Setup, bound and internal setup are read from max paths, hold and
# internal hold from min paths. A pin that shows nothing on one side must name
# why: no hold check, held at a constant, not timed, or the reference clock.
set checks {
  func {smp_data* smp_valid smp_sof smp_chan*} setup smp_clk all
    "6 ns setup to smp_clk rising" "set_input_delay -clock smp_clk -max"
  func {smp_data* smp_valid smp_sof smp_chan*} hold smp_clk all
    "2 ns hold after smp_clk rising" "set_input_delay -clock smp_clk -min"
  func smp_clk {internal setup} smp_clk all
    "32 MHz, the registers on smp_clk" "create_clock -name smp_clk"
  func smp_clk {internal hold} smp_clk all
    "32 MHz, the registers on smp_clk" "create_clock -name smp_clk"

  func {out_data* out_chan* out_valid out_start out_end out_error} setup out_clk all
    "valid 10 ns before out_clk rises, into 10 pF" "set_output_delay -clock out_clk -max"
  func {out_data* out_chan* out_valid out_start out_end out_error} hold out_clk all
    "valid until 10 ns after out_clk rises, into 10 pF" "set_output_delay -clock out_clk -min"
  func out_clk reference out_clk all
    "clk_core divided by four, the edge for the output bus" "create_generated_clock -name out_clk"

  func {spi_cs_n spi_mosi} setup spi_sclk all
    "changes up to 20 ns after SCLK falls, taken at SCLK rising"
    "set_input_delay -clock spi_sclk -clock_fall -max"
  func {spi_cs_n spi_mosi} hold spi_sclk all
    "changes no sooner than SCLK falls" "set_input_delay -clock spi_sclk -clock_fall -min"
  func spi_cs_n bound clk_core all
    "settled at its clk_core synchronizer a core period after the 20 ns"
    "set_max_delay 28.333 -ignore_clock_latency -from \[get_ports spi_cs_n\]"
  func spi_miso setup spi_sclk all
    "valid 35 ns after SCLK falls, into 10 pF" "set_output_delay -clock spi_sclk -max"
  func spi_miso hold spi_sclk all
    "held until SCLK rises, into 10 pF" "set_output_delay -clock spi_sclk -min"
  func spi_sclk {internal setup} spi_sclk all
    "10 MHz at most, the registers on SCLK" "create_clock -name spi_sclk"
  func spi_sclk {internal hold} spi_sclk all
    "10 MHz at most, the registers on SCLK" "create_clock -name spi_sclk"

  func clk_core {internal setup} {clk_core clk_div4} all
    "120 MHz, the registers on clk_core and clk_div4" "create_clock -name clk_core"
  func clk_core {internal hold} {clk_core clk_div4} all
    "120 MHz, the registers on clk_core and clk_div4" "create_clock -name clk_core"
  func rst_n bound any all
    "asynchronous, at every reset pin within a core period"
    "set_max_delay 8.333 -ignore_clock_latency -from \[get_ports rst_n\]"
  func rst_n {no hold check} - all
    "released through a synchronizer in each domain" "set_false_path -hold -from \[get_ports rst_n\]"
  func {irq ovf} bound clk_core all
    "asynchronous level, settled a core period after its register"
    "set_max_delay 8.333 -ignore_clock_latency -to \[get_ports {irq ovf}\]"
  func {irq ovf} {no hold check} - all
    "read by the host as an asynchronous level" "set_false_path -hold -to \[get_ports {irq ovf}\]"

  func scan_in* bound any some
    "scan data, settled at a chip flop within a core period"
    "set_max_delay 8.333 -ignore_clock_latency -to \[get_pins */SCD\]"
  func scan_in* setup clk_core some
    "3.3 ns after clk_core rises, at a partition flop" "set_input_delay -clock clk_core -max 3.3"
  func scan_in* hold clk_core some
    "0.4 ns after clk_core rises, at a partition flop" "set_input_delay -clock clk_core -min 0.4"
  func scan_in* {no hold check} - some
    "ignored while scan_en is low" "set_false_path -hold -to \[get_pins */SCD\]"
  func test_mode {held at 0} - all
    "held low in functional mode" "set_case_analysis 0 \[get_ports test_mode\]"
  func scan_en {held at 0} - all
    "held low in functional mode" "set_case_analysis 0 \[get_ports scan_en\]"
  func scan_out* {held at 0} - all
    "gated low by test_mode" "set_case_analysis 0 \[get_ports test_mode\]"

  shift clk_core {internal setup} clk_core all
    "25 MHz, every register" "create_clock -name clk_core -period 40.0"
  shift clk_core {internal hold} clk_core all
    "25 MHz, every register" "create_clock -name clk_core -period 40.0"
  shift {smp_data* smp_valid smp_sof smp_chan* spi_cs_n spi_mosi rst_n scan_in*} setup clk_core all
    "driven by 16 ns after clk_core rises" "set_input_delay -clock clk_core -max 16.0"
  shift {smp_data* smp_valid smp_sof smp_chan* spi_cs_n spi_mosi rst_n scan_in*} hold clk_core all
    "driven no sooner than 2 ns after clk_core rises" "set_input_delay -clock clk_core -min 2.0"
  shift {smp_clk spi_sclk} {not timed} - all
    "test_mode passes clk_core at its clock multiplexer" "set_case_analysis 1 \[get_ports test_mode\]"
  shift test_mode {held at 1} - all
    "held high in scan shift" "set_case_analysis 1 \[get_ports test_mode\]"
  shift scan_en {held at 1} - all
    "held high in scan shift" "set_case_analysis 1 \[get_ports scan_en\]"
  shift scan_out* setup clk_core all
    "changes by 24 ns after clk_core rises" "set_output_delay -clock clk_core -max 16.0"
  shift scan_out* hold clk_core all
    "changes no sooner than 2 ns after clk_core rises" "set_output_delay -clock clk_core -min -2.0"
  shift {out_* spi_miso irq ovf} setup clk_core all
    "settled within the 40 ns period, masked by the tester"
    "set_output_delay -clock clk_core -max 0.0 \$functional_outputs"
  shift {out_* spi_miso irq ovf} hold clk_core all
    "settled within the 40 ns period, masked by the tester"
    "set_output_delay -clock clk_core -min 0.0 \$functional_outputs"
}

set sides {
  setup max bound max {internal setup} max
  hold min {minimum bound} min {internal hold} min
}
set measured_checks [dict keys $sides]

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
# The partition is timed flat from its own netlist and parasitics, as in flat
# timing, so no path through it rests on its Liberty view.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design baitfish_rx

set problems {}
set partition [get_cells -hierarchical -filter "ref_name == viterbi_acs"]
if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
  puts "PROBLEM viterbi_acs is not one instance of the partition's netlist"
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

# The timer's own capture of messages hides errors, so this one passes them on.
proc messages {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

set sdc_messages [messages {
  read_sdc $sdc_file
}]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    lappend problems "SDC: $line"
  }
}
set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
set spef_messages [messages {
  read_spef $::env(TOP_SPEF)/$cell_view.spef
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)/$cell_view.spef
}]
foreach line [split $spef_messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    lappend problems "SPEF: $line"
  }
}

set annotation [messages {
  report_parasitic_annotation -report_unannotated
}]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# SDC LINES
set channel [open $sdc_file]
set sdc_lines [split [read $channel] "\n"]
close $channel

proc sdc_line {command} {
  set found [lsearch -all -exact [lmap line $::sdc_lines {string first $command [string trimleft $line]}] 0]
  if {[llength $found] != 1} {
    lappend ::problems "[llength $found] lines of [file tail $::sdc_file] begin with '$command'"
    return "?"
  }
  set at [lindex $found 0]
  return "[file tail $::sdc_file] line [expr {$at + 1}]: [string trim [lindex $::sdc_lines $at] { \\}]"
}

# PATHS
# A wire from a bond pad to its pad cell has no extracted parasitics, so ports
# and pad terminals are left out of the annotation check.
proc check_annotation {pins} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $::unannotated $name] || [$pin is_top_level_port]
        || ([get_property $pin lib_pin_name] eq "pad"
            && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]])} {
      continue
    }
    lappend ::problems "no parasitics on $name, a driver on a measured path"
  }
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return -
  }
  return [get_name $clock]
}

# Keeps the worst path of each check, and every reference clock seen. The
# timer frees its path ends at its next search, so only pins are kept.
proc note {found check end} {
  set slack [get_property $end slack]
  set clock [clock_name [get_property $end endpoint_clock]]
  if {![dict exists $found $check] || $slack < [dict get $found $check slack]} {
    dict set found $check slack $slack
    dict set found $check endpoint [get_property $end endpoint]
    dict set found $check pins [lmap point [get_property $end points] {get_property $point pin}]
  }
  dict set found $check clocks $clock 1
  return $found
}

# Clock ports launch no data of their own here. A clock that is carried as data
# to an output is timed at that output.
proc port_checks {port} {
  set found {}
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    if {[llength [get_property $pin clocks]]} {
      return {}
    }
    set direction -from
  } else {
    set direction -to
  }
  # Every endpoint is read, so that every clock and check behind the pin is seen.
  foreach side {max min} {
    foreach end [find_timing_paths $direction $port -path_delay $side -sort_by_slack \
                   -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        set check [expr {$side eq "max" ? "bound" : "minimum bound"}]
      } else {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      }
      set found [note $found $check $end]
    }
  }
  return $found
}

# Outputs are the only port endpoints, so 64 paths in each group always reach
# the group's worst register.
proc internal_checks {clocks} {
  set found {}
  foreach {side check} {max {internal setup} min {internal hold}} {
    foreach end [find_timing_paths -from [all_registers] -to [get_clocks $clocks] -path_delay $side \
                   -sort_by_slack -group_path_count 64 -endpoint_path_count 1] {
      if {![[get_property $end endpoint] is_top_level_port]} {
        set found [note $found $check $end]
        break
      }
    }
  }
  return $found
}

# MEASURE
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set output [open $results w]
puts $output [join {record mode pin direction check reference requirement constraint slack endpoint} \t]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  puts $output [join [list port $mode $name $direction] \t]

  set listed {}
  foreach {check_mode patterns check reference need requirement command} $checks {
    if {$check_mode ne $mode} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set listed $check [list $reference $need $requirement $command]
        break
      }
    }
  }
  if {![dict size $listed]} {
    lappend problems "$name has no line in the list of checks"
    continue
  }

  set found [port_checks $port]
  if {[dict exists $listed {internal setup}]} {
    set found [dict merge $found [internal_checks [lindex [dict get $listed {internal setup}] 0]]]
  }

  # Measured checks
  dict for {check values} $found {
    set clocks [dict keys [dict get $values clocks]]
    set endpoint [dict get $values endpoint]
    if {![dict exists $listed $check]} {
      lappend problems "$name: a $check path against [join $clocks {, }] that no line lists, at\
        [get_full_name $endpoint]"
      continue
    }
    lassign [dict get $listed $check] reference need requirement command
    if {$reference ne "any"} {
      foreach clock $clocks {
        if {$clock ni $reference && !([string match internal* $check] && $clock eq "-")} {
          lappend problems "$name: a $check path against $clock, where $reference is listed"
        }
      }
    }
    check_annotation [dict get $values pins]
    set slack [format %.3f [dict get $values slack]]
    puts $output [join [list row $mode $name $direction $check $reference $requirement [sdc_line $command] \
      $slack [get_full_name $endpoint]] \t]
    if {$check eq "internal setup" || $check eq "internal hold"} {
      report_checks -to $endpoint -path_delay [dict get $sides $check] \
        -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
    } elseif {$direction eq "input"} {
      report_checks -from $port -path_delay [dict get $sides $check] \
        -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
    } else {
      report_checks -to $port -path_delay [dict get $sides $check] \
        -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
    }
  }

  # Listed checks that were not measured
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  foreach side {max min} {
    set timed [llength [lmap check [dict keys $found] {
      if {[dict get $sides $check] ne $side} continue
      set check
    }]]
    set reasons {}
    dict for {check entry} $listed {
      lassign $entry reference need requirement command
      if {$check in $measured_checks} {
        if {[dict get $sides $check] eq $side && $need eq "all" && ![dict exists $found $check]} {
          lappend problems "$name: no $check path"
        }
        continue
      }
      if {$check eq "no hold check" && $side eq "max"} {
        continue
      }
      lappend reasons $check
      if {!$timed && $side eq "min"} {
        puts $output [join [list row $mode $name $direction $check $reference $requirement [sdc_line $command] - -] \t]
      }
    }
    if {!$timed && ![llength $reasons]} {
      lappend problems "$name: nothing timed on $side paths, and no reason listed"
    }
    if {$timed && [llength [lsearch -all -inline -not -exact $reasons "no hold check"]]} {
      lappend problems "$name: timed on $side paths, but listed as [join $reasons {, }]"
    }
  }

  # Held pins and the reference clock
  dict for {check entry} $listed {
    if {[regexp {^held at ([01])$} $check -> held] && $value ne $held} {
      lappend problems "$name: listed as $check, but its value is $value"
    }
    if {$check eq "reference" && [lindex $entry 0] ni [lmap clock [get_property [sta::get_port_pin $port] clocks] {
        get_name $clock}]} {
      lappend problems "$name: listed as the source of [lindex $entry 0], which it is not"
    }
  }
}

# Every line must match a pin, and every clock must be a reference somewhere.
set references {}
foreach {check_mode patterns check reference need requirement command} $checks {
  if {$check_mode ne $mode} {
    continue
  }
  foreach pattern $patterns {
    if {![llength [lsearch -all -glob $ports $pattern]]} {
      lappend problems "the line for $pattern, $check, matches no pin"
    }
  }
  foreach clock $reference {
    dict set references $clock 1
  }
}
foreach clock [all_clocks] {
  if {![dict exists $references [get_name $clock]]} {
    lappend problems "clock [get_name $clock] is no reference of any pin"
  }
}

foreach problem [lsort -unique $problems] {
  puts $output [join [list problem $mode $problem] \t]
}
puts $output [join [list end $mode $corner] \t]
close $output
puts "NOTE $mode $corner: [llength $ports] pins, [llength $problems] problems"
