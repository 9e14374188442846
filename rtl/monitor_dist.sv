module monitor_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        monitor_valid,
  input  logic [23:0] monitor_data,
  output logic [3:0]  part_valid,
  output logic [95:0] part_data,
  output logic        overrun
);

  logic        input_valid;
  logic [23:0] input_data;
  logic        shared_valid;
  logic [23:0] shared_data;

  // monitor input register
  sample_input #(
    .WIDTH(24)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(monitor_valid),
    .in_data(monitor_data),
    .sample_valid(input_valid),
    .sample_data(input_data),
    .overrun(overrun)
  );

  // shared stage in the south band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_valid <= 1'b0;
    end else begin
      shared_valid <= input_valid;
    end
  end

  logic shared_clk;

  clock_gate u_shared_gate (
    .clk(clk),
    .en(input_valid | ~rst_n),
    .test_en(scan_en),
    .gclk(shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    shared_data <= input_data;
  end

  // one pipe per partition, placed along the route to it
  dist_pipe #(
    .WIDTH(24),
    .DEPTH(3)
  ) u_pipe_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(shared_valid),
    .in_data(shared_data),
    .out_valid(part_valid[0]),
    .out_data(part_data[23:0])
  );

  dist_pipe #(
    .WIDTH(24),
    .DEPTH(3)
  ) u_pipe_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(shared_valid),
    .in_data(shared_data),
    .out_valid(part_valid[1]),
    .out_data(part_data[47:24])
  );

  dist_pipe #(
    .WIDTH(24),
    .DEPTH(3)
  ) u_pipe_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(shared_valid),
    .in_data(shared_data),
    .out_valid(part_valid[2]),
    .out_data(part_data[71:48])
  );

  dist_pipe #(
    .WIDTH(24),
    .DEPTH(3)
  ) u_pipe_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(shared_valid),
    .in_data(shared_data),
    .out_valid(part_valid[3]),
    .out_data(part_data[95:72])
  );

endmodule
