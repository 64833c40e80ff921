# Nueces-CSC sign-off limits for the 133 MHz speed grade: the block's requirements with core_clk at 7.5 ns
# and adc_clk at 28.125 ns (35.56 MHz), so that a sample still enters every 3.75 core cycles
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
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 28.125
uncertainty_ns = [0.05, 0.84375]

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

# outline at 56% starting utilization, fixed at RTL freeze (2295.84 x 1459.08 um die)
[[goal]]
figure = "die_area_um2"
max = 3350000
