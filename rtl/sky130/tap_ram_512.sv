module tap_ram_512 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The sky130 reference keeps release 3.0's two tap memories. This module
  // has no definition, so elaborating the derivative for sky130 stops here
  // with its name.
  t512_tap_memory_not_built_for_sky130 u_macro (
    .clk   (clk),
    .cs    (cs),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
