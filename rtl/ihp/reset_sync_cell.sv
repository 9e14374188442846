module reset_sync_cell (
  input  logic clk,
  input  logic clear_n,
  output logic q
);

  // cleared at once, released through two registers
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
