`timescale 1ns/1ps

module t512_lockstep_tb;

  localparam int TAPS = mpa_pkg::TAPS;
  localparam int ANSWER_TIMEOUT = 200;
  localparam int MAX_REPORTS = 8;

  // the derivative's answers may come a few cycles after release 3.0's
  localparam int MAX_LATE = 4;

  // the derivative's pending registers are complete at t + 7
  localparam int LOAD_DEPTH = 7;

  // the top's rules at the loader
  localparam int STROBE_SPACING = 2;
  localparam int COPY_AFTER_STROBE = 8;
  localparam int BLACKOUT = 16;
  localparam int GAIN_COPY = 3;

  // minimum counts for a run that tested something
  localparam int MIN_REPLACED_TWO = 20;
  localparam int MIN_COPIES = 100;
  localparam int MIN_COLLISIONS = 100;
  localparam int MIN_FETCHED_WRITES = 10;
  localparam int MIN_RESETS = 10;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic reset_hold = 1'b1;
  logic rst_n = 1'b0;

  // the partition's reset synchronizer moves rst_n on a clock edge
  always @(posedge clk)
    rst_n <= ~reset_hold;

  logic        port_strobe = 1'b0;
  logic [6:0]  port_index = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_memory = 1'b0;
  logic [7:0]  cfg_word = '0;
  logic        cfg_high = 1'b0;
  logic [31:0] cfg_wdata = '0;

  // The partition connects the derivative's loader to its dwell ports and
  // release 3.0's to the input register a cycle later. The bench counts
  // strobe cycles t at release 3.0's loader.
  logic        strobe_q;
  logic [6:0]  index_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      strobe_q <= 1'b0;
      index_q <= '0;
    end else begin
      strobe_q <= port_strobe;
      if (port_strobe)
        index_q <= port_index;
    end

  // loader outputs, index 0 release 3.0 and index 1 the derivative
  logic [1:0]               done;
  logic [1:0][31:0]         rdata;
  logic [1:0][16*TAPS-1:0]  pend_taps0;
  logic [1:0][15:0]         pend_gain_i0;
  logic [1:0][15:0]         pend_gain_q0;
  logic [1:0][16*TAPS-1:0]  pend_taps1;
  logic [1:0][15:0]         pend_gain_i1;
  logic [1:0][15:0]         pend_gain_q1;
  logic [1:0][6:0]          pend_index;

  cfg_loader reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .dwell_strobe (strobe_q),
    .dwell_index  (index_q),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_memory   (cfg_memory),
    .cfg_word     (cfg_word),
    .cfg_high     (cfg_high),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (done[0]),
    .cfg_rdata    (rdata[0]),
    .pend_taps0   (pend_taps0[0]),
    .pend_gain_i0 (pend_gain_i0[0]),
    .pend_gain_q0 (pend_gain_q0[0]),
    .pend_taps1   (pend_taps1[0]),
    .pend_gain_i1 (pend_gain_i1[0]),
    .pend_gain_q1 (pend_gain_q1[0]),
    .pend_index   (pend_index[0])
  );

  cfg_loader_t512 derivative (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .dwell_strobe (port_strobe),
    .dwell_index  (port_index),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_memory   (cfg_memory),
    .cfg_word     (cfg_word),
    .cfg_high     (cfg_high),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (done[1]),
    .cfg_rdata    (rdata[1]),
    .pend_taps0   (pend_taps0[1]),
    .pend_gain_i0 (pend_gain_i0[1]),
    .pend_gain_q0 (pend_gain_q0[1]),
    .pend_taps1   (pend_taps1[1]),
    .pend_gain_i1 (pend_gain_i1[1]),
    .pend_gain_q1 (pend_gain_q1[1]),
    .pend_index   (pend_index[1])
  );

  // a loader's configuration as the path equalizers see it
  typedef struct packed {
    logic [1:0][16*TAPS-1:0] taps;
    logic [1:0][15:0]        gain_i;
    logic [1:0][15:0]        gain_q;
    logic [6:0]              index;
  } config_t;

  function automatic config_t pending_of(int unit);
    config_t value;
    value.taps = {pend_taps1[unit], pend_taps0[unit]};
    value.gain_i = {pend_gain_i1[unit], pend_gain_i0[unit]};
    value.gain_q = {pend_gain_q1[unit], pend_gain_q0[unit]};
    value.index = pend_index[unit];
    return value;
  endfunction

  int unsigned seed = 1;
  int cycles = 40000;
  int cycle = 0;
  bit trace = 0;
  bit old_or_new = 0;
  int failures = 0;
  int first_failure = -1;

  // counts
  int strobes = 0;
  int replaced = 0;
  int replaced_two = 0;
  int replaced_in_flight = 0;
  int copies = 0;
  int reads = 0;
  int writes = 0;
  int fill_writes = 0;
  int collisions = 0;
  int fetched_writes = 0;
  int resets_mid_load = 0;
  int resets = 0;
  int pending_checks = 0;
  int unchecked_loads = 0;
  int latest = -1000;
  int earliest = 1000;

  // strobes and copies
  bit          strobe_seen = 0;
  int          last_strobe = -1000;
  logic [6:0]  last_index = '0;
  int          last_copy = -1000;
  bit          switch_waiting = 0;
  int          next_strobe = 0;
  logic [6:0]  next_index = '0;
  int          copy_at = -1;
  logic [6:0]  hot [4];

  // the path equalizers' copies: taps at the marked sample, gains and index
  // three cycles later
  config_t     active [2];
  config_t     copied [2];
  int          gain_copy_at = -1;
  int          active_equal_from = 0;

  // set when a write of the last strobe's dwell lands during its load
  bit          load_unchecked = 0;

  // cfg_ access, one at a time and to both loaders in the same cycle
  bit          fill = 1;
  int          fill_step = 0;
  bit          access_open = 0;
  int          access_cycle = 0;
  bit          access_collided = 0;
  bit          access_fetched = 0;
  int          answer_cycle [2];
  logic [31:0] answer_data [2];
  int          next_access = 0;

  // resets
  int          reset_left = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic fail(string message);
    failures++;
    if (first_failure < 0)
      first_failure = cycle;
    if (failures <= MAX_REPORTS) begin
      $display("T512 LOCKSTEP FAIL cycle %0d: %s (last strobe %0d dwell %0d, last copy %0d)",
               cycle, message, last_strobe, last_index, last_copy);
      $error("t512 lockstep bench failed");
    end
  endtask

  function automatic string fields(config_t value);
    return $sformatf("index %0d taps0 %h taps1 %h gains0 %h %h gains1 %h %h", value.index,
                     value.taps[0], value.taps[1], value.gain_i[0], value.gain_q[0],
                     value.gain_i[1], value.gain_q[1]);
  endfunction

  task automatic compare_config(string what, config_t reference_value, config_t derivative_value);
    if (derivative_value !== reference_value)
      fail($sformatf("%s differs: release 3.0 %s, T512 %s", what, fields(reference_value),
                     fields(derivative_value)));
  endtask

  function automatic bit load_in_flight();
    return strobe_seen && cycle - last_strobe < LOAD_DEPTH;
  endfunction

  // a strobe's reads hold the derivative's port from t to t + 3
  function automatic bit port_busy();
    return strobe_seen && cycle - last_strobe <= 3;
  endfunction

  // outputs of the cycle
  task automatic check_cycle();
    config_t pending [2];

    pending[0] = pending_of(0);
    pending[1] = pending_of(1);

    if (!rst_n) begin
      for (int unit = 0; unit < 2; unit++)
        active[unit] = '0;
      gain_copy_at = -1;
      active_equal_from = 0;
      return;
    end

    check_answers();

    if (cycle >= active_equal_from)
      compare_config("active configuration", active[0], active[1]);

    if (!load_in_flight() && !load_unchecked) begin
      compare_config("pending configuration outside a load", pending[0], pending[1]);
      pending_checks++;
    end

    // the pending configuration must not move while a marked sample is copied
    if (gain_copy_at >= 0 && cycle > last_copy)
      for (int unit = 0; unit < 2; unit++)
        if (pending[unit] !== copied[unit])
          fail($sformatf("%s pending configuration moved %0d cycles after the copy",
                         unit == 0 ? "release 3.0" : "T512", cycle - last_copy));

    if (gain_copy_at == cycle) begin
      for (int unit = 0; unit < 2; unit++) begin
        active[unit].gain_i = pending[unit].gain_i;
        active[unit].gain_q = pending[unit].gain_q;
        active[unit].index = pending[unit].index;
      end
      gain_copy_at = -1;
    end
  endtask

  // answers
  task automatic check_answers();
    for (int unit = 0; unit < 2; unit++) begin
      if (done[unit] === 1'b1) begin
        if (!access_open || answer_cycle[unit] >= 0)
          fail($sformatf("%s cfg_done with no access open", unit == 0 ? "release 3.0" : "T512"));
        answer_cycle[unit] = cycle;
        answer_data[unit] = rdata[unit];
        if (trace && !fill)
          $display("%0d: %s answers, data %h", cycle, unit == 0 ? "release 3.0" : "T512", rdata[unit]);
      end else if (done[unit] !== 1'b0) begin
        fail($sformatf("%s cfg_done is unknown", unit == 0 ? "release 3.0" : "T512"));
      end
    end

    if (!access_open)
      return;

    if (port_busy())
      access_collided = 1;

    if (answer_cycle[0] >= 0 && answer_cycle[1] < 0 && cycle - answer_cycle[0] > MAX_LATE) begin
      fail($sformatf("T512 has not answered the access of cycle %0d, %0d cycles after release 3.0",
                     access_cycle, cycle - answer_cycle[0]));
      close_access();
    end else if (cycle - access_cycle > ANSWER_TIMEOUT) begin
      fail($sformatf("no answer to the access of cycle %0d", access_cycle));
      close_access();
    end else if (answer_cycle[0] >= 0 && answer_cycle[1] >= 0) begin
      finish_access();
    end
  endtask

  task automatic close_access();
    access_open = 0;
    next_access = cycle + 1;
  endtask

  // A high-half write lands at the end of the cycle of its answer. With
  // +old_or_new, a load whose dwell is written while it reads is not
  // compared, because the interface lets such a load take the old or the
  // new words.
  function automatic bit write_meets_load();
    if (!old_or_new || !cfg_write || !cfg_high || !strobe_seen || cfg_word[7:1] != last_index)
      return 0;
    for (int unit = 0; unit < 2; unit++)
      if (answer_cycle[unit] >= last_strobe - 1 && answer_cycle[unit] < last_strobe + LOAD_DEPTH)
        return 1;
    return 0;
  endfunction

  task automatic finish_access();
    int late;

    late = answer_cycle[1] - answer_cycle[0];
    if (late > MAX_LATE)
      fail($sformatf("T512 answered the access of cycle %0d %0d cycles after release 3.0", access_cycle, late));
    if (!fill) begin
      latest = (late > latest) ? late : latest;
      earliest = (late < earliest) ? late : earliest;
    end

    if (!cfg_write && answer_data[1] !== answer_data[0])
      fail($sformatf("read of the %s half of path %0d word %0d (cycle %0d) gave %h, release 3.0 %h",
                     cfg_high ? "high" : "low", cfg_memory, cfg_word, access_cycle,
                     answer_data[1], answer_data[0]));

    if (write_meets_load()) begin
      if (!load_unchecked)
        unchecked_loads++;
      load_unchecked = 1;
      if (trace)
        $display("%0d: the write of cycle %0d lands during the load of cycle %0d", cycle, access_cycle,
                 last_strobe);
    end

    if (!fill) begin
      if (cfg_write)
        writes++;
      else
        reads++;
      collisions += access_collided;
      fetched_writes += access_fetched;
    end else begin
      fill_writes++;
      fill = fill_step < 1024;
    end

    access_open = 0;
    if (fill)
      next_access = cycle + 1;
    else
      case ($urandom_range(9))
        0, 1, 2, 3, 4, 5: next_access = cycle + 1 + $urandom_range(2);
        6, 7, 8: next_access = cycle + 1 + $urandom_range(10, 3);
        default: next_access = cycle + 1 + $urandom_range(60, 11);
      endcase
  endtask

  // the dwell that the next strobe loads
  function automatic logic [6:0] pick_dwell();
    if (chance(60))
      return hot[$urandom_range(3)];
    return 7'($urandom);
  endfunction

  // the next event after a strobe: another strobe while this one loads or
  // waits, or a copy and the next strobe after the blackout
  task automatic plan_after_strobe();
    int kind;
    kind = $urandom_range(99);
    next_index = pick_dwell();
    copy_at = -1;
    if (kind < 20) begin
      next_strobe = last_strobe + STROBE_SPACING;
    end else if (kind < 35) begin
      next_strobe = last_strobe + $urandom_range(LOAD_DEPTH, STROBE_SPACING + 1);
    end else if (kind < 45) begin
      next_strobe = last_strobe + $urandom_range(40, LOAD_DEPTH + 1);
    end else begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4: copy_at = last_strobe + COPY_AFTER_STROBE;
        5, 6, 7: copy_at = last_strobe + COPY_AFTER_STROBE + $urandom_range(3, 1);
        default: copy_at = last_strobe + COPY_AFTER_STROBE + $urandom_range(40, 4);
      endcase
      case ($urandom_range(9))
        0, 1, 2: next_strobe = copy_at + BLACKOUT;
        3, 4, 5, 6: next_strobe = copy_at + BLACKOUT + $urandom_range(20, 1);
        default: next_strobe = copy_at + BLACKOUT + $urandom_range(200, 21);
      endcase
    end
  endtask

  // a strobe at the ports, which release 3.0's loader sees in cycle t
  task automatic start_strobe(int t);
    if (switch_waiting) begin
      replaced++;
      if (t - last_strobe == STROBE_SPACING)
        replaced_two++;
      if (t - last_strobe < LOAD_DEPTH)
        replaced_in_flight++;
    end
    port_strobe = 1'b1;
    port_index = next_index;
    if (trace)
      $display("%0d: strobe dwell %0d", t, next_index);
    strobes++;
    load_unchecked = 0;
    strobe_seen = 1;
    last_strobe = t;
    last_index = next_index;
    switch_waiting = 1;
    plan_after_strobe();
  endtask

  // a marked sample reaches the partition input register
  task automatic start_copy();
    for (int unit = 0; unit < 2; unit++) begin
      copied[unit] = pending_of(unit);
      active[unit].taps = copied[unit].taps;
    end
    if (!load_unchecked) begin
      compare_config("pending configuration at a copy", copied[0], copied[1]);
      pending_checks++;
      if (active_equal_from > cycle)
        active_equal_from = cycle + GAIN_COPY + 1;
    end else begin
      active_equal_from = cycles + 1;
    end
    gain_copy_at = cycle + GAIN_COPY;
    last_copy = cycle;
    if (trace)
      $display("%0d: copy", cycle);
    switch_waiting = 0;
    copies++;
  endtask

  // a word of the dwell in flight, the next one, a hot one or any
  function automatic logic [7:0] pick_word();
    bit half;
    half = 1'($urandom);
    case ($urandom_range(9))
      0, 1, 2: return {last_index, half};
      3, 4: return {next_index, half};
      5, 6: return {hot[$urandom_range(3)], half};
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic start_access();
    if (fill) begin
      // both halves of every word of both paths, low half first
      cfg_write = 1'b1;
      cfg_high = fill_step[0];
      cfg_word = 8'(fill_step >> 1);
      cfg_memory = fill_step[9];
      fill_step++;
    end else begin
      cfg_write = chance(50);
      cfg_high = chance(50);
      cfg_memory = 1'($urandom);
      cfg_word = pick_word();
    end
    cfg_wdata = $urandom;
    cfg_req = 1'b1;
    if (trace && !fill)
      $display("%0d: %s of the %s half of path %0d word %0d, data %h", cycle, cfg_write ? "write" : "read",
               cfg_high ? "high" : "low", cfg_memory, cfg_word, cfg_wdata);

    access_open = 1;
    access_cycle = cycle;
    access_collided = 0;
    access_fetched = cfg_write && cfg_high && load_in_flight() && cfg_word[7:1] == last_index;
    answer_cycle[0] = -1;
    answer_cycle[1] = -1;
  endtask

  // inputs of the cycle
  task automatic drive_cycle();
    port_strobe = 1'b0;
    cfg_req = 1'b0;

    // Resets start only with no access open, because one that drops a
    // write in flight may leave the two memories with different words.
    if (reset_left > 0) begin
      reset_left--;
    end else if (rst_n && !reset_hold && !access_open && !fill &&
                 ((load_in_flight() && cycle > last_strobe && chance(2)) || $urandom_range(999) == 0)) begin
      reset_left = $urandom_range(4, 1);
      resets++;
      if (trace)
        $display("%0d: reset for %0d cycles", cycle, reset_left);
      if (load_in_flight())
        resets_mid_load++;
    end
    reset_hold = reset_left > 0;

    // nothing goes in during a reset or in the cycle that starts one
    if (!rst_n || reset_hold) begin
      strobe_seen = 0;
      load_unchecked = 0;
      switch_waiting = 0;
      copy_at = -1;
      last_copy = -1000;
      next_strobe = cycle + $urandom_range(12, 1);
      return;
    end

    if (switch_waiting && cycle == copy_at && cycle - last_strobe >= COPY_AFTER_STROBE)
      start_copy();
    else if (!fill && cycle + 1 >= next_strobe && cycle + 1 - last_copy >= BLACKOUT &&
             (!strobe_seen || cycle + 1 - last_strobe >= STROBE_SPACING))
      start_strobe(cycle + 1);

    if (!access_open && cycle >= next_access)
      start_access();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    trace = $test$plusargs("trace");
    old_or_new = $test$plusargs("old_or_new");
    process::self().srandom(seed);

    hot[0] = 7'd0;
    hot[1] = 7'd127;
    hot[2] = 7'($urandom_range(126, 1));
    hot[3] = 7'($urandom_range(126, 1));
    next_index = pick_dwell();
    for (int unit = 0; unit < 2; unit++) begin
      active[unit] = '0;
      answer_cycle[unit] = -1;
    end

    // reset for 4 edges, then the fill, then random traffic
    reset_left = 4;
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      check_cycle();
      drive_cycle();
      if (failures > MAX_REPORTS)
        break;
    end

    if (failures == 0 && fill)
      fail("the fill of the memories did not finish");
    if (failures == 0 && (replaced_two < MIN_REPLACED_TWO || copies < MIN_COPIES ||
                          collisions < MIN_COLLISIONS || fetched_writes < MIN_FETCHED_WRITES ||
                          resets_mid_load < MIN_RESETS))
      fail($sformatf("too few cases: %0d strobes replaced two cycles apart, %0d copies, %0d collisions, %0d writes of words in flight, %0d resets mid-load",
                     replaced_two, copies, collisions, fetched_writes, resets_mid_load));

    if (failures > 0) begin
      $display("T512 LOCKSTEP FAIL seed %0d: %0d mismatches, the first at cycle %0d", seed, failures, first_failure);
      $fatal(1, "t512 lockstep bench failed");
    end

    $display("T512 LOCKSTEP PASS seed %0d, %0d cycles: %0d strobes, %0d replaced (%0d two cycles apart, %0d in flight), %0d copies, %0d cfg reads, %0d cfg writes (after %0d fill writes), %0d collisions with loads (%0d writes of words in flight), %0d resets mid-load of %0d, %0d pending checks, T512 answers %0d to %0d cycles after release 3.0, %0d loads not compared after a write of their dwell",
             seed, cycles, strobes, replaced, replaced_two, replaced_in_flight, copies, reads, writes, fill_writes,
             collisions, fetched_writes, resets_mid_load, resets, pending_checks, earliest, latest, unchecked_loads);
    $finish;
  end

endmodule
