# Clock tree insertion delay, skew and clock-path slew, per mode and corner

source [file join [file dirname [info script]] layout_session.tcl]

set skew_limit 0.6
# A macro clock pin may lead, but the latest sink of its clock stays within the skew limit less the margin that
# the flow keeps for it.
set margin [expr {[info exists ::env(SRAM_CLOCK_MARGIN_NS)] ? $::env(SRAM_CLOCK_MARGIN_NS) : 0.1}]
set gap_limit [expr {$skew_limit - $margin}]
array set insertion_limit {core_clk 3.0 adc_clk 2.7 hclk 2.7 scan_clk 2.7}

# Every mode and corner, each in its own session
if {![info exists ::env(REPORT_MODE)]} {
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/clock_tree.rpt"}]
  lassign [run_sessions [info script] {func shift} {slow typ fast} $report.d] sections missing

  set over [regexp -all -line {^over } [join $sections ""]]
  set verdict [expr {$over == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
  set channel [open $report w]
  puts $channel "Clock trees of $::env(LAYOUT)"
  puts $channel "Skew over every sink of a clock, from the mean of early and late arrival, at most $skew_limit ns."
  puts $channel "Insertion delay, the latest late arrival at a sink, at most [array get insertion_limit] ns."
  puts $channel "Macro clock pins lead the mean sink by at most their bound, which keeps the latest sink within $gap_limit ns.\n"
  puts -nonewline $channel [join $sections ""]
  foreach scene $missing {
    puts $channel "missing $scene"
  }
  puts $channel "\nclock trees $verdict: $over over a limit, [llength $missing] of 6 sections missing"
  close $channel
  puts "clock trees $verdict: $over over a limit, [llength $missing] of 6 sections missing; see $report"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# One mode at one corner
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set parasitics [load_layout $mode $corner]
set out [open $::env(REPORT_SECTION) w]
puts $out "== $mode $corner, parasitics $parasitics"

# Clock-path slew limits, as the SDC sets them
set constraints [file rootname $::env(REPORT_SECTION)].sdc
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set written [read $channel]
close $channel
array set slew_limit {}
foreach {line limit names} [regexp -all -inline -line {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\]\}]*)\}?\]} $written] {
  foreach name $names {
    set slew_limit($name) $limit
  }
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Every pin from the clock's source to its sinks, through buffers, muxes and clock gates
proc tree_pins {clock registers} {
  set pins {}
  set front {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net in {"" NULL}} {
      set net [get_nets [get_full_name $source]]
    }
    lappend front $net
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $pins $name]} continue
      dict set pins $name $load
      set cell [get_cells -of_objects $load]
      if {[dict exists $registers [get_full_name $cell]]} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        dict set pins [get_full_name $output] $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend front $next
        }
      }
    }
  }
  return [dict values $pins]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists insertion_limit($name)]} {
    puts $out "over  $name has no insertion limit in this script"
    continue
  }

  # Sinks: register and memory clock pins
  set sinks [all_registers -clock $name -clock_pins]
  set unclocked {}
  set latest -1e9
  set lowest 1e9
  set highest -1e9
  foreach sink $sinks {
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      lappend unclocked [get_full_name $sink]
      continue
    }
    set middle [expr {($late + $early) / 2}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $sink]
    }
    if {$middle < $lowest} {
      set lowest $middle
      set lowest_pin [get_full_name $sink]
    }
    if {$middle > $highest} {
      set highest $middle
      set highest_pin [get_full_name $sink]
    }
  }
  if {![llength $sinks] || [llength $unclocked] == [llength $sinks]} {
    puts $out "over  $name reaches no sink"
    continue
  }
  if {[llength $unclocked]} {
    puts $out "over  $name does not reach [llength $unclocked] sinks, such as [lindex $unclocked 0]"
  }

  # Macro clock pins against the latest sink, in late arrivals
  set late_sum 0.0
  set late_count 0
  foreach sink $sinks {
    set late [get_property $sink arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      set late_sum [expr {$late_sum + $late}]
      incr late_count
    }
  }
  set mean [expr {$late_sum / $late_count}]
  foreach sink $sinks {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    if {![[$cell getMaster] isBlock]} continue
    set late [get_property $sink arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set lead [expr {$mean - $late}]
    set bound [expr {$lead + $gap_limit - ($latest - $late)}]
    set status [expr {$lead > $bound ? "over" : "ok  "}]
    puts $out [format "%s  %-8s macro %s lead %+.3f ns, bound %+.3f ns, latest sink %.3f ns later" \
      $status $name [get_full_name $sink] $lead $bound [expr {$latest - $late}]]
  }

  set skew [expr {$highest - $lowest}]
  set status [expr {$latest > $insertion_limit($name) ? "over" : "ok  "}]
  puts $out [format "%s  %-8s insertion %.3f ns (limit %.1f) at %s, %d sinks" $status $name $latest $insertion_limit($name) $latest_pin [llength $sinks]]
  set status [expr {$skew > $skew_limit ? "over" : "ok  "}]
  puts $out [format "%s  %-8s skew %.3f ns (limit %.1f) from %s to %s" $status $name $skew $skew_limit $lowest_pin $highest_pin]

  # Slew at every pin of the tree, where the SDC limits it
  if {![info exists slew_limit($name)]} {
    puts $out [format "note  %-8s the SDC sets no clock-path slew limit" $name]
    continue
  }
  set worst 0
  set worst_pin ""
  set count 0
  set over_count 0
  foreach pin [tree_pins $clock $registers] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr count
    if {$slew > $slew_limit($name)} {
      incr over_count
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set status [expr {$over_count || !$count ? "over" : "ok  "}]
  puts $out [format "%s  %-8s slew %.3f ns (limit %.3f) at %s, %d of %d tree pins over" $status $name $worst $slew_limit($name) $worst_pin $over_count $count]
}

puts $out "end $mode $corner"
close $out
