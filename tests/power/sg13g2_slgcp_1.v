// Clock gate of the kit, which Yosys's read_liberty leaves out. The enable
// is held while CLK is high, so a change of GATE or SCE in the high phase
// reaches GCLK only after the next falling edge.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
