// Every drive sample that the testbench judges, printed for a script that
// compares each 12-bit field with the expectations on its own.
module drive_trace;

  always @(negedge mpa_tb.clk)
    if (mpa_tb.drive_check)
      for (int q = 0; q < 4; q++)
        if (mpa_tb.drive_valid[q] === 1'b1)
          $display("DRIVE %0d %h", q, mpa_tb.drive_data[48 * q +: 48]);

endmodule
