# SRAM clock pins against the registers that drive and take their pins
# The read paths have 0.15 to 0.3 ns of slack, so each SRAM clock pin is held within 0.2 ns of the mean
# arrival at those registers.

set ::sram_offset_limit 0.2

# {clock pin, offset in ns, neighbouring registers} for each SRAM clock pin
proc sram_clock_offsets { } {
  set offsets {}
  foreach macro [get_cells -hierarchical *.u_macro] {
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

# Lead that a clock pin may keep on its registers: its macro type's entry in SRAM_CLOCK_LEAD_NS, else half the limit
proc sram_allowed_lead { pin } {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [info exists ::env(SRAM_CLOCK_LEAD_NS)] } {
    foreach entry $::env(SRAM_CLOCK_LEAD_NS) {
      lassign [split $entry :] name lead
      if { $name eq $master } {
        return $lead
      }
    }
  }
  return [expr { $::sram_offset_limit / 2 }]
}

proc report_sram_clocks { } {
  set worst 0.0
  foreach entry [sram_clock_offsets] {
    lassign $entry pin offset count
    set worst [expr { max($worst, abs($offset)) }]
    utl::info FLW 941 [format "%-28s %+.3f ns from %d neighbouring registers" [get_full_name $pin] $offset $count]
  }
  utl::info FLW 942 [format "Largest SRAM clock offset %.3f ns (%.1f allowed)." $worst $::sram_offset_limit]
}
