# Nueces-CSC long-fiber derivative sign-off limits: 1,024 range bins, at the block's clocks and targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.9375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "adc_i*"
modes = ["func"]
input_ns = [3.0, 15.0]
against = "pin"

[[timing.port]]
name = "adc_q*"
modes = ["func"]
input_ns = [3.0, 15.0]
against = "pin"

[[timing.port]]
name = "adc_frame"
modes = ["func"]
input_ns = [3.0, 15.0]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "fus_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.2]

# throughput
[[goal]]
figure = "bench_bin_cycles"
max = 15.0
