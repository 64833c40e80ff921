# Nueces-CSC scan shift mode

source /opt/signoff/sdc.tcl

# Clock period in ns, from the mode's settings in the sign-off configuration or from the build
set scan_period $::env(SCAN_CLK_PERIOD_NS)

# Mode
# test_mode is held high, because in shift mode scan_clk drives all three clock roots and every reset
# synchronizer is bypassed to its pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high, because shift mode times the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The clock-path slew limit holds at every corner, so the trunks from the pins to the roots are buffered too.
set_max_transition 0.5 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates and environment
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Tester ports
# The tester drives and strobes the ports against scan_clk, a quarter period each way. The reset pins reach
# every reset pin through the synchronizer bypass, so recovery and removal are timed against scan_clk too.
# The delays are added so that flow.sdc can lay them over the functional ones.
set tester [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in[*] core_rst_n adc_rst_n hresetn fus_ready
  adc_i[*] adc_q[*] adc_frame ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set test_outputs [get_ports {scan_out[*] fus_data[*] fus_first fus_last fus_valid
  ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$tester -add_delay -max 10.0 $test_inputs
set_input_delay {*}$tester -add_delay -min 0.0 $test_inputs
set_output_delay {*}$tester -add_delay -max 10.0 $test_outputs
set_output_delay {*}$tester -add_delay -min 0.0 $test_outputs

# Stop handshake
# core_stop_req keeps the functional mode's core period and has no hold check, because the chip's
# controller stays asynchronous in test and clkctl takes it through a two-flop synchronizer. The bound is
# the same core period as in func.sdc, so that flow.sdc, which reads both files, keeps one value.
set stop_bound $::env(CORE_CLK_PERIOD_NS)
set stop_sync_pins [get_pins u_clkctl.u_sync.stage1_q*/D]
set_max_delay $stop_bound -ignore_clock_latency -from [get_ports core_stop_req] -to $stop_sync_pins
set_false_path -hold -from [get_ports core_stop_req] -to $stop_sync_pins

# core_stop_ack has the same bound and no hold check, because the controller reads it through its own synchronizer.
set_max_delay $stop_bound -ignore_clock_latency -to [get_ports core_stop_ack]
set_false_path -hold -to [get_ports core_stop_ack]
