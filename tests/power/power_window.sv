`timescale 1ns/1ps

// The testbench as a child, so that switching activity is recorded from
// +power_start_ns to +power_end_ns and the run stops there.
module power_window;

  mpa_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)
        && $value$plusargs("power_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("POWER window %0d %0d", longint'(start_ns), longint'($time));
      $finish;
    end
  end

endmodule
