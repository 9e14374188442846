# the functional ports keep their budgets while the chains shift
[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "monitor_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dwell_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drive_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
load_ff = 20

# scan chains end at the partitions' west edges and cross the top to the south edge
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin; the core reset is asserted and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "outside pin; asserted at once and released through two pclk registers in the APB slave"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_q"]
modes = ["func"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after the first global placement"
