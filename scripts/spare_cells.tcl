# Reads SPARE_DB and writes the spare cell record's figures to
# SPARE_REPORTS/spare_cells.txt and the boxes of the map to SPARE_REPORTS/boxes.txt.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out_dir $::env(SPARE_REPORTS)
file mkdir $out_dir

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# COUNTS
set cells 0
set spares 0
set ties 0
set spare_area 0.0
set tie_area 0.0
set clusters [dict create]
set kinds [dict create]
set loaded_outputs 0
set floating 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
      || [string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {![regexp {^(spare_x\d+_y\d+(?:_[a-z])?)_(.*)_\d+$} $name -> cluster kind]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match tie_* $kind]} {
    incr ties
    set tie_area [expr {$tie_area + $area}]
  } else {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    dict incr kinds [$master getName]
  }
  set box [$inst getBBox]
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $clusters $cluster] x1 y1 x2 y2
    dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      incr floating
    }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
        && ![string match tie_* $kind] && [llength [[$iterm getNet] getITerms]] > 1} {
      incr loaded_outputs
    }
  }
}

# CONTROL LOGIC
# The registers of the sequencer's queues, the register file, the SPI slave and
# the crossbar's grant, with the distance from their centre to the nearest cluster
proc centre_of {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

set report [open $out_dir/spare_cells.txt w]
puts $report "database $::env(SPARE_DB)"
puts $report "standard cells (fill, decap and diodes left out) $cells"
puts $report [format "clusters %d" [dict size $clusters]]
puts $report [format "spare cells %d (%.2f%% of the standard cells), %.0f um2" $spares \
  [expr {100.0 * $spares / $cells}] $spare_area]
puts $report [format "tie cells %d, %.0f um2" $ties $tie_area]
dict for {kind count} $kinds {
  puts $report "  $kind $count"
}
puts $report "spare inputs without a net $floating"
puts $report "spare outputs with a load $loaded_outputs"
foreach {label pattern} {
  "sequencer queues" u_core.u_sequencer.*
  "register file" u_core.u_registers.*
  "SPI slave" u_core.u_spi.*
  "crossbar" u_core.u_crossbar.*
} {
  set centre [centre_of $pattern]
  if {$centre eq ""} {
    puts $report "$label: no registers found"
    continue
  }
  lassign $centre x y count
  set nearest 1e12
  set within 0
  dict for {cluster box} $clusters {
    lassign $box x1 y1 x2 y2
    set distance [expr {hypot(($x1 + $x2) / 2.0 - $x, ($y1 + $y2) / 2.0 - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= [ord::microns_to_dbu 200.0]} {
      incr within
    }
  }
  puts $report [format "%s: %d registers centred at (%.0f, %.0f) um, nearest cluster %.0f um, %d clusters within 200 um" \
    $label $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {round($nearest)}]] $within]
}
close $report

# MAP
set boxes [open $out_dir/boxes.txt w]
set core [$block getCoreArea]
puts $boxes "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $boxes "macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
set keepout [ord::microns_to_dbu 300.0]
puts $boxes "keepout [microns [expr {[$core xMax] - $keepout}]] [microns [expr {[$core yMax] - $keepout}]] [microns [$core xMax]] [microns [$core yMax]]"
dict for {cluster box} $clusters {
  lassign $box x1 y1 x2 y2
  puts $boxes "cluster [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
}
close $boxes
puts "Spare cells: [dict size $clusters] clusters, $spares spare cells, $ties tie cells"
