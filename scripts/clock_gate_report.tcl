# Leaf clock gates: count, flops per gate, and the worst gating setup and hold checks, in func at slow and fast

source [file join [file dirname [info script]] layout_session.tcl]

set fanout_limit 8

# Both corners, each in its own session. In shift the test enable holds every gate open, so no check is left.
if {![info exists ::env(REPORT_MODE)]} {
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/clock_gates.rpt"}]
  lassign [run_sessions [info script] {func} {slow fast} $report.d] sections missing

  set failed [regexp -all -line {^fail } [join $sections ""]]
  set verdict [expr {$failed == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
  set channel [open $report w]
  puts $channel "Leaf clock gates of $::env(LAYOUT)"
  puts $channel "Gating checks at the enable pin of every leaf gate, slack at least 0 ns; at most $fanout_limit flops a gate.\n"
  puts -nonewline $channel [join $sections ""]
  foreach scene $missing {
    puts $channel "missing $scene"
  }
  puts $channel "\nclock gates $verdict: $failed failing items, [llength $missing] of 2 sections missing"
  close $channel
  puts "clock gates $verdict: $failed failing items, [llength $missing] of 2 sections missing; see $report"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# One mode at one corner
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set parasitics [load_layout $mode $corner]
set out [open $::env(REPORT_SECTION) w]
puts $out "== $mode $corner, parasitics $parasitics"

# Leaf gates are the gate cells of the registers, apart from the two root gates
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[string match "u_core_*_gate*" [get_full_name $cell]]} {
    continue
  }
  lappend gates $cell
}

# Flops below each gate, through the buffers that the tree builder put under it
set counts {}
set widest 0
set widest_gate ""
foreach gate $gates {
  set front [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set flops 0
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
        incr flops
      } else {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend front [get_nets -of_objects $output]
        }
      }
    }
  }
  dict incr counts $flops
  if {$flops > $widest} {
    set widest $flops
    set widest_gate [get_full_name $gate]
  }
}
set total 0
foreach {flops number} $counts {
  incr total [expr {$flops * $number}]
}
puts $out "gates [llength $gates], flops below them $total, flops a gate:[join [lmap {flops number} [lsort -stride 2 -integer $counts] {format " %d x %d" $number $flops}] ,]"
if {[llength $gates] == 0} {
  puts $out "fail no leaf gate found"
} elseif {$widest > $fanout_limit} {
  puts $out "fail $widest flops below $widest_gate, more than $fanout_limit"
}

# Worst gating checks
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -to $enables -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out "fail no $check check at the gate enables"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set verdict [expr {$slack >= 0 ? "ok  " : "fail"}]
  puts $out [format "%s %-5s slack %7.3f ns from %s to %s" $verdict $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $out "end $mode $corner"
close $out
