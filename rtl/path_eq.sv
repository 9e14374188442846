module path_eq (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic                          in_switch,
  input  logic signed [15:0]            in_i,
  input  logic signed [15:0]            in_q,
  input  logic [16*mpa_pkg::TAPS-1:0]   pend_taps,
  input  logic signed [15:0]            pend_gain_i,
  input  logic signed [15:0]            pend_gain_q,
  input  logic [6:0]                    pend_index,
  output logic                          out_valid,
  output logic signed [11:0]            out_i,
  output logic signed [11:0]            out_q,
  output logic [6:0]                    active_index,
  output logic                          clip
);

  localparam int TAPS = mpa_pkg::TAPS;
  localparam int SUM_WIDTH = 32 + $clog2(TAPS);
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 14;

  function automatic logic signed [24:0] times_low(input logic signed [15:0] sample, input logic [7:0] coefficient);
    return 25'(sample) * 25'(signed'({1'b0, coefficient}));
  endfunction

  function automatic logic signed [23:0] times_high(input logic signed [15:0] sample, input logic signed [7:0] coefficient);
    return 24'(sample) * 24'(coefficient);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (&value[SHIFTED_WIDTH-1:15] || !(|value[SHIFTED_WIDTH-1:15])) begin
      return value[15:0];
    end
    return value[SHIFTED_WIDTH-1] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [18:0] value);
    if (value < -19'sd2047) begin
      return -12'sd2047;
    end
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end
    return value[11:0];
  endfunction

  // valid and mark pipeline
  logic [13:6] valid_at;
  logic [8:6]  switch_at;
  logic        gate_hold;

  // copies of valid_at[9] and valid_at[10] for the gain stage's operand
  // selects and its add or subtract, so that these selects do not hang on
  // the valid pipe (doc/constraints.rst, section Speed grades)
  logic        gain_first_sample;
  logic        gain_first_gain;
  logic        gain_minus;

  // the pipe holds only zeros with nothing in flight, so it loads only while busy
  logic pipe_busy;

  assign pipe_busy = in_valid | gate_hold | (|valid_at) | (|switch_at);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_at <= '0;
      switch_at <= '0;
      gate_hold <= 1'b0;
      gain_first_sample <= 1'b0;
      gain_first_gain <= 1'b0;
      gain_minus <= 1'b0;
    end else if (pipe_busy) begin
      valid_at <= {valid_at[12:6], in_valid};
      switch_at <= {switch_at[7:6], in_valid & in_switch};
      gate_hold <= in_valid | (|valid_at[11:6]);
      gain_first_sample <= valid_at[8];
      gain_first_gain <= valid_at[8];
      gain_minus <= valid_at[9];
    end
  end

  assign out_valid = valid_at[13];

  // datapath clock gate
  logic gate_enable;
  logic gated_clk;

  // in_valid comes straight from the input register, so the gate is already
  // open for the edge that takes a sample after a gap
  // the gate stays open in reset, so the registers behind it also reset on a
  // clock edge where the simulator sees no edge of the reset
  assign gate_enable = in_valid | gate_hold | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // delay lines
  logic signed [15:0] delay_i [1:TAPS-1];
  logic signed [15:0] delay_q [0:TAPS-1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < TAPS; k++) begin
        delay_i[k] <= '0;
      end
      for (int k = 0; k < TAPS; k++) begin
        delay_q[k] <= '0;
      end
    end else if (in_valid) begin
      delay_i[1] <= in_i;
      for (int k = 2; k < TAPS; k++) begin
        delay_i[k] <= delay_i[k-1];
      end
      delay_q[0] <= in_q;
      for (int k = 1; k < TAPS; k++) begin
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  // active taps
  logic               load_taps;
  logic signed [15:0] active_tap [TAPS];

  assign load_taps = in_valid & in_switch;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        active_tap[k] <= '0;
      end
    end else if (load_taps) begin
      for (int k = 0; k < TAPS; k++) begin
        active_tap[k] <= pend_taps[16*k +: 16];
      end
    end
  end

  // fir operands, I in the sample's first cycle and Q in its second
  logic signed [15:0] tap_operand [TAPS];
  logic signed [15:0] sample_operand [TAPS];

  // the marked sample's I half is multiplied in the cycle in which the taps
  // are copied, so it takes the pending taps directly
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_operand[k] = load_taps ? pend_taps[16*k +: 16] : active_tap[k];
    end
    sample_operand[0] = in_valid ? in_i : delay_q[0];
    for (int k = 1; k < TAPS; k++) begin
      sample_operand[k] = in_valid ? delay_i[k] : delay_q[k];
    end
  end

  // fir partial products, cycle 6
  logic signed [24:0] fir_low [TAPS];
  logic signed [23:0] fir_high [TAPS];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      fir_low[k] <= times_low(sample_operand[k], tap_operand[k][7:0]);
      fir_high[k] <= times_high(sample_operand[k], tap_operand[k][15:8]);
    end
  end

  // fir sum, cycles 7 and 8
  // Cycle 7 adds the high halves of the products with the rounding constant,
  // and the low halves, into two partial sums; cycle 8 adds the two and
  // rounds. No product is ever carried out on its own. In one cycle the sum
  // of all halves was too long for the fast grade (doc/constraints.rst,
  // section Speed grades); the sum is the same modulo its width. The high
  // halves' sum has eight low bits of zero and the low halves' sum fits
  // LOW_WIDTH bits, so only the other bits are registered.
  localparam int LOW_WIDTH = 25 + $clog2(TAPS);

  logic signed [SUM_WIDTH-1:0] fir_high_total;
  logic signed [LOW_WIDTH-1:0] fir_low_total;
  logic signed [SUM_WIDTH-9:0] fir_high_sum;
  logic signed [LOW_WIDTH-1:0] fir_low_sum;
  logic signed [SUM_WIDTH-1:0] fir_sum;

  always_comb begin
    fir_high_total = SUM_WIDTH'(8192);
    fir_low_total = '0;
    for (int k = 0; k < TAPS; k++) begin
      fir_high_total = fir_high_total + (SUM_WIDTH'(fir_high[k]) <<< 8);
      fir_low_total = fir_low_total + LOW_WIDTH'(fir_low[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    fir_high_sum <= fir_high_total[SUM_WIDTH-1:8];
    fir_low_sum <= fir_low_total;
  end

  assign fir_sum = SUM_WIDTH'({fir_high_sum, 8'd0}) + SUM_WIDTH'(fir_low_sum);

  // fir rounding and saturation, cycle 8
  logic signed [15:0] fir_out;

  always_ff @(posedge gated_clk) begin
    fir_out <= saturate16(SHIFTED_WIDTH'(fir_sum >>> 14));
  end

  // i and q alignment, cycle 9
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  always_ff @(posedge gated_clk) begin
    if (valid_at[8]) begin
      held_i <= fir_out;
    end
    if (valid_at[9]) begin
      held_q <= fir_out;
    end
  end

  // active gain
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= '0;
      gain_q <= '0;
      active_index <= '0;
    end else if (valid_at[8] && switch_at[8]) begin
      gain_i <= pend_gain_i;
      gain_q <= pend_gain_q;
      active_index <= pend_index;
    end
  end

  // gain operands: I products (yI gI, yQ gQ) first, then Q products (yI gQ, yQ gI)
  logic signed [15:0] left_sample;
  logic signed [15:0] left_gain;
  logic signed [15:0] right_sample;
  logic signed [15:0] right_gain;

  assign left_sample = held_i;
  assign left_gain = gain_first_gain ? gain_i : gain_q;
  assign right_sample = gain_first_sample ? fir_out : held_q;
  assign right_gain = gain_first_gain ? gain_q : gain_i;

  // gain partial products, cycle 10 for I and 11 for Q
  logic signed [24:0] left_low;
  logic signed [23:0] left_high;
  logic signed [24:0] right_low;
  logic signed [23:0] right_high;

  always_ff @(posedge gated_clk) begin
    left_low <= times_low(left_sample, left_gain[7:0]);
    left_high <= times_high(left_sample, left_gain[15:8]);
    right_low <= times_low(right_sample, right_gain[7:0]);
    right_high <= times_high(right_sample, right_gain[15:8]);
  end

  // gain sums, cycle 11 for I and 12 for Q
  logic signed [32:0] left_product;
  logic signed [32:0] right_product;
  logic signed [32:0] gain_total;
  logic signed [32:0] gain_sum;

  assign left_product = (33'(left_high) <<< 8) + 33'(left_low);
  assign right_product = (33'(right_high) <<< 8) + 33'(right_low);

  always_comb begin
    if (gain_minus) begin
      gain_total = left_product - right_product + 33'(8192);
    end else begin
      gain_total = left_product + right_product + 33'(8192);
    end
  end

  always_ff @(posedge gated_clk) begin
    gain_sum <= gain_total;
  end

  // gain rounding and saturation, cycle 12 for I and 13 for Q
  logic signed [11:0] gain_out;

  assign gain_out = saturate12(19'(gain_sum >>> 14));

  always_ff @(posedge gated_clk) begin
    if (valid_at[11]) begin
      out_i <= gain_out;
    end
    if (valid_at[12]) begin
      out_q <= gain_out;
    end
  end

  // clip flag, cycle 12 for I and 13 for Q
  // It tests the gain sum bits that saturate12 reads: a rounded sum outside
  // the drive clamp's range sets it, -2048 included (doc/interface.rst,
  // register PCLIP).
  logic gain_clipped;

  assign gain_clipped = ~((&gain_sum[32:25]) | ~(|gain_sum[32:25])) | (gain_sum[25] & ~(|gain_sum[24:14]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= (valid_at[11] | valid_at[12]) & gain_clipped;
    end
  end

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // pending taps and index must hold from the tap copy to the gain copy
  // The derivative T512 loads the pending gain of the same dwell as late as
  // the gain copy's cycle, so the gain is left out.
  pending_stable : assert property (
    @(posedge clk) disable iff (checks_armed !== 1'b1)
    (|switch_at) |-> ($stable(pend_taps) && $stable(pend_index))
  );

endmodule
