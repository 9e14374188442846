// Every clock edge at which the unit's reset is asserted leaves the enable and
// write enable of each of its memories low and known. Edges before the reset
// is known are not judged.
module memory_reset_checks #(
  parameter int MEMORIES = 1
) (
  input logic                clk,
  input logic                rst_n,
  input logic [MEMORIES-1:0] enable,
  input logic [MEMORIES-1:0] write_enable
);

  int reset_edges = 0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_edges++;

  pins_low_in_reset: assert property (@(posedge clk)
    rst_n === 1'b0 |=> enable === '0 && write_enable === '0);

  final
    $display("MEMORY CHECKS %m: %0d reset edges", reset_edges);

endmodule

// Out of reset, the accumulator memory is enabled only for a write that the
// controller asked for in the cycle before, or for a read that it asked for
// in the cycle before and whose data reach the dump's write or the cfg_
// answer two cycles later. Its address and write data move only with the
// enable, so the memory's pins are quiet while it is not selected; the
// synchronous clear of the edge after a reset is not judged.
module accumulator_enable_checks (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  address,
  input logic [63:0] write_data,
  input logic enable,
  input logic write_enable,
  input logic read_now,
  input logic write_now,
  input logic cfg_mem_read,
  input logic cfg_mem_write,
  input logic cfg_read_c2
);

  int reads = 0;
  int writes = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && enable === 1'b1) begin
      if (write_enable === 1'b1)
        writes++;
      else
        reads++;
    end

  enable_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$isunknown({enable, write_enable}));

  enabled_for_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    enable && write_enable |-> $past(write_now || cfg_mem_write));

  enabled_for_taken_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    enable && !write_enable |-> $past(read_now || cfg_mem_read) ##2 (write_now || cfg_read_c2));

  idle_pins_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !enable && $past(rst_n) === 1'b1 |-> $stable(address) && $stable(write_data));

  final
    $display("MEMORY CHECKS %m: %0d reads, %0d writes", reads, writes);

endmodule

// tap memories
bind cfg_loader memory_reset_checks #(.MEMORIES(2)) u_memory_reset_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .enable       (ram_cs),
  .write_enable (ram_we)
);

// accumulator memory
bind acc_ctrl memory_reset_checks #(.MEMORIES(1)) u_memory_reset_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .enable       (ram_cs),
  .write_enable (ram_we)
);

bind acc_ctrl accumulator_enable_checks u_accumulator_enable_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .address       (ram_addr),
  .write_data    (ram_wdata),
  .enable        (ram_cs),
  .write_enable  (ram_we),
  .read_now      (read_now),
  .write_now     (write_now),
  .cfg_mem_read  (cfg_mem_read),
  .cfg_mem_write (cfg_mem_write),
  .cfg_read_c2   (cfg_read_c2)
);

// tap memory of the derivative T512, one for both paths
bind cfg_loader_t512 memory_reset_checks #(.MEMORIES(1)) u_memory_reset_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .enable       (ram_cs),
  .write_enable (ram_we)
);
