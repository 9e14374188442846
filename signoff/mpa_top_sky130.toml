include = "signoff/mpa_top_sky130.limits.toml"
design = "designs/mpa_top_sky130.json"

[[mode]]
name = "func"
sdc = ["constraints/mpa_top_sky130.sdc"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# each port keeps its share of the period at 80 MHz
[[timing.port]]
name = "beam_*"
input_pct = [0.0, 35.75]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "monitor_*"
input_pct = [0.0, 45.37]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "dwell_*"
input_pct = [0.0, 45.37]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "drive_*"
output_pct = [0.0, 49.5]
load_ff = 20

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[files]
synth = "build/mpa_top_sky130/synth/netlist.v"
