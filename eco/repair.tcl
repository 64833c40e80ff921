# ECO stage 2: repair of what the change broke, and the changed nets globally routed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/util.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# Pins, cells and places of every signal and clock net, to find the nets that the repairs touch
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

# Routed nets of 1.0 keep their wires; the new nets have none yet.
set before [dict create]
set unrouted {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  } else {
    dict set before [$net getName] [net_pins $net]
  }
}
puts $report "nets without wires after insertion: [llength $unrouted]"

# Placement and sizes before repair
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Timing on the 1.0 extraction, and on global routes where the ECO made new nets
# Estimates from global routes alone put the unchanged wires well off their extracted values, and repair
# then resized hundreds of 1.0 cells that sign-off had passed. Nets whose pins changed keep their 1.0
# parasitics dropped, so they are estimated from their global routes too.
proc eco_parasitics { } {
  estimate_parasitics -global_routing
  foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_pre.rpt
eco_parasitics
puts "Inserted, before repair:"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report "before repair: worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"

# Repairs, with the 1.0 cells held except where a repair resizes one
global_route -start_incremental
repair_design_helper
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Cells added, resized and moved by the repair
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places $name] } {
    incr added
    continue
  }
  lassign [dict get $places $name] master x y
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] nx ny
  if { $nx != $x || $ny != $y } {
    incr moved
    puts $report "moved $name"
  }
}
puts $report "repair added $added cells, resized $resized, moved $moved; $touched nets need routing"

eco_parasitics
puts "Repaired, at global route:"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report "at global route: worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
close $report

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
