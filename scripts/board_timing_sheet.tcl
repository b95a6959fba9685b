set results $::env(BOARD_RESULTS)
set document $::env(BOARD_DOC)
set commit $::env(BOARD_COMMIT)
set modes {func shift}
set corners {slow typ fast}
set problems {}
set misses {}

# PAD LIST
set signals {}
set channel [open doc/pad_list.rst]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+)\s+\w+\s+\S+\s+(\S+)\s+(in|out)\s} $line -> number signal direction]} {
    dict set signals $signal $number
  }
}
close $channel
if {![dict size $signals]} {
  lappend problems "no signal pins read from doc/pad_list.rst"
}

# SESSIONS
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set file $results/${mode}_$corner.tsv
    if {![file exists $file]} {
      lappend problems "$mode $corner: no results, see $results/${mode}_$corner.log"
      continue
    }
    set channel [open $file]
    set lines [lrange [split [string trimright [read $channel] "\n"] "\n"] 1 end]
    close $channel
    if {[lindex $lines end] ne [join [list end $mode $corner] \t]} {
      lappend problems "$mode $corner: results end early, see $results/${mode}_$corner.log"
    }

    set ports {}
    foreach line $lines {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        port {
          dict set ports [lindex $fields 2] 1
        }
        row {
          lassign $fields - - pin direction check reference requirement constraint slack endpoint
          set key [list $mode $pin $check]
          dict set rows $key fields [list $direction $reference $requirement $constraint]
          dict set rows $key $corner $slack
        }
        problem {
          lappend problems "$mode $corner: [lindex $fields 2]"
        }
        end {}
        default {
          lappend problems "$mode $corner: unread line '$line'"
        }
      }
    }

    foreach signal [dict keys $signals] {
      if {![dict exists $ports $signal]} {
        lappend problems "$mode $corner: $signal of the pad list is not a pin of the netlist"
      }
    }
    foreach port [dict keys $ports] {
      if {![dict exists $signals $port]} {
        lappend problems "$mode $corner: $port is not in the pad list"
      }
    }
  }
}

# JUDGE
set covered {}
dict for {key row} $rows {
  lassign $key mode pin check
  dict set covered $mode $pin 1
  foreach corner $corners {
    if {![dict exists $row $corner]} {
      lappend problems "$mode $pin $check: no result at the $corner corner"
    } elseif {[dict get $row $corner] ne "-" && [dict get $row $corner] < 0} {
      lappend misses [list $mode $pin $check $corner [dict get $row $corner]]
    }
  }
}
foreach mode $modes {
  foreach signal [dict keys $signals] {
    if {![dict exists $covered $mode $signal]} {
      lappend problems "$mode: $signal is missing from the results"
    }
  }
}

# ORDER
# Pins go in bonding order, and each pin's checks in the order below.
set check_order {setup hold bound {minimum bound} {no hold check} {internal setup} {internal hold}
  reference {held at 0} {held at 1} {not timed}}
proc row_order {left right} {
  lassign $left mode_left pin_left check_left
  lassign $right mode_right pin_right check_right
  foreach {a b} [list [lsearch $::modes $mode_left] [lsearch $::modes $mode_right] \
                   [dict get $::signals $pin_left] [dict get $::signals $pin_right] \
                   [lsearch $::check_order $check_left] [lsearch $::check_order $check_right]] {
    if {$a != $b} {
      return [expr {$a < $b ? -1 : 1}]
    }
  }
  return 0
}
set keys [lsort -command row_order [lmap key [dict keys $rows] {
  if {![dict exists $signals [lindex $key 1]]} continue
  set key
}]]

proc margin {key corner} {
  if {![dict exists $::rows $key $corner]} {
    return ?
  }
  return [dict get $::rows $key $corner]
}

proc quoted {text} {
  return "\"[string map {\" \"\"} $text]\""
}

# CSV
set channel [open $results/board_timing.csv w]
puts $channel "mode,pin,signal,direction,check,reference,requirement,constraint,slow,typical,fast"
foreach key $keys {
  lassign $key mode pin check
  lassign [dict get $rows $key fields] direction reference requirement constraint
  set margins {}
  foreach corner $corners {
    set value [margin $key $corner]
    if {$value eq "-"} {
      set value ""
    }
    lappend margins $value
  }
  puts $channel [join [concat [list $mode [dict get $signals $pin] [quoted $pin] $direction [quoted $check] \
    [quoted $reference] [quoted $requirement] [quoted $constraint]] $margins] ,]
}
close $channel

# SUMMARY
foreach mode $modes {
  puts [format "%-5s %-4s %-12s %-16s %8s %8s %8s" mode pin signal check slow typ fast]
  foreach key $keys {
    lassign $key row_mode pin check
    if {$row_mode ne $mode} {
      continue
    }
    set margins [lmap corner $corners {margin $key $corner}]
    puts [format "%-5s %-4s %-12s %-16s %8s %8s %8s" $mode [dict get $signals $pin] $pin $check {*}$margins]
  }
}

# DOCUMENT
# A run on a scaled clock or on other inputs names no document, so that only
# the sheet's own run rewrites it.
set verdict [expr {[llength $problems] || [llength $misses] ? "FAIL" : "PASS"}]
if {$document ne ""} {
  set marker ".. Generated by scripts/board_timing.sh"
  set channel [open $document]
  set text [read $channel]
  close $channel
  set at [string first $marker $text]
  if {$at < 0} {
    lappend problems "$document has no line beginning '$marker'"
    set verdict FAIL
  } else {
    set lines {}
    lappend lines "$marker from here to the end of the file (make signoff)."
    lappend lines "   Change the script, not the text below."
    lappend lines ""
    lappend lines "Margins at the pins"
    lappend lines "-------------------"
    lappend lines ""
    lappend lines "The margins below were measured by scripts/board_timing.sh at commit $commit. Each is"
    lappend lines "the slack in ns of the worst path behind its check, on the extracted final layout of the"
    lappend lines "sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each"
    lappend lines "mode and corner ran in its own timer session."
    lappend lines ""
    if {$verdict eq "PASS"} {
      lappend lines "The run passed, with no negative margin."
    } else {
      set counts {}
      if {[llength $misses]} {
        lappend counts "[llength $misses] negative margins"
      }
      if {[llength $problems]} {
        lappend counts "[llength $problems] other problems"
      }
      lappend lines "The run failed on [join $counts { and }]:"
      lappend lines ""
      foreach miss $misses {
        lassign $miss mode pin check corner slack
        set mode_name [dict get {func "functional mode" shift "scan shift"} $mode]
        set corner_name [dict get {slow slow typ typical fast fast} $corner]
        lappend lines "- $pin, $check, $mode_name, $corner_name corner: $slack ns"
      }
      foreach problem $problems {
        lappend lines "- $problem"
      }
    }
    foreach mode $modes caption {"Functional mode (baitfish_rx_func.sdc)" "Scan shift (baitfish_rx_shift.sdc)"} {
      lappend lines ""
      lappend lines ".. csv-table:: $caption, margins in ns"
      lappend lines "   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast"
      lappend lines ""
      foreach key $keys {
        lassign $key row_mode pin check
        if {$row_mode ne $mode} {
          continue
        }
        lassign [dict get $rows $key fields] direction reference requirement constraint
        set line ?
        set command $constraint
        regexp {line (\d+): (.*)$} $constraint -> line command
        set margins [lmap corner $corners {margin $key $corner}]
        lappend lines "   [join [concat [list [dict get $signals $pin] [quoted $pin] [quoted $check] \
          [quoted [join $reference {, }]] [quoted $requirement] [quoted "line $line, ``$command``"]] $margins] {, }]"
      }
    }
    set channel [open $document w]
    puts -nonewline $channel [string range $text 0 $at-1]
    puts $channel [join $lines "\n"]
    close $channel
    puts "tables written to $document"
  }
}

# VERDICT
foreach miss $misses {
  puts "MISS [join $miss { }]"
}
foreach problem $problems {
  puts "PROBLEM $problem"
}
puts "margins in $results/board_timing.csv, paths in $results/*.rpt"
if {$verdict eq "FAIL"} {
  puts "BOARD-TIMING FAIL"
  exit 1
}
puts "BOARD-TIMING PASS"
