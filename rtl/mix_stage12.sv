module mix_stage12 (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic         stage1_switch,
  output logic         out_valid,
  output logic         out_switch,
  output logic [239:0] out_data,
  output logic         gate_enable
);

  logic signed [12:0] beam_i [8];
  logic signed [12:0] beam_q [8];
  logic signed [12:0] sum_i [4];
  logic signed [12:0] sum_q [4];
  logic signed [12:0] diff_i [4];
  logic signed [12:0] diff_q [4];

  logic signed [12:0] add_i [4];
  logic signed [12:0] add_q [4];
  logic signed [12:0] plain_i;
  logic signed [12:0] plain_q;
  logic signed [12:0] turn_i;
  logic signed [12:0] turn_q;
  logic signed [13:0] pre1_i;
  logic signed [13:0] pre1_q;
  logic signed [13:0] pre3_i;
  logic signed [13:0] pre3_q;

  logic signed [13:0] word_i [8];
  logic signed [13:0] word_q [8];

  logic signed [14:0] half_i [8];
  logic signed [14:0] half_q [8];

  logic valid1;
  logic valid2;
  logic valid3;
  logic switch2;
  logic switch3;

  // round(v / sqrt 2) as floor((23170 v + 16384) / 32768)
  function automatic logic signed [13:0] root_half(input logic signed [13:0] value);
    logic signed [29:0] scaled;
    scaled = 30'(value) * 30'sd23170 + 30'sd16384;
    return 14'(scaled >>> 15);
  endfunction

  // beams, I below Q
  for (genvar b = 0; b < 8; b++) begin : gen_beam
    assign beam_i[b] = 13'(signed'(in_data[24*b+11 -: 12]));
    assign beam_q[b] = 13'(signed'(in_data[24*b+23 -: 12]));
  end

  // stage 1 butterflies, pairs (n, n+4)
  for (genvar n = 0; n < 4; n++) begin : gen_stage1
    assign sum_i[n] = beam_i[n] + beam_i[n+4];
    assign sum_q[n] = beam_q[n] + beam_q[n+4];
    assign diff_i[n] = beam_i[n] - beam_i[n+4];
    assign diff_q[n] = beam_q[n] - beam_q[n+4];
  end

  // cycle 1, with the W^2 turn and the adds ahead of the W^1 and W^3 products
  always_ff @(posedge gclk) begin
    for (int n = 0; n < 4; n++) begin
      add_i[n] <= sum_i[n];
      add_q[n] <= sum_q[n];
    end
    plain_i <= diff_i[0];
    plain_q <= diff_q[0];
    turn_i <= diff_q[2];
    turn_q <= beam_i[6] - beam_i[2];
    pre1_i <= 14'(diff_i[1]) + 14'(diff_q[1]);
    pre1_q <= 14'(diff_q[1]) - 14'(diff_i[1]);
    pre3_i <= 14'(diff_q[3]) - 14'(diff_i[3]);
    pre3_q <= -14'(diff_i[3]) - 14'(diff_q[3]);
  end

  // cycle 2, stage 1 words of 14 bits
  always_ff @(posedge gclk) begin
    for (int n = 0; n < 4; n++) begin
      word_i[n] <= 14'(add_i[n]);
      word_q[n] <= 14'(add_q[n]);
    end
    word_i[4] <= 14'(plain_i);
    word_q[4] <= 14'(plain_q);
    word_i[5] <= root_half(pre1_i);
    word_q[5] <= root_half(pre1_q);
    word_i[6] <= 14'(turn_i);
    word_q[6] <= 14'(turn_q);
    word_i[7] <= root_half(pre3_i);
    word_q[7] <= root_half(pre3_q);
  end

  // cycle 3, stage 2 in each half, 15 bits
  always_ff @(posedge gclk) begin
    for (int h = 0; h < 8; h += 4) begin
      half_i[h] <= 15'(word_i[h]) + 15'(word_i[h+2]);
      half_q[h] <= 15'(word_q[h]) + 15'(word_q[h+2]);
      half_i[h+1] <= 15'(word_i[h+1]) + 15'(word_i[h+3]);
      half_q[h+1] <= 15'(word_q[h+1]) + 15'(word_q[h+3]);
      half_i[h+2] <= 15'(word_i[h]) - 15'(word_i[h+2]);
      half_q[h+2] <= 15'(word_q[h]) - 15'(word_q[h+2]);
      half_i[h+3] <= 15'(word_q[h+1]) - 15'(word_q[h+3]);
      half_q[h+3] <= 15'(word_i[h+3]) - 15'(word_i[h+1]);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_out
    assign out_data[30*k+14 -: 15] = half_i[k];
    assign out_data[30*k+29 -: 15] = half_q[k];
  end

  // valid and switch on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      switch2 <= 1'b0;
      switch3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      switch2 <= stage1_switch;
      switch3 <= switch2;
    end
  end

  assign out_valid = valid3;
  assign out_switch = switch3;

  // the gate opens for each edge that moves a valid sample into the next stage
  // the gate stays open in reset, so the registers behind it also reset on a
  // clock edge where the simulator sees no edge of the reset
  assign gate_enable = in_valid | valid1 | valid2 | valid3 | ~rst_n;

endmodule
