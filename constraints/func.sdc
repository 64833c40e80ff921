# Nueces-CSC functional mode

source /opt/signoff/sdc.tcl

# Clock periods in ns, from the mode's settings in the sign-off configuration or from the build
set core_period $::env(CORE_CLK_PERIOD_NS)
set adc_period $::env(ADC_CLK_PERIOD_NS)
set bus_period $::env(HCLK_PERIOD_NS)

# Mode
# test_mode is held low, because in operation the three clock muxes pass the functional clocks and every
# reset comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low, because the chains shift only in test, so every scan flop is timed on its functional input.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $adc_period}] [get_clocks adc_clk]
set_clock_uncertainty -setup [expr {0.03 * $bus_period}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk hclk}]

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

# Trace RAM reads
# The words of port B are timed over two core cycles, because each trace wrapper loads its read-data register on
# the second edge after the macro acts and starts no port B read in the cycle after a read. An assertion in the
# trace wrapper checks both in every bench run. Hold stays at the launching edge, where the read data changes no
# sooner than 2.35 ns after the macro clock at the fast corner.
foreach trace {u_trace_0 u_trace_1 u_trace_2 u_trace_3} {
  set read_pins [get_pins $trace.u_macro/B_DOUT*]
  set read_data [get_cells $trace.u_read_data.g_slice*value_q*]
  set_multicycle_path -setup 2 -through $read_pins -to $read_data
  set_multicycle_path -hold 1 -through $read_pins -to $read_data
}

# ADC samples, against the adc_clk pin
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_frame}]
set_input_delay -clock adc_clk -max 15.0 $adc_inputs
set_input_delay -clock adc_clk -min 3.0 $adc_inputs

# AHB-Lite
# The fabric releases hresetn in step with hclk, and the AHB address-phase flops take it directly.
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$bus -max 7.5 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 6.7 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# Fused stream
set stream [at_mean_arrival core_clk]
set fus_outputs [get_ports {fus_data[*] fus_first fus_last fus_valid}]
set_input_delay {*}$stream -max 3.7 [get_ports fus_ready]
set_input_delay {*}$stream -min 0.0 [get_ports fus_ready]
set_output_delay {*}$stream -max 4.2 $fus_outputs
set_output_delay {*}$stream -min 0.0 $fus_outputs

# Stop handshake
# core_stop_req is bounded to a core period without a hold check, because the chip's controller raises it
# at any time and clkctl takes it through a two-flop synchronizer.
set stop_sync_pins [get_pins u_clkctl.u_sync.stage1_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_stop_req] -to $stop_sync_pins
set_false_path -hold -from [get_ports core_stop_req] -to $stop_sync_pins

# core_stop_ack is bounded to a core period without a hold check, because the controller reads it through
# its own synchronizer.
set_max_delay $core_period -ignore_clock_latency -to [get_ports core_stop_ack]
set_false_path -hold -to [get_ports core_stop_ack]

# Scan ports
# The chain ends are bounded to a core period without a hold check. scan_en is low, so the chains carry
# nothing, yet the timer still reaches the scan input of each chain's first flop and would leave it
# unconstrained. Until the layout stitches the chains the scan pins reach no register, and these lines are skipped.
set functional_clocks [get_clocks {core_clk adc_clk hclk}]
set chain_heads [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]
if {[llength $chain_heads]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*] -to $functional_clocks
  set_false_path -hold -from [get_ports scan_in*] -to $functional_clocks
  set_max_delay $core_period -ignore_clock_latency -from $functional_clocks -to [get_ports scan_out*]
  set_false_path -hold -from $functional_clocks -to [get_ports scan_out*]
}

# Reset synchronizers
# Each path below asserts a reset synchronizer asynchronously and the synchronizer times the release, so
# only the assertion is bounded and its hold check is dropped. u_run_rst_sync takes core_rst_n and hresetn
# joined, and its path from hresetn stays an ordinary hclk path.
set reset_sync_pins [get_pins {u_core_rst_sync.stage*/RESET_B u_core_rst_hclk_sync.stage*/RESET_B
  u_run_rst_sync.stage*/RESET_B u_adc_rst_sync.stage*/RESET_B u_adc_hb_rst_sync.stage*/RESET_B
  u_fifo_rd_rst_sync.stage*/RESET_B}]
set adc_reset_pins [get_pins {u_adc_rst_sync.stage*/RESET_B u_adc_hb_rst_sync.stage*/RESET_B}]
set bus_reset_core_pins [get_pins u_bus_rst_core_sync.stage*/RESET_B]

# core_rst_n and adc_rst_n get a core period, the shortest receiving period, because they come from outside
# with no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}] -to $reset_sync_pins
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}] -to $reset_sync_pins

# The synchronized core reset and the clock-loss hold get a core period into both adc_clk synchronizers,
# because they assert them from core_clk flops at any adc_clk phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $adc_reset_pins
set_false_path -hold -from [get_clocks core_clk] -to $adc_reset_pins

# hresetn gets an hclk period into its core_clk synchronizer, because it counts from hclk with the 7.5 ns
# input delay.
set_max_delay $bus_period -ignore_clock_latency -from [get_clocks hclk] -to $bus_reset_core_pins
set_false_path -hold -from [get_clocks hclk] -to $bus_reset_core_pins

# ADC FIFO
# The Gray write pointer into core_clk is bounded to a core period without a hold check. One bit changes
# a step, and the bound keeps two successive values apart at the synchronizer.
set write_pointer_sync [get_pins u_adc_fifo.u_wr_gray_sync.stage1_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync

# The Gray read pointer into adc_clk gets the same bound and no hold check, because it can move every core cycle.
set read_pointer_sync [get_pins u_adc_fifo.u_rd_gray_sync.stage1_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# FIFO words are bounded to a core period without a hold check, because a word is read two core cycles
# after its write at the earliest, once the synchronized write pointer shows it.
set fifo_words [get_cells u_adc_fifo.words*]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Clock-loss monitor
# The adc heartbeat toggle is bounded to a core period without a hold check, because the loss count of
# six core cycles holds only if every edge reaches the synchronizer within a core period.
set heartbeat_sync [get_pins u_clk_monitor.u_heartbeat_sync.stage1_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to $heartbeat_sync
set_false_path -hold -from [get_clocks adc_clk] -to $heartbeat_sync

# Register handshakes, hclk to core_clk
# Request toggles for configuration, windows and the status acknowledge, the CTRL.RUN level and the
# window-closing acknowledge are bounded to a core period without a hold check, because each enters a
# core_clk synchronizer and changes at most once per handshake.
set core_syncs [get_pins {u_ahb_regs.u_core.u_toggle_sync.stage1_q*/D u_ahb_regs.u_core.u_run_sync.stage1_q*/D
  u_clkctl.u_sync.stage1_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_syncs
set_false_path -hold -from [get_clocks hclk] -to $core_syncs

# The applied configuration and the window request get a core period and no hold check, because they are
# held while their toggle is pending and the core copies them only behind the synchronized toggle.
set bus_held [get_cells {u_ahb_regs.applied_q* u_ahb_regs.applied_band_enable_q* u_ahb_regs.cfg_load_flag_q* u_ahb_regs.cfg_clear_flag_q*
  u_ahb_regs.hold_*_q* u_ahb_regs.state_low_q*}]
set_max_delay $core_period -ignore_clock_latency -from $bus_held -to [get_clocks core_clk]
set_false_path -hold -from $bus_held -to [get_clocks core_clk]

# Register handshakes, core_clk to hclk
# Acknowledge toggles, the reload level, the window-closed level and the core's out-of-reset flag are bounded
# to an hclk period without a hold check, because each enters an hclk synchronizer and changes at most once
# per handshake or reset.
set bus_syncs [get_pins {u_ahb_regs.u_toggle_sync.stage1_q*/D u_ahb_regs.u_level_sync.stage1_q*/D
  u_ahb_regs.u_core_up_sync.stage1_q*/D}]
set_max_delay $bus_period -ignore_clock_latency -from [get_clocks core_clk] -to $bus_syncs
set_false_path -hold -from [get_clocks core_clk] -to $bus_syncs

# Window answers and status snapshots get an hclk period and no hold check, because they are held until
# hclk acknowledges them and hclk takes them only behind the synchronized toggle.
set core_held [get_cells {u_ahb_regs.u_core.win_answer* u_ahb_regs.u_core.snap_*}]
set_max_delay $bus_period -ignore_clock_latency -from $core_held -to [get_clocks hclk]
set_false_path -hold -from $core_held -to [get_clocks hclk]
