# ECO stage 4: last repairs on the routed ECO layout, timed on its own extraction, and routed again where
# they touched

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/util.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc extract_for_timing { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

extract_for_timing eco_4_before
puts "Routed ECO, before the last repairs:"
report_tns
report_wns
report_worst_slack -min
puts $report "before: worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"

set before [dict create]
set places [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repairs on the paths that miss, with every other cell held in place
remove_fillers
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
if { [sta::worst_slack -max] < 0 } {
  repair_timing_helper -setup
}
if { [sta::worst_slack -min] < 0 } {
  repair_timing_helper -hold
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
       && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName] } {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_fix.rpt
puts $report "last repairs touched $touched nets"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -verbose 1]
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
puts $report "antenna violations after routing: [check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antennas.log]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc

extract_for_timing eco_4_fix
puts "Routed ECO, after the last repairs:"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report "after: worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
close $report
