kind = "block"
kit = "ihp-sg13g2"
cells = 15000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# 137.5 MHz core, 50 MHz APB, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# beam router abuts the west edge
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

# receivers across the die
[[timing.port]]
name = "monitor_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dwell_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# DAC interface at the pad ring
[[timing.port]]
name = "drive_*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 20

[[goal]]
figure = "bench_clocks_per_sample"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# 3:2 die around the stack of four partitions and the top's own logic
[[goal]]
figure = "die_area_um2"
max = 7800000
