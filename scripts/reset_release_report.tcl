# Recovery and removal at every asynchronous reset pin, by reset tree, per mode and corner

source [file join [file dirname [info script]] layout_session.tcl]

# Used spares of an ECO, from the list that USED_SPARES names (instance, then its function)
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)]} {
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(spare_\S+)\s*(.*)$} $line -> name function]} {
      dict set used_spares $name [string trim $function]
    }
  }
  close $channel
}
proc is_free_spare {name} {
  expr {[string match "spare_*" $name] && ![dict exists $::used_spares $name]}
}

# Every mode and corner, each in its own session
if {![info exists ::env(REPORT_MODE)]} {
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/reset_release.rpt"}]
  lassign [run_sessions [info script] {func shift} {slow fast} $report.d] sections missing

  set failed [regexp -all -line {^fail } [join $sections ""]]
  set verdict [expr {$failed == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
  set channel [open $report w]
  puts $channel "Reset release of $::env(LAYOUT)"
  puts $channel "Worst recovery and removal slack of the reset pins behind each reset tree, in ns."
  puts $channel "The first stages of the reset synchronizers assert asynchronously, so their removal is cut in func."
  if {[info exists ::env(USED_SPARES)]} {
    puts $channel "Used spare flops of $::env(USED_SPARES) are timed with their trees and listed by name; a free spare"
    puts $channel "flop must have no check, since its clock stays tied.\n"
  } else {
    puts $channel ""
  }
  puts -nonewline $channel [join $sections ""]
  foreach scene $missing {
    puts $channel "missing $scene"
  }
  puts $channel "\nreset release $verdict: $failed failing reset trees, [llength $missing] of 4 sections missing"
  close $channel
  puts "reset release $verdict: $failed failing reset trees, [llength $missing] of 4 sections missing; see $report"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# One mode at one corner
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set parasitics [load_layout $mode $corner]
set out [open $::env(REPORT_SECTION) w]
puts $out "== $mode $corner, parasitics $parasitics"

# The pin that drives a reset tree: back through buffers and inverters to a gate, a flop or a port
set roots {}
proc reset_root {pin} {
  global roots
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver in {"" NULL}} {
    set root $name
  } else {
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set root [reset_root [get_pins -of_objects $cell -filter "direction == input"]]
    } elseif {[string match *tie* [get_name $master]]} {
      set root tied
    } else {
      set root [get_full_name $driver]
    }
  }
  dict set roots $name $root
  return $root
}

proc slack_text {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}
}

# Reset pins of every register, grouped by tree
set trees {}
set tied 0
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} continue
    set root [reset_root $pin]
    if {$root eq "tied"} {
      incr tied
      continue
    }
    set clocks {}
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    dict lappend trees $root [list $pin [get_full_name $cell] [lsort -unique $clocks]]
  }
}

# Every pin, and the worst of each tree
set details [open [file rootname $::env(REPORT_SECTION)].tsv w]
puts $details "pin\ttree\trecovery\tremoval"
set pin_count 0
set spare_count 0
set used_pins [dict create]
set clocked_spares {}
foreach root [lsort [dict keys $trees]] {
  set sources {}
  if {[llength [get_ports -quiet $root]]} {
    set sources $root
  } else {
    foreach start [get_fanin -to [get_pins $root] -startpoints_only -flat] {
      set name [get_full_name $start]
      if {$name ne "test_mode"} {
        lappend sources [regsub {/[A-Z_]+$} $name ""]
      }
    }
  }

  set recovery 1e9
  set removal 1e9
  set recovery_pin ""
  set removal_pin ""
  set untimed {}
  set cut 0
  set spares 0
  set clocks {}
  foreach entry [dict get $trees $root] {
    lassign $entry pin cell pin_clocks
    # A spare flop's clock is tied low until an ECO joins it to a tap, so its reset pin has no check yet.
    if {[is_free_spare $cell]} {
      incr spares
      incr spare_count
      if {[dict size $used_spares] && [slack_text [get_property $pin slack_max]] ne "none"} {
        lappend clocked_spares $cell
      }
      continue
    }
    incr pin_count
    lappend clocks {*}$pin_clocks
    set name [get_full_name $pin]
    set max_slack [get_property $pin slack_max]
    set min_slack [get_property $pin slack_min]
    if {[dict exists $used_spares $cell]} {
      dict set used_pins $cell [list $root [slack_text $max_slack] [slack_text $min_slack]]
    }
    puts $details "$name\t$root\t[slack_text $max_slack]\t[slack_text $min_slack]"
    if {[slack_text $max_slack] eq "none"} {
      lappend untimed $name
    } elseif {$max_slack < $recovery} {
      set recovery $max_slack
      set recovery_pin $name
    }
    # The synchronizers' own reset pins assert asynchronously, and func.sdc cuts their removal.
    if {[slack_text $min_slack] eq "none"} {
      if {$mode eq "func" && [string match {*rst*sync.stage*} $cell]} {
        incr cut
      } else {
        lappend untimed $name
      }
    } elseif {$min_slack < $removal} {
      set removal $min_slack
      set removal_pin $name
    }
  }

  set status [expr {$recovery < 0 || $removal < 0 || [llength $untimed] ? "fail" : "ok  "}]
  set pins [llength [dict get $trees $root]]
  puts $out [format "%s  %s (%s), %d pins, from %s" $status $root [join [lsort -unique $clocks] " "] $pins [join [lsort -unique $sources] " "]]
  if {$recovery_pin ne ""} {
    puts $out [format "        recovery %8.3f at %s" $recovery $recovery_pin]
  }
  if {$removal_pin ne ""} {
    puts $out [format "        removal  %8.3f at %s" $removal $removal_pin]
  }
  if {$cut} {
    puts $out "        removal cut at $cut synchronizer pins"
  }
  if {$spares} {
    puts $out "        $spares spare flop pins, unclocked until an ECO"
  }
  if {[llength $untimed]} {
    puts $out "        [llength $untimed] pins without a check, such as [lindex $untimed 0]"
  }
}

close $details

# Used spare flops by name, and free ones that a clock reaches although the list leaves them out
foreach name [lsort [dict keys $used_spares]] {
  if {![string match "*_flop_*" $name]} continue
  if {![dict exists $used_pins $name]} {
    puts $out "fail  used  $name ([dict get $used_spares $name]) has no reset pin on a reset tree"
    continue
  }
  lassign [dict get $used_pins $name] root recovery removal
  set status [expr {$recovery eq "none" || $removal eq "none" || $recovery < 0 || $removal < 0 ? "fail" : "ok  "}]
  if {$recovery ne "none"} {
    set recovery [format %.3f $recovery]
  }
  if {$removal ne "none"} {
    set removal [format %.3f $removal]
  }
  puts $out [format "%s  used  %s (%s) on %s, recovery %s, removal %s" $status $name [dict get $used_spares $name] \
    $root $recovery $removal]
}
foreach cell [lsort -unique $clocked_spares] {
  puts $out "fail  $cell has a timed reset pin but is not on the used list"
}

if {!$pin_count} {
  puts $out "fail  no asynchronous reset pin found"
}
if {[info exists ::env(USED_SPARES)]} {
  puts $out "$pin_count reset pins in [dict size $trees] trees, $tied tied off, $spare_count of spare flops apart, [dict size $used_pins] of used spare flops among the timed"
} else {
  puts $out "$pin_count reset pins in [dict size $trees] trees, $tied tied off, $spare_count of spare flops apart"
}
puts $out "end $mode $corner"
close $out
