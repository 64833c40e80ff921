# State RAM clock pins against their earliest read-data flop, on a stage database at the slow corner
# The tree hook judges the pins on wires estimated from placement; global route estimates them from its routes.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LEAD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)

set wires $::env(LEAD_WIRES)
if { [catch { estimate_parasitics -$wires } message] } {
  utl::error FLW 985 "No $wires wires to estimate from: $message"
}

set channel [open $::env(LEAD_REPORT) w]
# Each bank of the long part's state wrappers on its own
foreach bank [get_cells -quiet {u_state_lo.u_macro u_state_lo.u_macro_upper u_state_hi.u_macro u_state_hi.u_macro_upper}] {
  set wrapper [get_full_name $bank]
  set clock_pin [get_pins -of_objects $bank -filter "is_register_clock == 1"]
  set pin_arrival [get_property $clock_pin arrival_max_rise]
  set earliest ""
  foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      foreach flop_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
        set arrival [get_property $flop_clock arrival_min_rise]
        if { $earliest eq "" || $arrival < $earliest } {
          set earliest $arrival
          set earliest_pin [get_full_name $flop_clock]
        }
      }
    }
  }
  if { $earliest eq "" } {
    utl::error FLW 986 "$wrapper drives no read-data flops."
  }
  set earliest_late [get_property [get_pins $earliest_pin] arrival_max_rise]
  puts $channel [format "%-10s %-15s pin %.3f ns late; earliest read-data flop %s %.3f ns early, %.3f ns late; lead %+.3f ns as setup sees it, %+.3f ns late to late" \
    $wrapper $wires $pin_arrival $earliest_pin $earliest $earliest_late [expr { $earliest - $pin_arrival }] [expr { $earliest_late - $pin_arrival }]]
}
close $channel
