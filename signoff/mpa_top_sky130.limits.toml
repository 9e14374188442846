kind = "block"
kit = "sky130hd"
cells = 178000

# original 80 MHz core, 50 MHz APB; the reference is not scanned
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
