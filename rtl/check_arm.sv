module check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // A reset loads this pattern and nothing else changes it, so no start
  // state, random or all ones, arms the assertions before the unit has been
  // through its reset. Nothing but assertions reads it.
  localparam logic [15:0] ARMED = 16'hA5C3;

  logic [15:0] pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern <= ARMED;
    end else begin
      pattern <= pattern;
    end
  end

  assign armed = rst_n && (pattern == ARMED);

endmodule
