nueces_pkg.sv
sync_2ff.sv
sync_2ff_clear.sv
sync_2ff_sclr.sv
reset_sync.sv
reset_sync_both.sv
clock_mux.sv
clock_gate.sv
gated_register.sv
sram_replica.sv
sram_trace.sv
sram_state.sv
adc_capture.sv
adc_fifo.sv
clk_monitor.sv
clkctl.sv
revision_ties.sv
ahb_regs_core.sv
ahb_regs.sv
chan.sv
corr.sv
fuse.sv
out_stream.sv
nueces_csc.sv
