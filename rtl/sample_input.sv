module sample_input #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             sample_valid,
  output logic [WIDTH-1:0] sample_data,
  output logic             overrun
);

  // a valid right after an accepted one is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      sample_valid <= in_valid & ~sample_valid;
      overrun <= in_valid & sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= in_data;
  end

endmodule
