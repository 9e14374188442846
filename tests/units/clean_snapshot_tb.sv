`timescale 1ns/1ps

module clean_snapshot_tb;

  localparam int WORDS = mpa_pkg::SNAP_WORDS;
  localparam int WIDTH = mpa_pkg::SNAP_WIDTH;
  localparam int LAGS = 8;
  localparam int HISTORY = 64;
  localparam int CLOSE_LIMIT = 4;

  // The top's monitor input register, its shared stage, three pipe stages and
  // the partition's input register put a monitor sample 5 cycles behind the
  // register that defines its lags.
  localparam int MONITOR_DELAY = 5;
  localparam int REACH = MONITOR_DELAY + 2 * LAGS + 2;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic               reset_hold = 1'b1;
  logic               rst_n = 1'b0;
  logic               corr_en = 1'b0;
  logic               mon_valid = 1'b0;
  logic signed [11:0] mon_i = '0;
  logic signed [11:0] mon_q = '0;
  logic               drv_valid = 1'b0;
  logic [3:0]         drv_sign = '0;

  logic                   snap_valid;
  logic                   snap_live;
  logic [WORDS*WIDTH-1:0] snap_data;

  // the partition's reset synchronizer moves rst_n on a clock edge
  always @(posedge clk)
    rst_n <= ~reset_hold;

  // drv_sign holds the sign bits of path 2Q's I and Q, then of path 2Q+1's
  correlator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .corr_en    (corr_en),
    .mon_valid  (mon_valid),
    .mon_i      (mon_i),
    .mon_q      (mon_q),
    .drv_valid  (drv_valid),
    .drv_sign   (drv_sign),
    .snap_valid (snap_valid),
    .snap_live  (snap_live),
    .snap_data  (snap_data)
  );

  int unsigned seed = 1;
  int cycles = 40000;
  int cycle = 0;

  // counts
  int snapshots = 0;
  int clean = 0;
  int live = 0;
  int clears = 0;
  int touched_clears = 0;
  int after_clear = 0;
  int clean_after_clear = 0;

  // drive samples by cycle
  bit       drive_at [HISTORY];
  bit [3:0] sign_at [HISTORY];
  int       last_drive = -1000;
  int       last_monitor = -1000;
  bit       was_enabled = 0;

  // window being integrated
  int sums [WORDS];
  int window_count = 0;
  bit stepped = 0;
  bit reached = 0;
  bit cleared = 0;

  // closed window waiting for its snapshot
  bit expect_open = 0;
  int expect_cycle = 0;
  int expect_sums [WORDS];
  bit expect_stepped = 0;
  bit expect_reached = 0;
  bit expect_cleared = 0;

  logic [WORDS*WIDTH-1:0] last_data = '0;

  // streams and CORR_EN
  typedef enum {RUN, STOPPED, CLEARED, RESTART, DROPPED, RESET_WAIT, RESET_HELD} phase_t;

  phase_t phase = RESET_HELD;
  int     phase_left = 5;
  int     reset_left = 4;
  bit     monitor_on = 0;
  bit     drive_on = 0;
  int     drive_left = 0;
  int     drive_rate = 50;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int slot(int at);
    return (at + 4 * HISTORY) % HISTORY;
  endfunction

  function automatic int sign_of(bit negative);
    return negative ? -1 : 1;
  endfunction

  function automatic logic signed [11:0] monitor_value();
    if (chance(10))
      return chance(50) ? -12'sd2048 : 12'sd2047;
    return 12'($urandom);
  endfunction

  task automatic fail(string message);
    $display("CLEAN SNAPSHOT FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "clean snapshot bench failed");
  endtask

  task automatic clear_window();
    foreach (sums[word])
      sums[word] = 0;
    window_count = 0;
    stepped = 0;
    reached = 0;
  endtask

  // reference: each accepted sample m adds m conj(r) at every lag holding a drive sample
  task automatic integrate(int monitor_i, int monitor_q);
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int age = MONITOR_DELAY + 2 * lag; age <= MONITOR_DELAY + 2 * lag + 1; age++) begin
        if (drive_at[slot(cycle - age)]) begin
          for (int path = 0; path < 2; path++) begin
            int reference_i;
            int reference_q;
            reference_i = sign_of(sign_at[slot(cycle - age)][2 * path]);
            reference_q = sign_of(sign_at[slot(cycle - age)][2 * path + 1]);
            sums[16 * path + 2 * lag] += monitor_i * reference_i + monitor_q * reference_q;
            sums[16 * path + 2 * lag + 1] += monitor_q * reference_i - monitor_i * reference_q;
          end
          stepped = 1;
        end
      end
    end
    if (cycle - last_drive <= REACH)
      reached = 1;

    window_count++;
    if (window_count == 64) begin
      expect_open = 1;
      expect_cycle = cycle;
      expect_sums = sums;
      expect_stepped = stepped;
      expect_reached = reached;
      expect_cleared = cleared;
      cleared = 0;
      clear_window();
    end
  endtask

  task automatic check_cycle();
    if (snap_valid === 1'b1) begin
      if (!expect_open)
        fail("snap_valid with no window closed");
      if (snap_live === 1'b0 && snap_data !== '0)
        fail("a clean snapshot is not all zero");
      if (snap_live !== 1'b0 && snap_live !== 1'b1)
        fail("snap_live is unknown");
      for (int word = 0; word < WORDS; word++) begin
        int value;
        value = int'($signed(snap_data[WIDTH * word +: WIDTH]));
        if (value != expect_sums[word])
          fail($sformatf("word %0d of the window closed at cycle %0d is %0d, expected %0d",
                         word, expect_cycle, value, expect_sums[word]));
      end
      if (expect_stepped && !snap_live)
        fail($sformatf("the window closed at cycle %0d had drive samples in its lags and closed clean", expect_cycle));
      if (!expect_reached && snap_live)
        fail($sformatf("the window closed at cycle %0d had an empty drive history and closed live", expect_cycle));
      snapshots++;
      if (snap_live)
        live++;
      else
        clean++;
      if (expect_cleared) begin
        after_clear++;
        if (!snap_live)
          clean_after_clear++;
      end
      expect_open = 0;
    end else if (snap_valid !== 1'b0) begin
      fail("snap_valid is unknown");
    end else if (expect_open && cycle - expect_cycle > CLOSE_LIMIT) begin
      fail($sformatf("the window closed at cycle %0d gave no snapshot", expect_cycle));
    end

    // the accumulator reads the snapshot through its dump
    if (rst_n && snap_valid !== 1'b1 && snap_data !== last_data)
      fail("the snapshot changed without snap_valid");
    last_data = snap_data;

    if (!rst_n) begin
      clear_window();
      expect_open = 0;
      cleared = 0;
      foreach (drive_at[i])
        drive_at[i] = 0;
    end
  endtask

  // phases of the streams and of CORR_EN
  task automatic step_phase();
    case (phase)
      RUN: begin
        drive_left--;
        if (drive_left <= 0) begin
          drive_on = !drive_on;
          drive_left = drive_on ? $urandom_range(250, 10) : $urandom_range(700, 100);
          drive_rate = $urandom_range(100, 20);
        end
        if (!expect_open && $urandom_range(999) < 4) begin
          int kind;
          kind = $urandom_range(99);
          if (kind < 45) begin
            // both streams stop, so the clock gate can close on a touched window
            monitor_on = 0;
            drive_on = 0;
            phase = STOPPED;
            phase_left = $urandom_range(80, 25);
          end else if (kind < 70) begin
            corr_en = 1'b0;
            phase = DROPPED;
            phase_left = $urandom_range(20, 1);
          end else if (kind < 85) begin
            corr_en = 1'b0;
            phase = DROPPED;
            phase_left = $urandom_range(400, 100);
          end else begin
            monitor_on = 0;
            drive_on = 0;
            phase = RESET_WAIT;
            phase_left = 30;
          end
        end
      end
      STOPPED: begin
        if (--phase_left == 0) begin
          corr_en = 1'b0;
          phase = CLEARED;
          phase_left = $urandom_range(8, 1);
        end
      end
      CLEARED: begin
        if (--phase_left == 0) begin
          corr_en = 1'b1;
          phase = RESTART;
          phase_left = $urandom_range(6, 1);
        end
      end
      RESTART: begin
        if (--phase_left == 0) begin
          monitor_on = 1;
          drive_on = chance(50);
          drive_left = drive_on ? $urandom_range(250, 10) : $urandom_range(700, 200);
          phase = RUN;
        end
      end
      DROPPED: begin
        if (--phase_left == 0) begin
          corr_en = 1'b1;
          phase = RUN;
        end
      end
      RESET_WAIT: begin
        if (--phase_left == 0) begin
          reset_left = $urandom_range(6, 3);
          phase = RESET_HELD;
          phase_left = $urandom_range(10, 2);
        end
      end
      RESET_HELD: begin
        if (reset_left == 0 && rst_n && --phase_left == 0) begin
          corr_en = 1'b1;
          monitor_on = 1;
          drive_on = chance(50);
          drive_left = $urandom_range(300, 50);
          phase = RUN;
        end
      end
    endcase
  endtask

  task automatic drive_cycle();
    reset_hold = (reset_left > 0);
    if (reset_left > 0)
      reset_left--;

    mon_valid = 1'b0;
    drv_valid = 1'b0;

    if (!rst_n) begin
      corr_en = 1'b0;
      was_enabled = 0;
      step_phase();
      return;
    end

    step_phase();

    // monitor and drive samples, each at most every second cycle, and now and
    // then a lone drive sample in a gap
    if (monitor_on && cycle - last_monitor >= 2 && chance(85)) begin
      mon_valid = 1'b1;
      mon_i = monitor_value();
      mon_q = monitor_value();
      last_monitor = cycle;
    end
    if (cycle - last_drive >= 2 &&
        ((drive_on && chance(drive_rate)) || (!drive_on && monitor_on && $urandom_range(999) < 2))) begin
      drv_valid = 1'b1;
      drv_sign = 4'($urandom);
      last_drive = cycle;
    end

    // reference
    drive_at[slot(cycle)] = drv_valid;
    sign_at[slot(cycle)] = drv_sign;
    if (!corr_en) begin
      if (was_enabled)
        clears++;
      if (stepped) begin
        cleared = 1;
        if (phase == CLEARED)
          touched_clears++;
      end
      clear_window();
    end else if (mon_valid) begin
      integrate(mon_i, mon_q);
    end
    was_enabled = corr_en;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);
    clear_window();

    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      check_cycle();
      drive_cycle();
    end
    cycle = cycles;

    $display("clean snapshot: %0d windows after a clear of a touched window, %0d of them clean, %0d CORR_EN clears",
             after_clear, clean_after_clear, clears);
    if (clean < 5 || live < 5)
      fail($sformatf("only %0d clean and %0d live snapshots", clean, live));
    if (touched_clears < 2)
      fail($sformatf("only %0d clears of a touched window with both streams stopped", touched_clears));
    if (clean_after_clear < 1)
      fail("no clean window followed the clear of a touched window");
    $display("CLEAN SNAPSHOT PASS %0d %0d %0d %0d %0d", cycles, snapshots, clean, live, touched_clears);
    $finish;
  end

endmodule
