`timescale 1ns/1ps

module t512_lockstep_tb;

  localparam int TAPS = mpa_pkg::TAPS;
  localparam int ANSWER_TIMEOUT = 200;
  localparam int MAX_REPORTS = 8;

  // A read may be answered up to two cycles after release 3.0's answer, or
  // earlier. Writes must be answered in the same cycle.
  localparam int MAX_LATE = 2;

  // pending taps and index are complete by t + 7, gains by t + 11
  localparam int TAPS_DEPTH = 7;
  localparam int LOAD_DEPTH = 11;

  // the top's rules at the loader
  localparam int STROBE_SPACING = 2;
  localparam int COPY_AFTER_STROBE = 8;
  localparam int BLACKOUT = 16;
  localparam int GAIN_COPY = 3;
  localparam int TRAIN_LENGTH = 50;

  // Requests to one partition are whole APB transfers apart. A write answered
  // in cycle D toggles cfg_master's acknowledge at D + 2. The APB side sees it
  // through two pclk flops, goes through CHECK and raises pready, and the next
  // transfer's setup edge toggles the request, five pclk edges after the first
  // one that saw the acknowledge. The core side then takes four more edges to
  // issue cfg_req and the partition one to register it. With pclk down to
  // 19.1 ns and clk at 6.25 ns, five pclk periods are 15.3 clk periods, so the
  // next request reaches the loader at D + 23 at the earliest: 25 cycles after
  // a write request, 28 after a read.
  localparam int ACCESS_GAP = 23;

  // A high-half write of word 2d + 1 served after release 3.0's read of it
  // and up to the derivative's read (pins at t + 3 for path 0, t + 5 for
  // path 1, which the write goes ahead of) reaches the derivative's load of
  // dwell d only, so its gain may take either word.
  localparam int RACE_FIRST = 2;
  localparam int RACE_LAST [2] = '{3, 5};

  // minimum counts for a run that tested something
  localparam int MIN_REPLACED_TWO = 20;
  localparam int MIN_REPLACED_CLOSE = 20;
  localparam int MIN_TRAINS = 3;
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
  int cycles = 150000;
  int cycle = 0;
  bit trace = 0;
  int failures = 0;
  int first_failure = -1;

  // counts
  int strobes = 0;
  int replaced = 0;
  int replaced_two = 0;
  int replaced_close = 0;
  int replaced_in_flight = 0;
  int trains = 0;
  int train_accesses = 0;
  int copies = 0;
  int reads = 0;
  int writes = 0;
  int fill_writes = 0;
  int collisions = 0;
  int fetched_writes = 0;
  int race_writes = 0;
  int race_new = 0;
  int resets_mid_load = 0;
  int resets_mid_access = 0;
  int resets = 0;
  int dropped = 0;
  int lost_reads = 0;
  int lost_reference_reads = 0;
  int pending_checks = 0;
  int tap_checks = 0;
  int latest = -1000;
  int earliest = 1000;
  int shortest_gap = 1000;

  // strobes and copies
  bit          strobe_seen = 0;
  int          last_strobe = -1000;
  logic [6:0]  last_index = '0;
  int          last_copy = -1000;
  bit          switch_waiting = 0;
  int          next_strobe = 0;
  logic [6:0]  next_index = '0;
  int          copy_at = -1;
  int          train_left = 0;
  bit          train_access = 0;
  logic [6:0]  hot [4];

  // the path equalizers' copies: taps at the marked sample, gains and index
  // three cycles later
  config_t     active [2];
  config_t     copied [2];
  int          gain_copy_at = -1;
  int          active_equal_from = 0;

  // gains of a racing write, per path, that the derivative may hold instead
  // of release 3.0's
  bit [1:0]         pending_race = '0;
  logic [1:0][31:0] pending_race_word;
  bit [1:0]         active_race = '0;
  logic [1:0][31:0] active_race_word;
  logic [1:0][31:0] hold_low = '0;

  // cfg_ access, one at a time and to both loaders in the same cycle
  bit          fill = 1;
  int          fill_step = 0;
  bit          access_open = 0;
  int          access_cycle = -1000;
  bit          access_collided = 0;
  bit          access_fetched = 0;
  int          answer_cycle [2];
  logic [31:0] answer_data [2];
  int          next_access = 0;
  int          aim = -100;

  // resets
  int          reset_left = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic string unit_name(int unit);
    return unit == 0 ? "release 3.0" : "T512";
  endfunction

  task automatic fail(string message);
    failures++;
    if (first_failure < 0)
      first_failure = cycle;
    if (failures <= MAX_REPORTS) begin
      $display("T512 LOCKSTEP FAIL cycle %0d: %s (last strobe %0d dwell %0d, last copy %0d, last access %0d)",
               cycle, message, last_strobe, last_index, last_copy, access_cycle);
      $error("t512 lockstep bench failed");
    end
  endtask

  function automatic string fields(config_t value);
    return $sformatf("index %0d taps0 %h taps1 %h gains0 %h %h gains1 %h %h", value.index,
                     value.taps[0], value.taps[1], value.gain_i[0], value.gain_q[0],
                     value.gain_i[1], value.gain_q[1]);
  endfunction

  // the derivative's value with a racing write's gain taken as release 3.0's
  function automatic config_t settle_race(config_t reference_value, config_t derivative_value,
                                          bit [1:0] race, logic [1:0][31:0] race_word);
    for (int path = 0; path < 2; path++)
      if (race[path] && {derivative_value.gain_q[path], derivative_value.gain_i[path]} === race_word[path]) begin
        derivative_value.gain_i[path] = reference_value.gain_i[path];
        derivative_value.gain_q[path] = reference_value.gain_q[path];
      end
    return derivative_value;
  endfunction

  task automatic compare_config(string what, config_t reference_value, config_t derivative_value);
    if (derivative_value !== reference_value)
      fail($sformatf("%s differs: release 3.0 %s, T512 %s", what, fields(reference_value),
                     fields(derivative_value)));
  endtask

  function automatic int load_age();
    return strobe_seen ? cycle - last_strobe : 1000;
  endfunction

  function automatic bit load_in_flight();
    return load_age() < LOAD_DEPTH;
  endfunction

  // outputs of the cycle
  task automatic check_cycle();
    config_t pending [2];
    config_t settled;

    pending[0] = pending_of(0);
    pending[1] = pending_of(1);

    if (!rst_n) begin
      for (int unit = 0; unit < 2; unit++)
        active[unit] = '0;
      gain_copy_at = -1;
      active_equal_from = 0;
      active_race = '0;
      pending_race = '0;
      hold_low = '0;
      if (access_open)
        reset_meets_access();
      return;
    end

    check_answers();

    if (cycle >= active_equal_from)
      compare_config("active configuration", active[0],
                     settle_race(active[0], active[1], active_race, active_race_word));

    if (load_age() >= TAPS_DEPTH && load_in_flight()) begin
      if (pending[1].taps !== pending[0].taps || pending[1].index !== pending[0].index)
        fail($sformatf("pending taps or index differ %0d cycles after the strobe: release 3.0 %s, T512 %s",
                       load_age(), fields(pending[0]), fields(pending[1])));
      tap_checks++;
    end

    if (!load_in_flight()) begin
      settled = settle_race(pending[0], pending[1], pending_race, pending_race_word);
      compare_config("pending configuration outside a load", pending[0], settled);
      pending_checks++;
    end

    // taps and index must hold from the copy to the gain copy
    if (gain_copy_at >= 0 && cycle > last_copy)
      for (int unit = 0; unit < 2; unit++)
        if (pending[unit].taps !== copied[unit].taps || pending[unit].index !== copied[unit].index)
          fail($sformatf("%s pending taps or index moved %0d cycles after the copy", unit_name(unit),
                         cycle - last_copy));

    if (gain_copy_at == cycle) begin
      settled = settle_race(pending[0], pending[1], pending_race, pending_race_word);
      if (settled.gain_i !== pending[0].gain_i || settled.gain_q !== pending[0].gain_q ||
          settled.index !== pending[0].index)
        fail($sformatf("pending gains or index differ at the gain copy: release 3.0 %s, T512 %s",
                       fields(pending[0]), fields(pending[1])));
      if (settled !== pending[1])
        race_new++;
      for (int unit = 0; unit < 2; unit++) begin
        active[unit].gain_i = pending[unit].gain_i;
        active[unit].gain_q = pending[unit].gain_q;
        active[unit].index = pending[unit].index;
      end
      active_race = pending_race;
      active_race_word = pending_race_word;
      gain_copy_at = -1;
    end
  endtask

  // answers
  task automatic check_answers();
    for (int unit = 0; unit < 2; unit++) begin
      if (done[unit] === 1'b1) begin
        if (!access_open || answer_cycle[unit] >= 0)
          fail($sformatf("%s cfg_done with no access open", unit_name(unit)));
        answer_cycle[unit] = cycle;
        answer_data[unit] = rdata[unit];
        if (trace && !fill)
          $display("%0d: %s answers, data %h", cycle, unit_name(unit), rdata[unit]);
      end else if (done[unit] !== 1'b0) begin
        fail($sformatf("%s cfg_done is unknown", unit_name(unit)));
      end
    end

    if (!access_open)
      return;

    if (cycle - last_strobe >= -1 && cycle - last_strobe <= 7)
      access_collided = 1;

    if (cfg_write && answer_cycle[1] >= 0 && answer_cycle[0] < 0) begin
      fail($sformatf("T512 answered the write of cycle %0d before release 3.0", access_cycle));
      close_access();
    end else if (cfg_write && answer_cycle[0] >= 0 && answer_cycle[1] < 0) begin
      fail($sformatf("the %s-half write of path %0d word %0d (cycle %0d) was taken by release 3.0 in cycle %0d and not by T512",
                     cfg_high ? "high" : "low", cfg_memory, cfg_word, access_cycle, answer_cycle[0]));
      close_access();
    end else if (answer_cycle[0] >= 0 && answer_cycle[1] < 0 && cycle - answer_cycle[0] >= MAX_LATE) begin
      fail($sformatf("T512 has not answered the read of cycle %0d, %0d cycles after release 3.0",
                     access_cycle, cycle - answer_cycle[0] + 1));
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
    next_access = cycle + ACCESS_GAP;
  endtask

  // A reset drops an access that neither loader has answered. It also drops
  // a read that one loader has answered and the other still holds, since
  // the derivative may answer up to two cycles later or some cycles earlier.
  task automatic reset_meets_access();
    if (answer_cycle[0] < 0 && answer_cycle[1] < 0) begin
      dropped++;
    end else if (answer_cycle[1] < 0 && !cfg_write && cycle - answer_cycle[0] <= MAX_LATE) begin
      lost_reads++;
      if (trace)
        $display("%0d: T512's answer to the read of cycle %0d lost to the reset", cycle, access_cycle);
    end else if (answer_cycle[0] < 0 && !cfg_write) begin
      lost_reference_reads++;
      if (trace)
        $display("%0d: release 3.0's answer to the read of cycle %0d lost to the reset", cycle, access_cycle);
    end else begin
      fail($sformatf("reset with the access of cycle %0d answered by one loader only", access_cycle));
    end
    close_access();
  endtask

  // The bench tracks the holding registers to know the word that a racing
  // high-half write puts in the memory.
  task automatic note_race();
    int served;

    served = answer_cycle[0] - 1;
    if (!cfg_high) begin
      hold_low[cfg_memory] = cfg_wdata;
      return;
    end
    if (!strobe_seen || cfg_word != {last_index, 1'b1} ||
        served - last_strobe < RACE_FIRST || served - last_strobe > RACE_LAST[cfg_memory])
      return;
    pending_race[cfg_memory] = 1;
    pending_race_word[cfg_memory] = hold_low[cfg_memory];
    race_writes++;
    if (trace)
      $display("%0d: the write of cycle %0d races the load of cycle %0d", cycle, access_cycle, last_strobe);
  endtask

  task automatic finish_access();
    int late;

    late = answer_cycle[1] - answer_cycle[0];
    if (late > MAX_LATE || (cfg_write && late != 0))
      fail($sformatf("T512 answered the %s of cycle %0d %0d cycles after release 3.0",
                     cfg_write ? "write" : "read", access_cycle, late));
    if (!fill) begin
      latest = (late > latest) ? late : latest;
      earliest = (late < earliest) ? late : earliest;
    end

    if (!cfg_write && answer_data[1] !== answer_data[0])
      fail($sformatf("read of the %s half of path %0d word %0d (cycle %0d) gave %h, release 3.0 %h",
                     cfg_high ? "high" : "low", cfg_memory, cfg_word, access_cycle,
                     answer_data[1], answer_data[0]));

    if (cfg_write)
      note_race();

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
    next_access = cycle + ACCESS_GAP;
    aim = -100;
    if (!fill) begin
      case ($urandom_range(9))
        0, 1, 2, 3: next_access += $urandom_range(2);
        4, 5, 6: next_access += $urandom_range(10, 3);
        default: next_access += $urandom_range(60, 11);
      endcase
      // aim half of the accesses at a load, from t - 2 to t + 7
      if (chance(50))
        aim = $urandom_range(9) - 2;
    end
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
    if (train_left > 0) begin
      train_left--;
      next_strobe = last_strobe + $urandom_range(4, 3);
      if (train_left == TRAIN_LENGTH / 2)
        train_access = 1;
      return;
    end
    if (kind < 1) begin
      train_left = TRAIN_LENGTH - 1;
      trains++;
      next_strobe = last_strobe + $urandom_range(4, 3);
    end else if (kind < 20) begin
      next_strobe = last_strobe + STROBE_SPACING;
    end else if (kind < 35) begin
      next_strobe = last_strobe + $urandom_range(4, 3);
    end else if (kind < 45) begin
      next_strobe = last_strobe + $urandom_range(40, 5);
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
      else if (t - last_strobe <= 4)
        replaced_close++;
      if (t - last_strobe < LOAD_DEPTH)
        replaced_in_flight++;
    end
    port_strobe = 1'b1;
    port_index = next_index;
    if (trace)
      $display("%0d: strobe dwell %0d", t, next_index);
    strobes++;
    pending_race = '0;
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
    if (copied[1].taps !== copied[0].taps)
      fail($sformatf("pending taps differ at a copy: release 3.0 %s, T512 %s", fields(copied[0]),
                     fields(copied[1])));
    pending_checks++;
    if (active_equal_from > cycle)
      active_equal_from = cycle + GAIN_COPY + 1;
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

  // An aimed access waits for its place in a load, or for 400 cycles.
  function automatic bit access_due();
    if (cycle < next_access)
      return 0;
    if (train_access || aim == -100 || cycle > next_access + 400)
      return 1;
    if (aim < 0)
      return next_strobe == cycle + 1 - aim;
    return strobe_seen && cycle + 1 - last_strobe == aim;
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
      if (train_access && train_left > 0)
        train_accesses++;
      train_access = 0;
    end
    cfg_wdata = $urandom;
    cfg_req = 1'b1;
    if (trace && !fill)
      $display("%0d: %s of the %s half of path %0d word %0d, data %h", cycle, cfg_write ? "write" : "read",
               cfg_high ? "high" : "low", cfg_memory, cfg_word, cfg_wdata);

    if (cycle - access_cycle < shortest_gap && !fill)
      shortest_gap = cycle - access_cycle;
    access_open = 1;
    access_cycle = cycle;
    access_collided = 0;
    access_fetched = cfg_write && cfg_high && load_in_flight() && cfg_word[7:1] == last_index;
    answer_cycle[0] = -1;
    answer_cycle[1] = -1;
  endtask

  // inputs of the cycle
  task automatic drive_cycle();
    bit lose_read;

    port_strobe = 1'b0;
    cfg_req = 1'b0;

    // A reset while one loader has answered a read and the other has not is
    // forced often, as the later answer is then lost.
    lose_read = access_open && !cfg_write && ((answer_cycle[0] >= 0) != (answer_cycle[1] >= 0));
    if (reset_left > 0) begin
      reset_left--;
    end else if (rst_n && !reset_hold && !fill && train_left == 0 &&
                 ((lose_read && chance(30)) || (load_in_flight() && cycle > last_strobe && chance(2)) ||
                  (access_open && chance(1)) || $urandom_range(999) == 0)) begin
      reset_left = $urandom_range(4, 1);
      resets++;
      if (trace)
        $display("%0d: reset for %0d cycles", cycle, reset_left);
      if (load_in_flight())
        resets_mid_load++;
      if (access_open)
        resets_mid_access++;
    end
    reset_hold = reset_left > 0;

    // nothing goes in during a reset or in the cycle that starts one
    if (!rst_n || reset_hold) begin
      strobe_seen = 0;
      switch_waiting = 0;
      train_left = 0;
      train_access = 0;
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

    if (!access_open && access_due())
      start_access();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    trace = $test$plusargs("trace");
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
    if (failures == 0 && (replaced_two < MIN_REPLACED_TWO || replaced_close < MIN_REPLACED_CLOSE ||
                          trains < MIN_TRAINS || train_accesses < MIN_TRAINS || copies < MIN_COPIES ||
                          collisions < MIN_COLLISIONS || fetched_writes < MIN_FETCHED_WRITES ||
                          resets_mid_load < MIN_RESETS))
      fail($sformatf("too few cases: %0d strobes replaced two cycles apart, %0d three or four apart, %0d trains with %0d accesses, %0d copies, %0d collisions, %0d writes of words in flight, %0d resets mid-load",
                     replaced_two, replaced_close, trains, train_accesses, copies, collisions, fetched_writes,
                     resets_mid_load));

    if (failures > 0) begin
      $display("T512 LOCKSTEP FAIL seed %0d: %0d mismatches, the first at cycle %0d", seed, failures, first_failure);
      $fatal(1, "t512 lockstep bench failed");
    end

    $display("T512 LOCKSTEP PASS seed %0d, %0d cycles: %0d strobes, %0d replaced (%0d two cycles apart, %0d three or four, %0d in flight), %0d trains of %0d with %0d accesses, %0d copies, %0d cfg reads, %0d cfg writes (after %0d fill writes, requests at least %0d cycles apart), %0d collisions with loads (%0d writes of words in flight, %0d racing writes, %0d taken by T512), %0d resets (%0d mid-load, %0d mid-access, %0d accesses dropped, %0d T512 reads lost, %0d release 3.0 reads lost), %0d tap checks, %0d pending checks, T512 answers %0d to %0d cycles after release 3.0",
             seed, cycles, strobes, replaced, replaced_two, replaced_close, replaced_in_flight, trains, TRAIN_LENGTH,
             train_accesses, copies, reads, writes, fill_writes, shortest_gap, collisions, fetched_writes, race_writes,
             race_new, resets, resets_mid_load, resets_mid_access, dropped, lost_reads, lost_reference_reads, tap_checks, pending_checks,
             earliest, latest);
    $finish;
  end

endmodule
