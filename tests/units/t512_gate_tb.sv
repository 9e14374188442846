`timescale 1ns/1ps

module t512_gate_tb;

  localparam int TAPS = mpa_pkg::TAPS;
  localparam int ANSWER_TIMEOUT = 60;

  // A strobe in cycle u sets the pins of its last read at the end of u + 6,
  // and that word is taken at the end of u + 9, so the gate must be shut from
  // u + 10 on. An access that meets the load slips it by up to two cycles.
  localparam int LOAD_EDGES = 10;
  localparam int ACCESS_SLIP = 2;
  localparam int LOAD_BOUND = LOAD_EDGES + ACCESS_SLIP;

  // Requests reach the loader at least 23 cycles after the previous
  // answer, as the bridge sends them, so at most one access meets a load.
  localparam int ACCESS_GAP = 23;
  localparam int DWELLS = 6;
  localparam int LOAD_STEPS = DWELLS * 8;
  localparam int RESETS = 2;
  localparam int MAX_REPORTS = 8;

  // minimum counts for a run that tested something
  localparam int MIN_IDLE_WINDOWS = 50;
  localparam int MIN_PENDING_CHECKS = 100;
  localparam int MIN_READ_CHECKS = 50;
  localparam int MIN_SLIPPED_LOADS = 50;
  localparam int MIN_RESET_CYCLES = 8;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        reset_hold = 1'b1;
  logic        rst_n = 1'b0;
  logic        dwell_strobe = 1'b0;
  logic [6:0]  dwell_index = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_memory = 1'b0;
  logic [7:0]  cfg_word = '0;
  logic        cfg_high = 1'b0;
  logic [31:0] cfg_wdata = '0;

  logic                      cfg_done;
  logic [31:0]               cfg_rdata;
  logic [16*TAPS-1:0]        pend_taps0;
  logic signed [15:0]        pend_gain_i0;
  logic signed [15:0]        pend_gain_q0;
  logic [16*TAPS-1:0]        pend_taps1;
  logic signed [15:0]        pend_gain_i1;
  logic signed [15:0]        pend_gain_q1;
  logic [6:0]                pend_index;

  // the partition's reset synchronizer moves rst_n on a clock edge
  always @(posedge clk)
    rst_n <= ~reset_hold;

  cfg_loader_t512 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .dwell_strobe (dwell_strobe),
    .dwell_index  (dwell_index),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_memory   (cfg_memory),
    .cfg_word     (cfg_word),
    .cfg_high     (cfg_high),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .pend_taps0   (pend_taps0),
    .pend_gain_i0 (pend_gain_i0),
    .pend_gain_q0 (pend_gain_q0),
    .pend_taps1   (pend_taps1),
    .pend_gain_i1 (pend_gain_i1),
    .pend_gain_q1 (pend_gain_q1),
    .pend_index   (pend_index)
  );

  // edges of the loader's gated clock
  int gated_edges = 0;

  always @(posedge dut.u_gate.gclk)
    gated_edges++;

  int unsigned seed = 1;
  int cycles = 20000;
  int cycle = 0;

  // counts
  int failures = 0;
  int strobes = 0;
  int reads = 0;
  int writes = 0;
  int read_checks = 0;
  int pending_checks = 0;
  int idle_windows = 0;
  int idle_cycles = 0;
  int idle_edges = 0;
  int strobe_edges = 0;
  int request_edges = 0;
  int resets_seen = 0;
  int first_cycle_accesses = 0;
  int reset_cycles = 0;
  int reset_edges = 0;
  int slipped_loads = 0;

  // tap memories as software sees them
  logic [63:0] memory [2][256];
  bit          known [2][256];
  logic [31:0] held_low [2];
  logic [6:0]  dwell_set [DWELLS];

  // cfg_ bus, one request at a time as the partition sends them
  bit request_open = 0;
  int request_cycle = 0;
  int request_edges_seen = 0;
  int next_request = 20;
  int load_step = 0;
  int last_answer = -1000;
  bit answered = 0;

  // strobes, and the dwell that the last one loads
  int          last_strobe = -1000;
  int          next_strobe = 30;
  bit          burst_open = 0;
  int          burst_start = 0;
  int          burst_edges = 0;
  int          load_end = -1000;
  bit          load_met = 0;
  bit          expect_open = 0;
  int          expect_cycle = 0;
  logic [6:0]  expect_index = '0;
  logic [63:0] expect_words [2][2];

  // work of the previous cycle
  bit was_work = 1;
  bit was_strobe_window = 0;
  bit was_request = 0;
  bit was_reset = 1;
  bit first_after_reset = 0;
  int counted_edges = 0;
  int idle_start = 0;

  // core resets
  int reset_at [RESETS];
  int reset_left = 4;
  bit expect_zero = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // idle gaps: short, medium and long
  function automatic int gap();
    int kind;
    kind = $urandom_range(99);
    if (kind < 35)
      return $urandom_range(6, 0);
    if (kind < 80)
      return $urandom_range(40, 7);
    return $urandom_range(300, 41);
  endfunction

  function automatic logic [6:0] pick_dwell();
    if (chance(85))
      return dwell_set[$urandom_range(DWELLS - 1)];
    return 7'($urandom);
  endfunction

  function automatic bit dwell_known(logic [6:0] index);
    for (int m = 0; m < 2; m++)
      if (!known[m][{index, 1'b0}] || !known[m][{index, 1'b1}])
        return 0;
    return 1;
  endfunction

  // a high-half write of word 2d or 2d+1 in either memory
  function automatic bit writes_dwell(logic [6:0] index);
    return request_open && cfg_write && cfg_high && cfg_word[7:1] == index;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("T512 GATE FAIL cycle %0d: %s", cycle, message);
      $error("t512 gate bench failed");
    end
  endtask

  function automatic string when(int at);
    return at < 0 ? "none" : $sformatf("at cycle %0d", at);
  endfunction

  function automatic logic [16*TAPS-1:0] taps_of(logic [63:0] first, logic [63:0] second);
    logic [16*TAPS-1:0] taps;
    for (int k = 0; k < TAPS; k++)
      taps[16*k +: 16] = (k < 4) ? first[16*k +: 16] : second[32 + 16*(k-4) +: 16];
    return taps;
  endfunction

  task automatic check_pending();
    logic [16*TAPS-1:0] taps0;
    logic [16*TAPS-1:0] taps1;
    taps0 = taps_of(expect_words[0][0], expect_words[0][1]);
    taps1 = taps_of(expect_words[1][0], expect_words[1][1]);
    if (pend_index !== expect_index || pend_taps0 !== taps0 || pend_taps1 !== taps1 ||
        pend_gain_i0 !== expect_words[0][1][15:0] || pend_gain_q0 !== expect_words[0][1][31:16] ||
        pend_gain_i1 !== expect_words[1][1][15:0] || pend_gain_q1 !== expect_words[1][1][31:16])
      fail($sformatf("pending configuration after the strobe at cycle %0d is dwell %0d taps %h %h gains %h %h %h %h, expected dwell %0d taps %h %h gains %h %h %h %h",
                     expect_cycle, pend_index, pend_taps0, pend_taps1, pend_gain_i0, pend_gain_q0,
                     pend_gain_i1, pend_gain_q1, expect_index, taps0, taps1,
                     expect_words[0][1][15:0], expect_words[0][1][31:16],
                     expect_words[1][1][15:0], expect_words[1][1][31:16]));
    pending_checks++;
  endtask

  // edges of the previous cycle, and outputs of this one
  task automatic check_cycle();
    int edges;

    edges = gated_edges - counted_edges;
    counted_edges = gated_edges;
    if (!was_work && edges > 0) begin
      idle_edges += edges;
      fail($sformatf("gated clock edge at the end of cycle %0d, in the idle window that began at cycle %0d (last strobe %s, last answer %s)",
                     cycle - 1, idle_start, when(last_strobe), when(last_answer)));
    end

    // the gate stays open through a reset
    if (was_reset && cycle > 1) begin
      reset_cycles++;
      reset_edges += edges;
      if (edges == 0)
        fail($sformatf("no gated clock edge at the end of cycle %0d, with the core reset asserted", cycle - 1));
    end
    if (was_strobe_window) begin
      strobe_edges += edges;
      burst_edges += edges;
    end
    if (was_request) begin
      request_edges += edges;
      request_edges_seen += edges;
    end

    first_after_reset = rst_n && was_reset;
    answered = 0;

    // a core reset drops the open request and clears the held halves
    if (!rst_n) begin
      if (request_open && cfg_write && cfg_high)
        known[cfg_memory][cfg_word] = 0;
      request_open = 0;
      held_low[0] = '0;
      held_low[1] = '0;
      burst_open = 0;
      expect_open = 0;
      expect_zero = 1;
      if (!was_reset)
        resets_seen++;
      return;
    end

    if (expect_zero) begin
      if (pend_index !== '0 || pend_taps0 !== '0 || pend_taps1 !== '0 || pend_gain_i0 !== '0 ||
          pend_gain_q0 !== '0 || pend_gain_i1 !== '0 || pend_gain_q1 !== '0)
        fail("pending configuration is not zero after a core reset");
      expect_zero = 0;
    end

    if (expect_open && cycle == expect_cycle + LOAD_BOUND) begin
      check_pending();
      expect_open = 0;
    end

    // answers
    if (cfg_done === 1'b1) begin
      if (!request_open)
        fail("cfg_done with no request open");
      if (request_edges_seen == 0)
        fail($sformatf("the request of cycle %0d was answered with no gated clock edge", request_cycle));
      if (!cfg_write) begin
        if (known[cfg_memory][cfg_word]) begin
          logic [31:0] expected;
          expected = cfg_high ? memory[cfg_memory][cfg_word][63:32] : memory[cfg_memory][cfg_word][31:0];
          if (cfg_rdata !== expected)
            fail($sformatf("read of the %s half of word %0d of memory %0d gave %h, expected %h",
                           cfg_high ? "high" : "low", cfg_word, cfg_memory, cfg_rdata, expected));
          read_checks++;
        end
      end else if (cfg_high) begin
        memory[cfg_memory][cfg_word] = {cfg_wdata, held_low[cfg_memory]};
        known[cfg_memory][cfg_word] = 1;
      end else begin
        held_low[cfg_memory] = cfg_wdata;
      end
      request_open = 0;
      answered = 1;
      last_answer = cycle;
      next_request = cycle + ACCESS_GAP + (load_step < LOAD_STEPS ? $urandom_range(3) : gap());
    end else if (cfg_done !== 1'b0) begin
      fail("cfg_done is unknown");
    end else if (request_open && cycle - request_cycle > ANSWER_TIMEOUT) begin
      fail($sformatf("no answer to the request of cycle %0d", request_cycle));
      request_open = 0;
      next_request = cycle + 1;
    end
  endtask

  task automatic start_strobe();
    logic [6:0] index;
    index = pick_dwell();
    dwell_strobe = 1'b1;
    dwell_index = index;
    strobes++;
    if (first_after_reset)
      first_cycle_accesses++;
    if (!burst_open) begin
      burst_open = 1;
      burst_start = cycle;
      burst_edges = 0;
    end

    // a strobe that meets a write of its own dwell is not checked
    expect_open = dwell_known(index) && !writes_dwell(index);
    expect_cycle = cycle;
    expect_index = index;
    for (int m = 0; m < 2; m++) begin
      expect_words[m][0] = memory[m][{index, 1'b0}];
      expect_words[m][1] = memory[m][{index, 1'b1}];
    end
    last_strobe = cycle;
    load_end = cycle + LOAD_EDGES - 1;
    load_met = 0;
    next_strobe = cycle + 2 + gap();
  endtask

  task automatic start_request();
    bit         write;
    bit         high;
    bit         which;
    logic [7:0] word;
    // both halves of every word of the dwell set are written first
    if (load_step < LOAD_STEPS) begin
      write = 1;
      high = load_step[0];
      word = {dwell_set[load_step / 8], load_step[1]};
      which = load_step[2];
      load_step++;
    end else begin
      write = chance(50);
      high = chance(50);
      which = 1'($urandom);
      if (chance(75))
        word = {dwell_set[$urandom_range(DWELLS - 1)], 1'($urandom)};
      else
        word = 8'($urandom);
    end

    cfg_req = 1'b1;
    cfg_write = write;
    cfg_memory = which;
    cfg_word = word;
    cfg_high = high;
    cfg_wdata = $urandom;
    if (write)
      writes++;
    else
      reads++;
    if (first_after_reset)
      first_cycle_accesses++;
    request_open = 1;
    request_cycle = cycle;
    request_edges_seen = 0;

    if (expect_open && write && high && word[7:1] == expect_index)
      expect_open = 0;
  endtask

  // inputs of the cycle
  task automatic drive_cycle();
    bit strobe_window;

    cfg_req = 1'b0;
    dwell_strobe = 1'b0;

    reset_hold = (reset_left > 0);
    if (reset_left > 0)
      reset_left--;
    foreach (reset_at[i])
      if (cycle == reset_at[i])
        reset_left = $urandom_range(6, 3);

    // Nothing goes in during a reset or in the cycle that starts one. Every
    // reset is followed by a request in its first cycle, half of them by a
    // strobe as well.
    if (!rst_n || reset_hold) begin
      if (!rst_n && !reset_hold) begin
        next_request = cycle + 1;
        if (chance(50))
          next_strobe = cycle + 1;
      end
    end else begin
      if (cycle >= next_strobe && cycle - last_strobe >= 2)
        start_strobe();
      if (!request_open && cycle >= next_request)
        start_request();
    end

    // a request open during a load can slip it
    if (rst_n && !load_met && request_open && cycle >= last_strobe && cycle <= load_end) begin
      load_met = 1;
      load_end += ACCESS_SLIP;
      slipped_loads++;
    end

    // a strobe burst must clock the gate at least once
    strobe_window = rst_n && cycle >= last_strobe && cycle <= load_end;
    if (burst_open && !strobe_window) begin
      if (burst_edges == 0)
        fail($sformatf("the strobes from cycle %0d saw no gated clock edge", burst_start));
      burst_open = 0;
    end

    // work of this cycle, whose edge comes at its end
    was_strobe_window = strobe_window;
    was_request = request_open || answered;
    was_reset = !rst_n;
    if (!rst_n || strobe_window || was_request) begin
      was_work = 1;
    end else begin
      if (was_work) begin
        idle_windows++;
        idle_start = cycle;
      end
      was_work = 0;
      idle_cycles++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);

    dwell_set[0] = 7'd0;
    dwell_set[1] = 7'd127;
    for (int d = 2; d < DWELLS; d++)
      dwell_set[d] = 7'($urandom_range(126, 1));
    foreach (reset_at[i])
      reset_at[i] = (i + 1) * cycles / (RESETS + 1) + $urandom_range(cycles / 8) - cycles / 16;
    held_low[0] = '0;
    held_low[1] = '0;

    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      check_cycle();
      drive_cycle();
    end
    cycle = cycles;

    $display("t512 gate: %0d strobes, %0d loads met by an access, %0d reads, %0d writes, %0d idle windows of %0d cycles, %0d edges in strobe windows, %0d in requests, %0d pending and %0d read checks, %0d resets of %0d cycles with %0d edges, %0d accesses in the first cycle after one",
             strobes, slipped_loads, reads, writes, idle_windows, idle_cycles, strobe_edges, request_edges,
             pending_checks, read_checks, resets_seen, reset_cycles, reset_edges, first_cycle_accesses);
    if (strobe_edges == 0 || request_edges == 0)
      fail($sformatf("the gate never opened for %s", strobe_edges == 0 ? "a strobe" : "a request"));
    if (idle_windows < MIN_IDLE_WINDOWS)
      fail($sformatf("only %0d idle windows", idle_windows));
    if (pending_checks < MIN_PENDING_CHECKS || read_checks < MIN_READ_CHECKS)
      fail($sformatf("only %0d pending and %0d read checks", pending_checks, read_checks));
    if (resets_seen != RESETS)
      fail($sformatf("%0d core resets seen, %0d driven", resets_seen, RESETS));
    if (slipped_loads < MIN_SLIPPED_LOADS)
      fail($sformatf("only %0d loads met by an access", slipped_loads));
    if (reset_cycles < MIN_RESET_CYCLES)
      fail($sformatf("only %0d reset cycles checked", reset_cycles));
    if (first_cycle_accesses < RESETS)
      fail($sformatf("only %0d accesses in the first cycle after a reset", first_cycle_accesses));
    if (failures == 0)
      $display("T512 GATE PASS %0d %0d %0d %0d %0d %0d %0d %0d", cycles, strobes, reads + writes, idle_windows,
               idle_cycles, strobe_edges, request_edges, reset_edges);
    else
      $display("T512 GATE FAIL after %0d cycles: %0d failures, %0d gated clock edges in %0d idle cycles",
               cycles, failures, idle_edges, idle_cycles);
    $finish;
  end

endmodule
