# SRAM clock pins against their neighbouring registers and the latest sink of their clock
# A macro clock pin that leads its registers is the earliest sink of its tree, so its lead counts against the
# latest register of the whole domain, whose skew budget is 0.6 ns at every corner. scan_clk runs through the
# same tree in shift mode and has the same budget. The hook keeps SRAM_CLOCK_MARGIN_NS of it (0.1 ns) for the
# change from the placement estimate after the tree, where it judges, to the routed and extracted tree.

set ::sram_skew_limit 0.6
set ::sram_gap_limit [expr { $::sram_skew_limit - $::env(SRAM_CLOCK_MARGIN_NS) }]

# {clock pin, offset in ns, neighbouring registers} for each SRAM clock pin
proc sram_clock_offsets { } {
  set offsets {}
  foreach macro [get_cells -quiet -hierarchical {*.u_macro *.u_macro_upper}] {
    set neighbours [dict create]
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro] {
      if { [get_property $pin is_register_clock] } {
        lappend clock_pins $pin
      } elseif { [get_property $pin direction] eq "input" } {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          if { [get_property $start is_register_clock] } {
            dict set neighbours [get_full_name $start] $start
          }
        }
      } else {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
            dict set neighbours [get_full_name $clock_pin] $clock_pin
          }
        }
      }
    }

    set arrivals {}
    foreach pin [dict values $neighbours] {
      set arrival [get_property $pin arrival_max_rise]
      if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
        lappend arrivals $arrival
      }
    }
    if { [llength $arrivals] == 0 } {
      utl::warn FLW 940 "[get_full_name $macro] has no clocked neighbours."
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    foreach pin $clock_pins {
      lappend offsets [list $pin [expr { [get_property $pin arrival_max_rise] - $mean }] [llength $arrivals]]
    }
  }
  return $offsets
}

# Late arrival of a clock's rising edge at a pin in one scene, in ns, or "" where the clock does not reach it
proc late_arrival { pin clock scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if { [regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late] } {
    return $late
  }
  return ""
}

# Latest late arrival at any sink of a clock in one scene, in ns
proc latest_sink { clock scene } {
  with_output_to_variable text { report_clock_latency -clocks $clock -scenes $scene -digits 4 }
  set latest ""
  foreach line [split $text "\n"] {
    if { [regexp {^( +)([-0-9.]+) network latency} $line -> indent value] && [string length $indent] > 6 } {
      set latest [expr { $latest eq "" ? $value : max($latest, $value) }]
    }
  }
  if { $latest eq "" } {
    utl::error FLW 943 "No latest sink of $clock in scene $scene."
  }
  return $latest
}

# {clock pin, lead on its neighbours, bound on that lead, neighbours, scene and clock of the bound, gap to the latest sink}
# The bound is the lead at which the latest sink would stand exactly the gap limit after the pin.
proc sram_clock_bounds { } {
  set clocks [get_clocks -quiet {core_clk scan_clk}]
  set latest [dict create]
  foreach scene $::env(CORNERS) {
    foreach clock $clocks {
      dict set latest $scene [get_name $clock] [latest_sink [get_name $clock] $scene]
    }
  }
  set bounds {}
  foreach entry [sram_clock_offsets] {
    lassign $entry pin offset count
    set lead [expr { -$offset }]
    set bound ""
    foreach scene $::env(CORNERS) {
      foreach clock $clocks {
        set name [get_name $clock]
        set arrival [late_arrival $pin $name $scene]
        if { $arrival eq "" } {
          continue
        }
        set gap [expr { [dict get $latest $scene $name] - $arrival }]
        set allowed [expr { $lead + $::sram_gap_limit - $gap }]
        if { $bound eq "" || $allowed < $bound } {
          set bound $allowed
          set where [list $scene $name $gap]
        }
      }
    }
    if { $bound eq "" } {
      utl::error FLW 944 "[get_full_name $pin] is reached by neither core_clk nor scan_clk."
    }
    lappend bounds [list $pin $lead $bound $count {*}$where]
  }
  return $bounds
}

proc report_sram_clocks { } {
  set over 0
  foreach entry [sram_clock_bounds] {
    lassign $entry pin lead bound count scene clock gap
    if { $lead > $bound } {
      incr over
    }
    utl::info FLW 941 [format "%-28s lead %+.3f ns on %3d neighbours, bound %+.3f ns (%s %s, latest sink %.3f ns later)" \
      [get_full_name $pin] $lead $count $bound $clock $scene $gap]
  }
  utl::info FLW 942 [format "%d SRAM clock pins lead by more than their bound (latest sink within %.2f ns)." \
    $over $::sram_gap_limit]
}
