# Lists the cells of the clock network in CLOCK_CELLS_DB to CLOCK_CELLS_OUT,
# one "name master" line each. The network is traced from the clock pads'
# core-side nets through every cell that is not a register or a macro, so
# buffers, inverters, clock gates and clock multiplexers count, and the
# registers and macros that it reaches end it.
read_db $::env(CLOCK_CELLS_DB)
set block [ord::get_db_block]

set roots {}
foreach port {clk_core smp_clk spi_sclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "Error: no port $port"
    exit 1
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      lappend roots [[$inst findITerm p2c] getNet]
    }
  }
}
if {[llength $roots] != 3} {
  puts "Error: [llength $roots] clock pad nets found, 3 expected"
  exit 1
}

# Clock gates are latches in Liberty, so the trace passes them by name.
proc passes {master} {
  set name [$master getName]
  if {[string match sg13g2_*lgcp* $name]} {
    return 1
  }
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

set seen [dict create]
set visited [dict create]
set queue $roots
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![passes $master] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] [$master getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set out [open $::env(CLOCK_CELLS_OUT) w]
dict for {name master} $seen {
  puts $out "$name $master"
}
close $out
puts "Clock network: [dict size $seen] cells"
