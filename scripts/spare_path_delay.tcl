# Delay that spare gates add with their wires, at the slow corner with the late derate of the constraints
# The wires from the source to the cluster and from the cluster to the load each get the kit's signal wire
# capacitance for their length, and their resistance adds an Elmore term.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(CASE_DIR)/spare_path.v
link_design spare_path
create_clock -period $::env(CORE_CLK_PERIOD_NS) [get_ports clk]
set_input_transition 0.1 [all_inputs]
set_timing_derate -late -cell_delay -net_delay 1.05

# Signal wire per micron, in kohm and pF, as the platform's RC settings give them
set wire_kohm 0.00207259
set wire_pf 0.000173072

# Arrival at a flop's data pin, as the period less the path's slack, since all paths share the capture clock
proc arrival { flop } {
  set path [lindex [find_timing_paths -to [get_pins $flop/D] -path_delay max] 0]
  if { $path eq "" } {
    error "no path to $flop/D"
  }
  return [expr { -[get_property $path slack] }]
}

# Added delay against the source driving its load directly
set nets {source_one buffered_one source_two buffered_two}
set direct [arrival u_capture_direct]
puts [format "%-7s %-8s %-22s %-22s" "um" "cap fF" "one level: added ns" "two levels: added ns"]
foreach length {0 50 100 150 200 250 300 330 360 380 400} {
  set cap [expr { $length * $wire_pf }]
  set_load $cap [get_nets $nets]
  set elmore [expr { 1.05 * 2 * 0.5 * $length * $wire_kohm * $cap }]
  set one [expr { [arrival u_capture_one] + $elmore - $direct }]
  set two [expr { [arrival u_capture_two] + $elmore - $direct }]
  puts [format "%-7d %-8.1f %-22.3f %-22.3f" $length [expr { $cap * 1000 }] $one $two]
}

# A spare flop joined to a clock leaf of seven sinks (sg13g2_buf_2, the tree's most common leaf buffer) by a wire
set_load 0.0 [get_nets $nets]
set_propagated_clock [get_clocks clk]
set base [get_property [get_pins u_sink_0/CLK] arrival_max_rise]
puts [format "\n%-7s %-8s %s" "um" "cap fF" "leaf arrival later by, ns (sg13g2_buf_2, seven sinks)"]
foreach length {0 100 200 300 380} {
  set cap [expr { $length * $wire_pf + 0.0025 }]
  set_load $cap [get_nets leaf_clock]
  set later [expr { [get_property [get_pins u_sink_0/CLK] arrival_max_rise] - $base }]
  set elmore [expr { 1.05 * 0.5 * $length * $wire_kohm * $length * $wire_pf }]
  puts [format "%-7d %-8.1f %.3f at the leaf's sinks, %.3f at the spare flop" $length [expr { $cap * 1000 }] $later [expr { $later + $elmore }]]
}
