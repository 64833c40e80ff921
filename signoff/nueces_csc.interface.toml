# Nueces-CSC ports, crossings, structure and scan, the same in every part and grade

# Ports that the specification gives no budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "u_core_rst_sync.stage2_q", "u_clk_monitor.hold_q"]
modes = ["func"]
reason = "core_rst_n, adc_rst_n, the synchronized core reset and the clock-loss hold assert the reset synchronizers of the other domains at any time; each synchronizer releases in its own clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_rst_core_sync.stage1_q", "u_bus_rst_core_sync.stage2_q"]
modes = ["func"]
reason = "hresetn is released in step with hclk, and core_clk takes it through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer to its pin, and the tester drives the pins against scan_clk"

# Asynchronous input
[[crossing]]
scheme = "synchroniser"
from = ["core_stop_req"]
reason = "the chip's controller raises and lowers the stop request without regard to core_clk"

# ADC FIFO and clock-loss monitor
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.wr_gray_q", "u_adc_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.words"]
reason = "FIFO words, written before the write pointer moves and read only behind the synchronized pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.heartbeat_q"]
reason = "adc_clk heartbeat toggle, whose edges the clock-loss monitor counts in core_clk"

# Register handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_request_q", "u_ahb_regs.win_request_q", "u_ahb_regs.status_ack_q", "u_ahb_regs.ctrl_run_q", "u_ahb_regs.close_ack"]
reason = "request and acknowledge toggles, the CTRL.RUN level and the window-closing acknowledge, from hclk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_core.cfg_ack_q", "u_ahb_regs.u_core.reload_needed_q", "u_ahb_regs.u_core.win_ack_q", "u_ahb_regs.u_core.status_request_q", "u_clkctl.closed_q", "u_ahb_regs.u_core.core_up_q"]
reason = "acknowledge and request toggles, the reload level, the window-closed level and the core's out-of-reset flag, from core_clk into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.applied_q", "u_ahb_regs.cfg_load_flag_q", "u_ahb_regs.cfg_clear_flag_q", "u_ahb_regs.hold_target_q", "u_ahb_regs.hold_write_q", "u_ahb_regs.hold_addr_q", "u_ahb_regs.hold_high_q", "u_ahb_regs.hold_data_q", "u_ahb_regs.state_low_q"]
reason = "applied configuration and window request, held while their toggle is pending and copied behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.applied_band_enable_q"]
reason = "applied band enable, held with the applied configuration while its toggle is pending and copied behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core.win_answer", "u_ahb_regs.u_core.snap_pulse_count", "u_ahb_regs.u_core.snap_drop_count", "u_ahb_regs.u_core.snap_flush_count", "u_ahb_regs.u_core.snap_flags", "u_ahb_regs.u_core.snap_events", "u_ahb_regs.u_core.snap_cfg_ack"]
reason = "window answer and status snapshot, held until hclk acknowledges them and taken behind the synchronized toggle"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave accepts NONSEQ and SEQ alike and ignores IDLE and BUSY, so only HTRANS[1] decides, as AHB-Lite allows"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"
