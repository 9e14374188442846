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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q"]
reason = "outside pin; the core reset is asserted and released through u_core_reset_sync"

# Synthesis builds the test_mode select of the core reset as an a222oi with the
# consensus term rst_n & u_core_reset_sync.sync_q, which the structural search
# takes for a path. With test_mode at 0 that term never changes the output.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the only other way from rst_n is the consensus term of the core reset's select, which is redundant while test_mode is 0, so no register but u_core_reset_sync.meta_q sees rst_n"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "outside pin; asserted at once and released through two pclk registers in the APB slave"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_q"]
reason = "the core reset sets the flag chain on the pclk side at once, and pclk releases it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_apb_slave.request_tag", "u_bridge.u_apb_slave.link_ready"]
reason = "request tag and link flag into the core side's synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_cfg_master.acknowledge_tag", "u_bridge.u_cfg_master.core_linked"]
reason = "answer tag and idle flag into the APB side's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_apb_slave.request_write", "u_bridge.u_apb_slave.request_addr", "u_bridge.u_apb_slave.request_wdata"]
reason = "held from the tag's change until the answer; the command registers load only after the synchronized tag"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_cfg_master.response_error", "u_bridge.u_cfg_master.response_rdata"]
reason = "held from the answer tag's change until the next request; the APB answer loads after the synchronized answer tag"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge never answers in a transfer's first cycle, so every answer falls in its access phase; it needs only apb_psel to start and never reads apb_penable"

# the reference has no scan chains
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "no chain is stitched in the reference, so the scan inputs drive nothing"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "no chain is stitched in the reference, so the RTL's scan outputs stay tied to 0"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[files]
synth = "build/mpa_top_sky130/buffered.v"
odb = "build/mpa_top_sky130/netlist.odb"
