# Slack of the placed layout at the slow corner, before and after a setup repair in this session only
# Clocks are ideal here. The flow's SDC holds the scan flops on both inputs, the clock gates, the derates and
# the uncertainty, so these figures judge a placement against the same paths that the tree's repair will see.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc record { stage } {
  upvar report report
  puts $report [format "%-14s wns %7.3f ns  tns %9.2f ns" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
record placed

repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement
record repaired

puts $report ""
puts $report "Worst paths into core_clk registers after repair, by path group:"
close $report
report_checks -path_delay max -group_path_count 3 -to [get_clocks core_clk] -format end >> $::env(REPORT)
