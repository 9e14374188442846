module sample_input #(
  parameter int WIDTH = 24,
  parameter int GROUPS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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

  // The data bits load on the port's own valid, so their gate opens for the
  // very edge that captures the first sample after a gap.
  // A gate for each group of a few adjacent bits drives them with no buffer
  // behind it, so the port registers stay near the mean clock arrival.
  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic data_clk;

    clock_gate u_data_gate (
      .clk(clk),
      .en(in_valid | ~rst_n),
      .test_en(scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      sample_data[g*GROUP_WIDTH +: GROUP_WIDTH] <= in_data[g*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

endmodule
