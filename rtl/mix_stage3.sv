module mix_stage3 (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_switch,
  input  logic [59:0] in_data,
  output logic        mix_valid,
  output logic        mix_switch,
  output logic [63:0] mix_data
);

  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;
  logic signed [15:0] odd_i;
  logic signed [15:0] odd_q;

  assign upper_i = 16'(signed'(in_data[14:0]));
  assign upper_q = 16'(signed'(in_data[29:15]));
  assign lower_i = 16'(signed'(in_data[44:30]));
  assign lower_q = 16'(signed'(in_data[59:45]));

  // stage 3 butterfly, 16 bits
  always_ff @(posedge gclk) begin
    even_i <= upper_i + lower_i;
    even_q <= upper_q + lower_q;
    odd_i <= upper_i - lower_i;
    odd_q <= upper_q - lower_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_switch <= 1'b0;
    end else begin
      mix_valid <= in_valid;
      mix_switch <= in_switch;
    end
  end

  assign mix_data = {odd_q, odd_i, even_q, even_i};

endmodule
