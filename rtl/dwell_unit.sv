module dwell_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_strobe,
  input  logic [6:0]  dwell_index,
  input  logic        sample_valid,
  output logic        sample_switch,
  output logic [3:0]  part_strobe,
  output logic [27:0] part_index,
  output logic        overrun,
  output logic        ignored,
  output logic [6:0]  index_last,
  output logic        waiting,
  output logic        in_flight
);

  logic       strobe_in;
  logic [6:0] index_in;
  logic       accepted_last;
  logic       accept;
  logic       mark;
  logic [2:0] wait_count;
  logic [3:0] flight_count;
  logic       forward_strobe;
  logic [6:0] forward_index;

  // dwell input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in <= 1'b0;
    end else begin
      strobe_in <= dwell_strobe;
    end
  end

  // the index loads on the port's own strobe
  logic index_clk;

  clock_gate u_index_gate (
    .clk(clk),
    .en(dwell_strobe | ~rst_n),
    .test_en(scan_en),
    .gclk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_in <= dwell_index;
  end

  // strobe and sample decisions
  assign accept = strobe_in & ~accepted_last & ~in_flight;
  assign mark = sample_valid & waiting & (wait_count == 3'd0) & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
      overrun <= 1'b0;
      ignored <= 1'b0;
      index_last <= 7'd0;
    end else begin
      accepted_last <= accept;
      overrun <= strobe_in & accepted_last;
      ignored <= strobe_in & ~accepted_last & in_flight;
      if (accept) begin
        index_last <= index_in;
      end
    end
  end

  // waiting switch, eligible from s + 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 3'd0;
    end else if (accept) begin
      waiting <= 1'b1;
      wait_count <= 3'd7;
    end else begin
      if (mark) begin
        waiting <= 1'b0;
      end
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // marked sample in flight, m + 1 to m + 15
  // A strobe at m itself is taken and leaves the sample unmarked, so the window opens at m + 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      flight_count <= 4'd0;
    end else if (mark) begin
      in_flight <= 1'b1;
      flight_count <= 4'd14;
    end else if (in_flight) begin
      if (flight_count == 4'd0) begin
        in_flight <= 1'b0;
      end else begin
        flight_count <= flight_count - 4'd1;
      end
    end
  end

  // mark travels with the sample from stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_switch <= 1'b0;
    end else begin
      sample_switch <= mark;
    end
  end

  // accepted strobe at s + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_strobe <= 1'b0;
    end else begin
      forward_strobe <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      forward_index <= index_in;
    end
  end

  // s + 2 to s + 4, one pipe per partition
  dist_pipe #(
    .WIDTH(7),
    .DEPTH(3)
  ) u_pipe_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward_strobe),
    .in_data(forward_index),
    .out_valid(part_strobe[0]),
    .out_data(part_index[6:0])
  );

  dist_pipe #(
    .WIDTH(7),
    .DEPTH(3)
  ) u_pipe_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward_strobe),
    .in_data(forward_index),
    .out_valid(part_strobe[1]),
    .out_data(part_index[13:7])
  );

  dist_pipe #(
    .WIDTH(7),
    .DEPTH(3)
  ) u_pipe_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward_strobe),
    .in_data(forward_index),
    .out_valid(part_strobe[2]),
    .out_data(part_index[20:14])
  );

  dist_pipe #(
    .WIDTH(7),
    .DEPTH(3)
  ) u_pipe_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward_strobe),
    .in_data(forward_index),
    .out_valid(part_strobe[3]),
    .out_data(part_index[27:21])
  );

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // one switch outstanding
  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) !(waiting && in_flight));

  // no mark within 8 cycles of an accepted strobe
  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    mark |-> !accept && !$past(accept, 1) && !$past(accept, 2) && !$past(accept, 3)
             && !$past(accept, 4) && !$past(accept, 5) && !$past(accept, 6) && !$past(accept, 7));

endmodule
