module dist_pipe #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  // data moves only with its valid
  always_ff @(posedge clk) begin
    if (in_valid) begin
      data[0] <= in_data;
    end
    for (int k = 1; k < DEPTH; k++) begin
      if (valid[k-1]) begin
        data[k] <= data[k-1];
      end
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = data[DEPTH-1];

endmodule
