# ECO stage 3: detailed route of the changed nets, antenna repair, fill and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set report [open $::env(ECO_REPORT) w]

# The router resumes from the global routes of the previous stage and routes every net without wires.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_route.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
set antenna [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts $report "antenna violations after routing: $antenna"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database goes out before extraction, which drops the router's patches.
write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_3_route.spef
read_spef $::env(RESULTS_DIR)/eco_3_route.spef
puts "Routed ECO, extracted:"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report "routed: worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
close $report
