set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc report_to {file script} {
  sta::redirect_file_begin $file
  uplevel 1 $script
  sta::redirect_file_end
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

file mkdir $::env(CI_REPORTS)
foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
read_db $::env(CI_DESIGN)

# CONSTRAINTS
# Every object that the constraints name must exist: read them with each
# not-found warning turned into a counted message.
set sdc_log [file join $::env(CI_REPORTS) sdc.log]
set unmatched [report_to $sdc_log {
  uplevel #0 [list source $::env(CI_SDC)]
}]
set misses [regexp -all -line {not found|matches nothing|no .* matched} $unmatched]
result [expr {$misses == 0}] sdc_objects "$misses names in the constraints match nothing (sdc.log)"

# ENDPOINTS
# A port that carries a generated clock (the forwarded out_clk) is that clock's
# source, not an endpoint of data.
set setup_file [file join $::env(CI_REPORTS) check_setup.rpt]
set setup [report_to $setup_file {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc spare_clock_tied {pin_name} {
  if {![regexp {^(spare_x\d+_y\d+\S*)/CLK$} $pin_name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set findings {}
set section ""
foreach line [split $setup "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ([string match "*unconstrained endpoint*" $section] && $name in $clock_ports)} {
    continue
  }
  # A spare flop's clock is tied low on purpose (specification, Spare cells).
  if {[string match "*unclocked register*" $section] && [spare_clock_tied $name]} {
    continue
  }
  lappend findings "$section $name"
}
result [expr {![llength $findings]}] constrained \
  "[llength $findings] findings of check_setup (check_setup.rpt) [lrange $findings 0 2]"

# SUPPLIES
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set handle [open [file join $::env(CI_REPORTS) supplies.rpt] w]
puts $handle [join $unconnected "\n"]
close $handle
result [expr {![llength $unconnected]}] supply_pins "[llength $unconnected] supply pins without a net [lrange $unconnected 0 3]"

# The grid of each core supply is one connected piece from its terminals.
foreach net {VDD VSS} {
  set grid_file [file join $::env(CI_REPORTS) grid_$net.rpt]
  set status [catch {check_power_grid -net $net -floorplanning -error_file $grid_file} message]
  result [expr {$status == 0 && $message == 1}] grid_$net [expr {$status ? $message : "connected ($grid_file)"}]
}

# Each supply pin shape of a macro meets a via of its net, or overlaps a shape
# of the same pin that does (a block's strap and the stubs at its ends).
set vias {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict lappend vias [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
    }
  }
}

proc touches {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

set loose {}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set origin [$inst getBBox]
  set flipped [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set joined {}
    set open {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} {
          continue
        }
        incr macro_pins
        set layer [[$shape getTechLayer] getName]
        set x1 [expr {[$origin xMin] + [$shape xMin]}]
        set x2 [expr {[$origin xMin] + [$shape xMax]}]
        if {$flipped} {
          set y1 [expr {[$origin yMax] - [$shape yMax]}]
          set y2 [expr {[$origin yMax] - [$shape yMin]}]
        } else {
          set y1 [expr {[$origin yMin] + [$shape yMin]}]
          set y2 [expr {[$origin yMin] + [$shape yMax]}]
        }
        set found 0
        if {$net ne "" && [dict exists $vias $net]} {
          foreach via [dict get $vias $net] {
            lassign $via vx1 vy1 vx2 vy2 bottom top
            if {($bottom eq $layer || $top eq $layer) && $vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} {
              set found 1
              break
            }
          }
        }
        if {$found} {
          lappend joined [list $x1 $y1 $x2 $y2 $layer]
        } else {
          lappend open [list $x1 $y1 $x2 $y2 $layer]
        }
      }
    }
    foreach shape $open {
      set reached 0
      foreach other $joined {
        if {[lindex $other 4] eq [lindex $shape 4] && [touches $shape $other]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] [lindex $shape 4]"
      }
    }
  }
}
set handle [open [file join $::env(CI_REPORTS) macro_supplies.rpt] w]
puts $handle [join $loose "\n"]
close $handle
result [expr {![llength $loose]}] macro_supplies \
  "[llength $loose] of $macro_pins macro supply pin shapes meet no via [lrange $loose 0 2]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
