`timescale 1ns/1ps

module quiet_dump_tb;

  localparam int SNAP_BITS = mpa_pkg::SNAP_WORDS * mpa_pkg::SNAP_WIDTH;
  localparam int LAST_WRITE = 65;
  localparam int ANSWER_TIMEOUT = 300;
  localparam int MIN_QUIET_DUMPS = 20;
  localparam int RESETS = 3;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // stimulus shared by both copies
  logic                 reset_hold = 1'b1;
  logic                 rst_n = 1'b0;
  logic                 corr_en = 1'b0;
  logic                 swap_request = 1'b0;
  logic                 snap_valid = 1'b0;
  logic [SNAP_BITS-1:0] snap_data = '0;
  logic                 cfg_req = 1'b0;
  logic                 cfg_write = 1'b0;
  logic [5:0]           cfg_word = '0;
  logic                 cfg_high = 1'b0;
  logic [31:0]          cfg_wdata = '0;

  // the partition's reset synchronizer moves rst_n on a clock edge
  always @(posedge clk)
    rst_n <= ~reset_hold;

  logic        cfg_done [2];
  logic        cfg_fail [2];
  logic [31:0] cfg_rdata [2];
  logic        integrating_bank [2];
  logic        swap_pending [2];
  logic        dump_busy [2];
  logic [31:0] windows0 [2];
  logic [31:0] windows1 [2];

  // copy 0 takes the clean mark that the correlator gives a zero snapshot,
  // copy 1 takes the same snapshot as live and makes a full dump of it
  for (genvar copy = 0; copy < 2; copy++) begin : dut
    acc_ctrl u_acc (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .corr_en          (corr_en),
      .swap_request     (swap_request),
      .snap_valid       (snap_valid),
      .snap_live        (1'(copy)),
      .snap_data        (snap_data),
      .cfg_req          (cfg_req),
      .cfg_write        (cfg_write),
      .cfg_word         (cfg_word),
      .cfg_high         (cfg_high),
      .cfg_wdata        (cfg_wdata),
      .cfg_done         (cfg_done[copy]),
      .cfg_fail         (cfg_fail[copy]),
      .cfg_rdata        (cfg_rdata[copy]),
      .integrating_bank (integrating_bank[copy]),
      .swap_pending     (swap_pending[copy]),
      .dump_busy        (dump_busy[copy]),
      .windows0         (windows0[copy]),
      .windows1         (windows1[copy])
    );
  end

  // memory pins
  wire        quiet_enable = dut[0].u_acc.u_ram.u_macro.A_MEN;
  wire        quiet_write = dut[0].u_acc.u_ram.u_macro.A_WEN;
  wire [5:0]  quiet_addr = dut[0].u_acc.u_ram.u_macro.A_ADDR;
  wire [63:0] quiet_din = dut[0].u_acc.u_ram.u_macro.A_DIN;
  wire        full_enable = dut[1].u_acc.u_ram.u_macro.A_MEN;
  wire        full_write = dut[1].u_acc.u_ram.u_macro.A_WEN;
  wire [5:0]  full_addr = dut[1].u_acc.u_ram.u_macro.A_ADDR;
  wire [63:0] full_din = dut[1].u_acc.u_ram.u_macro.A_DIN;

  int unsigned seed = 1;
  int cycles = 20000;
  int cycle = 0;

  // counts
  int quiet_dumps = 0;
  int accesses = 0;
  int swaps = 0;
  int end_swaps = 0;
  int met_last_write = 0;
  int failed_behind_swap = 0;
  int served_in_dumps = 0;

  // correlator window, for the snapshot times
  int last_monitor = -10;
  int window_count = 0;
  bit stage_close = 0;
  bit snap_next = 0;
  int snap_cycle = -1000;

  // cfg_ bus, one access at a time as the register block issues them
  bit         request_open = 0;
  int         request_cycle = 0;
  bit         request_write = 0;
  bit         request_high = 0;
  logic [5:0] request_word = '0;
  int         next_start = 0;
  bit         corr_en_next = 0;
  int         corr_off_until = 0;
  bit         low_read = 0;

  // core resets
  int reset_at [RESETS];
  int reset_left = 4;

  // previous cycle of the full copy
  bit was_busy = 0;
  bit was_bank = 0;
  int dump_end = -1000;
  bit dump_end_flip = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic fail(string message);
    $display("QUIET DUMP FAIL cycle %0d: %s", cycle, message);
    $display("quiet dump: last snapshot at cycle %0d, last request at cycle %0d (%s of the %s half of word %0d)",
             snap_cycle, request_cycle, request_write ? "write" : "read", request_high ? "high" : "low",
             request_word);
    $fatal(1, "quiet dump bench failed");
  endtask

  task automatic compare(string name, logic [31:0] quiet, logic [31:0] full);
    if (quiet !== full)
      fail($sformatf("%s is %0h after the quiet dump and %0h after the full dump", name, quiet, full));
  endtask

  // outputs and memory pins of the cycle
  task automatic check_cycle();
    compare("cfg_done", cfg_done[0], cfg_done[1]);
    compare("cfg_fail", cfg_fail[0], cfg_fail[1]);
    compare("cfg_rdata", cfg_rdata[0], cfg_rdata[1]);
    compare("integrating_bank", integrating_bank[0], integrating_bank[1]);
    compare("swap_pending", swap_pending[0], swap_pending[1]);
    compare("dump_busy", dump_busy[0], dump_busy[1]);
    compare("windows0", windows0[0], windows0[1]);
    compare("windows1", windows1[0], windows1[1]);

    // The quiet copy reads and writes only for cfg_ accesses, so its memory
    // is enabled only where the full copy makes the same access.
    if (quiet_enable === 1'b1) begin
      if (!request_open || request_cycle >= cycle || (request_write && !request_high))
        fail($sformatf("the quiet copy's memory is enabled with no cfg_ access to serve (dump_busy %b)",
                       dump_busy[0]));
      if (full_enable !== 1'b1 || quiet_write !== full_write || quiet_addr !== full_addr ||
          (quiet_write && quiet_din !== full_din))
        fail($sformatf("the quiet copy's memory access (write %b, word %0d) is not the full copy's (enable %b, write %b, word %0d)",
                       quiet_write, quiet_addr, full_enable, full_write, full_addr));
      if (dump_busy[0])
        served_in_dumps++;
    end else if (quiet_enable !== 1'b0) begin
      fail("the quiet copy's memory enable is unknown");
    end

    // dump ends and swaps, seen one cycle later
    if (rst_n && was_busy && !dump_busy[1]) begin
      dump_end = cycle - 1;
      dump_end_flip = (integrating_bank[1] != was_bank);
      quiet_dumps++;
      if (dump_end_flip)
        end_swaps++;
    end
    if (rst_n && integrating_bank[1] != was_bank)
      swaps++;

    // answers
    if (cfg_done[1] === 1'b1) begin
      if (!request_open)
        fail("cfg_done with no cfg_ access open");
      request_open = 0;
      accesses++;
      if (request_cycle + 1 == dump_end) begin
        met_last_write++;
        // a write that waited through the swap's last write is made against the new bank
        if (request_write && dump_end_flip && request_word[5] == integrating_bank[1]) begin
          if (cfg_fail[1] !== 1'b1)
            fail("a write to the bank that became integrating at the dump's end did not fail");
          failed_behind_swap++;
        end
      end
      next_start = cycle + $urandom_range(6, 1);
    end else if (request_open && cycle - request_cycle > ANSWER_TIMEOUT) begin
      fail("no cfg_done for the open access");
    end

    // a core reset drops the open access and clears the register block
    if (!rst_n) begin
      request_open = 0;
      corr_en_next = 0;
      window_count = 0;
      stage_close = 0;
      snap_next = 0;
      low_read = 0;
      next_start = cycle + 2;
    end

    was_busy = dump_busy[1];
    was_bank = integrating_bank[1];
  endtask

  // cfg_ accesses
  task automatic control_write(bit enable, bit swap);
    swap_request = swap;
    corr_en_next = enable;
    cfg_write = 1'b1;
    cfg_word = 6'd0;
    cfg_high = 1'b0;
    cfg_wdata = {$urandom} & ~32'd3 | {30'd0, swap, enable};
    next_start = cycle + 2;
  endtask

  task automatic register_access();
    bit         write;
    logic [1:0] offset;
    write = chance(30);
    offset = write ? 2'($urandom_range(3, 1)) : 2'($urandom);
    cfg_write = write;
    cfg_word = {5'd0, offset[1]};
    cfg_high = offset[0];
    cfg_wdata = $urandom;
    next_start = cycle + 2;
  endtask

  task automatic accumulator_access();
    bit         write;
    bit         high;
    logic [5:0] word;
    bit         dumping;
    dumping = (cycle - snap_cycle) <= LAST_WRITE;
    if (dumping && swap_pending[1] && chance(60)) begin
      // the free bank becomes integrating when this dump ends
      write = 1;
      high = chance(75);
      word = {~integrating_bank[1], 5'($urandom)};
    end else if (low_read && chance(50)) begin
      write = 0;
      high = 1;
      word = request_word;
    end else begin
      write = chance(50);
      high = chance(50);
      if (chance(40))
        word = request_word;
      else if (chance(50))
        word = {~integrating_bank[1], 5'($urandom)};
      else
        word = 6'($urandom);
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_word = word;
    cfg_high = high;
    cfg_wdata = $urandom;
    request_open = 1;
    request_cycle = cycle;
    request_write = write;
    request_high = high;
    request_word = word;
    low_read = !write && !high;
  endtask

  task automatic start_access();
    int kind;
    kind = $urandom_range(99);
    if (!corr_en_next && cycle >= corr_off_until) begin
      control_write(1, chance(40));
    end else if (kind < 15) begin
      bit enable;
      enable = corr_en_next;
      if (corr_en_next && chance(10)) begin
        enable = 0;
        corr_off_until = cycle + $urandom_range(400, 20);
      end
      control_write(enable, chance(50));
    end else if (kind < 20) begin
      register_access();
    end else begin
      accumulator_access();
    end
  endtask

  // inputs of the cycle
  task automatic drive_cycle();
    int since;
    int percent;

    cfg_req = 1'b0;
    swap_request = 1'b0;
    snap_valid = 1'b0;

    reset_hold = (reset_left > 0);
    if (reset_left > 0)
      reset_left--;
    foreach (reset_at[i])
      if (cycle == reset_at[i])
        reset_left = $urandom_range(6, 3);

    if (!rst_n) begin
      corr_en = 1'b0;
      cfg_write = 1'b0;
      cfg_word = '0;
      cfg_high = 1'b0;
      cfg_wdata = '0;
      return;
    end

    corr_en = corr_en_next;

    // windows of 64 monitor samples, at most one every second cycle
    snap_valid = snap_next;
    snap_next = stage_close && corr_en;
    stage_close = 0;
    if (!corr_en) begin
      window_count = 0;
    end else if (cycle - last_monitor >= 2 && chance(90)) begin
      last_monitor = cycle;
      stage_close = (window_count == 63);
      window_count = (window_count + 1) % 64;
    end
    if (snap_valid)
      snap_cycle = cycle;

    // accesses land most often at a dump's last write, at its snapshot and near swaps
    if (!request_open && cycle >= next_start) begin
      since = cycle - snap_cycle;
      if (since == LAST_WRITE - 1)
        percent = 80;
      else if (since >= LAST_WRITE && since <= LAST_WRITE + 3)
        percent = 25;
      else if (since >= 0 && since <= 3)
        percent = 30;
      else if (since > 3 && since < LAST_WRITE - 1)
        percent = 1;
      else
        percent = 4;
      if ((since < 0 || since > LAST_WRITE + 3) && (window_count >= 60 || swap_pending[1]))
        percent += 10;
      if (chance(percent))
        start_access();
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);

    // both memories start with the same contents
    for (int word = 0; word < 64; word++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      dut[0].u_acc.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      dut[1].u_acc.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    end

    foreach (reset_at[i])
      reset_at[i] = $urandom_range(cycles - 1000, 1500);

    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      check_cycle();
      drive_cycle();
    end
    cycle = cycles;

    $display("quiet dump: %0d accesses met a last write, %0d swaps at a dump end, %0d writes failed behind them, %0d accesses served in quiet dumps",
             met_last_write, end_swaps, failed_behind_swap, served_in_dumps);
    if (quiet_dumps < MIN_QUIET_DUMPS)
      fail($sformatf("only %0d quiet dumps", quiet_dumps));
    if (end_swaps < 1)
      fail("no swap was taken at the end of a dump");
    if (met_last_write < 1)
      fail("no cfg_ access met a dump's last write");
    if (failed_behind_swap < 1)
      fail("no write met the last write of a dump that swapped");
    $display("QUIET DUMP PASS %0d %0d %0d %0d", cycles, quiet_dumps, accesses, swaps);
    $finish;
  end

endmodule
