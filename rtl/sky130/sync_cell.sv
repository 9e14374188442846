module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset on either stage, so assertion and release are both synchronized
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
