module dist_pipe #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] load;
  logic [WIDTH-1:0] stage_data [DEPTH+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  // data moves only with its valid, each stage behind a gate of its own
  assign load = {valid[DEPTH-2:0], in_valid};
  assign stage_data[0] = in_data;

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic             stage_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk(clk),
      .en(load[k] | ~rst_n),
      .test_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[k];
    end

    assign stage_data[k+1] = data;
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = stage_data[DEPTH];

endmodule
