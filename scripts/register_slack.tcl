# Worst setup slack of each register group of the units that a metal-only ECO is likely to touch
# One session at the slow corner in functional mode, with the hand-off SPEF.

source [file join [file dirname [info script]] layout_session.tcl]

set units {u_clkctl u_clk_monitor u_out_stream u_ahb_regs u_adc_capture u_adc_fifo u_chan u_corr_0 u_corr_1
  u_corr_2 u_corr_3 u_fuse}
set parasitics [load_layout func slow]

set worst [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set unit [lindex [split $name .] 0]
  if { $unit ni $units } continue
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } continue
  # Register name without bit indices, synthesis suffix and pin
  set group [regsub -all {\[[0-9]+\]} [regsub {\$.*$} $name {}] {}]
  if { ![dict exists $worst $group] || $slack < [dict get $worst $group] } {
    dict set worst $group $slack
  }
}

set channel [open $::env(REPORT) w]
puts $channel "# Worst setup slack of each register group, func mode, slow corner, parasitics $parasitics"
foreach entry [lsort -real -index 1 [lmap { group slack } $worst { list $group $slack }]] {
  puts $channel [format "%8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $channel
