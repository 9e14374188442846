# boundary: inputs arrive and outputs leave within 30% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
