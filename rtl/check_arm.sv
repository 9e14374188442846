module check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Only a reset seen at a clock edge loads this pattern, and nothing else
  // changes it, so no start state, random or all ones, and no reset glitch
  // of a random start arms the assertions before the unit has been through
  // a clocked reset. Nothing but assertions reads it.
  localparam logic [15:0] ARMED = 16'hA5C3;

  logic [15:0] pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern <= ARMED;
    end else begin
      pattern <= pattern;
    end
  end

  assign armed = rst_n && (pattern == ARMED);

endmodule
