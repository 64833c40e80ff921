# Last repairs on the routed database, routed again where they touched

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/util.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# Extracted wires reach the timer only through a SPEF file.
# Sign-off times the slow corner at maximum and the fast one at minimum RC, the kit's nominal capacitance times
# 1.12 and 0.88, as in the hand-off views. Each corner here reads a copy of the extraction with its capacitance
# unit scaled the same way. At the nominal capacitance the fast corner's hold read 0.025 ns better than sign-off.
set rc_corner_scale { slow 1.12 fast 0.88 }

proc extract_for_timing { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach { corner scale } $::rc_corner_scale {
    if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1 } {
      utl::error FLW 954 "No capacitance unit of 1 PF in $spef."
    }
    set channel [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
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

# Delay cells that no hold check needs
# Hold repair after the tree strings delay cells that the later stages leave without use. In the first 3.0
# build ten of them (6.5 ns at the slow corner) sat on adc_rst_n with 1.4 to 3.3 ns of hold slack on every
# path through them, and broke the functional bound of one core period to the reset synchronizers, which this
# flow cannot time because its ports carry the tester's delays (flow.sdc). A delay cell goes when every hold
# path through it at the fast corner keeps 0.5 ns beyond the cell's own delay, which covers the gap to
# sign-off's extraction. The cells are taken one at a time, so each decision sees the ones before it.
set trim_margin 0.5
set trimmed {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"] {
  set name [get_full_name $cell]
  set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $name/X] \
    -group_path_count 100 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    continue
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  set delay {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_full_name [get_property $point pin]]
    if { $pin eq "$name/A" } {
      set input_arrival [get_property $point arrival]
    } elseif { $pin eq "$name/X" } {
      set delay [expr { [get_property $point arrival] - $input_arrival }]
    }
  }
  if { $delay ne {} && $slack - $delay >= $trim_margin } {
    remove_buffers $name
    lappend trimmed $name
  }
}
utl::info FLW 956 "Removed [llength $trimmed] delay cells that no hold path needs."

# Repairs
# The fill cells go first, so that repair and legalization find free sites.
remove_fillers
global_route -start_incremental
repair_design_helper
# On paths that already meet, repair would resize thousands of cells, so each pass runs only on a miss.
if { [sta::worst_slack -max] < 0 } {
  repair_timing_helper -setup
}
# Hold is repaired up to its margin and 0.02 ns beyond. The routed wires take up to 0.1 ns from the margin
# that global route left at the SRAM data inputs, and a pass only on a miss left 0.006 ns at sign-off. This
# extraction reads those inputs 0.005 to 0.012 ns better than sign-off's.
set hold_margin [format %.3f [expr { $::env(HOLD_SLACK_MARGIN) + 0.02 }]]
if { [sta::worst_slack -min] < $hold_margin } {
  # The decap cells fill the free sites, so hold cells found room only far from their paths, and their wires
  # broke the slew limit at an SRAM data input. The decap cells within 10 um of the driver of each end under
  # the margin are removed, and plain fill closes their sites after routing.
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set net [get_nets -of_objects [get_property $path endpoint]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set reach [um 10]
  set boxes {}
  foreach name [dict keys $drivers] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(DECAP_CELLS) } {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  utl::info FLW 955 "Removed $removed decap cells beside [llength $boxes] drivers of ends under the hold margin."
  repair_timing_helper -hold -hold_margin $hold_margin
}
source $::env(FLOW_DIR)/spare_resets.tcl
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
