# Last repairs on the routed database, routed again where they touched

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/util.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# Extracted wires reach the timer only through a SPEF file.
proc extract_for_timing { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Slack on extracted wires
extract_for_timing 5_4_eco_before
puts "Routed, before the ECO:"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins, cells and places of every signal net, to find the nets that the repairs touch
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repairs
# The fill cells go first, so that repair and legalization find free sites.
remove_fillers
global_route -start_incremental
repair_design_helper
# On paths that already meet, repair would resize thousands of cells, so each pass runs only on a miss.
if { [sta::worst_slack -max] < 0 } {
  repair_timing_helper -setup
}
if { [sta::worst_slack -min] < 0 } {
  repair_timing_helper -hold
}
buffer_bare_inputs
detailed_placement
check_placement -verbose

# Wires of new nets and of nets whose pins changed or moved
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
puts "ECO touched $touched nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route, with one antenna round if the new wires need it
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database goes out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

extract_for_timing 5_4_eco
puts "Routed, after the ECO:"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM clock pins on extracted wires
source $::env(FLOW_DIR)/sram_clocks.tcl
report_sram_clocks
