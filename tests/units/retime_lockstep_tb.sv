`timescale 1ns/1ps

module retime_lockstep_tb;

  localparam int TAPS = mpa_pkg::TAPS;
  localparam int WORDS = mpa_pkg::SNAP_WORDS;
  localparam int WIDTH = mpa_pkg::SNAP_WIDTH;
  localparam int SUM_WIDTH = 32 + $clog2(TAPS);

  // a switch sample's pending configuration is read until 3 edges after it
  localparam int SWITCH_HOLD = 5;

  // minimum counts for a run that tested something
  localparam int MIN_WINDOWS = 50;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic reset_hold = 1'b1;
  logic rst_n = 1'b0;

  // the partition's reset synchronizer moves rst_n on a clock edge
  always @(posedge clk)
    rst_n <= ~reset_hold;

  // path equalizer inputs
  logic                      in_valid = 1'b0;
  logic                      in_switch = 1'b0;
  logic signed [15:0]        in_i = '0;
  logic signed [15:0]        in_q = '0;
  logic [16*TAPS-1:0]        pend_taps = '0;
  logic signed [15:0]        pend_gain_i = '0;
  logic signed [15:0]        pend_gain_q = '0;
  logic [6:0]                pend_index = '0;

  // path equalizer outputs
  logic                      retimed_out_valid;
  logic signed [11:0]        retimed_out_i;
  logic signed [11:0]        retimed_out_q;
  logic [6:0]                retimed_active_index;
  logic                      retimed_clip;
  logic                      reference_out_valid;
  logic signed [11:0]        reference_out_i;
  logic signed [11:0]        reference_out_q;
  logic [6:0]                reference_active_index;
  logic                      reference_clip;

  // correlator inputs
  logic                      corr_en = 1'b0;
  logic                      mon_valid = 1'b0;
  logic signed [11:0]        mon_i = '0;
  logic signed [11:0]        mon_q = '0;
  logic                      drv_valid = 1'b0;
  logic [3:0]                drv_sign = '0;

  // correlator outputs
  logic                      retimed_snap_valid;
  logic                      retimed_snap_live;
  logic [WORDS*WIDTH-1:0]    retimed_snap_data;
  logic                      reference_snap_valid;
  logic                      reference_snap_live;
  logic [WORDS*WIDTH-1:0]    reference_snap_data;

  path_eq retimed_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_switch    (in_switch),
    .in_i         (in_i),
    .in_q         (in_q),
    .pend_taps    (pend_taps),
    .pend_gain_i  (pend_gain_i),
    .pend_gain_q  (pend_gain_q),
    .pend_index   (pend_index),
    .out_valid    (retimed_out_valid),
    .out_i        (retimed_out_i),
    .out_q        (retimed_out_q),
    .active_index (retimed_active_index),
    .clip         (retimed_clip)
  );

  path_eq_r22 reference_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_switch    (in_switch),
    .in_i         (in_i),
    .in_q         (in_q),
    .pend_taps    (pend_taps),
    .pend_gain_i  (pend_gain_i),
    .pend_gain_q  (pend_gain_q),
    .pend_index   (pend_index),
    .out_valid    (reference_out_valid),
    .out_i        (reference_out_i),
    .out_q        (reference_out_q),
    .active_index (reference_active_index),
    .clip         (reference_clip)
  );

  correlator retimed_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .corr_en    (corr_en),
    .mon_valid  (mon_valid),
    .mon_i      (mon_i),
    .mon_q      (mon_q),
    .drv_valid  (drv_valid),
    .drv_sign   (drv_sign),
    .snap_valid (retimed_snap_valid),
    .snap_live  (retimed_snap_live),
    .snap_data  (retimed_snap_data)
  );

  correlator_r22 reference_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .corr_en    (corr_en),
    .mon_valid  (mon_valid),
    .mon_i      (mon_i),
    .mon_q      (mon_q),
    .drv_valid  (drv_valid),
    .drv_sign   (drv_sign),
    .snap_valid (reference_snap_valid),
    .snap_live  (reference_snap_live),
    .snap_data  (reference_snap_data)
  );

  int unsigned seed = 1;
  int cycles = 40000;
  int cycle = 0;

  // path equalizer counts, from the reference
  int samples = 0;
  int switches = 0;
  int fir_high = 0;
  int fir_low = 0;
  int clamp_high = 0;
  int clamp_low = 0;
  int outputs = 0;
  int clips = 0;

  // correlator counts, from the reference
  int windows = 0;
  int live = 0;
  int disables = 0;

  // path equalizer stimulus state
  int next_sample = 0;
  int last_switch = -1000;

  // correlator stimulus state
  int disabled_left = 0;
  bit monitor_on = 0;
  int monitor_left = 0;
  bit drive_on = 0;
  int drive_left = 0;
  int drive_rate = 50;
  int last_monitor = -1000;
  int last_drive = -1000;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // full scale and the values next to it
  function automatic logic signed [15:0] edge_value();
    return chance(50) ? 16'sh7fff - 16'($urandom_range(2)) : 16'sh8000 + 16'($urandom_range(2));
  endfunction

  function automatic logic signed [15:0] sample_value();
    case ($urandom_range(9))
      0, 1: return edge_value();
      2, 3: return 16'($urandom_range(4095)) - 16'sd2048;
      default: return 16'($urandom);
    endcase
  endfunction

  // 16384 is a gain of 1.0
  function automatic logic signed [15:0] tap_value();
    case ($urandom_range(9))
      0: return chance(50) ? 16'sd16384 : -16'sd16384;
      1: return edge_value();
      2: return '0;
      3: return 16'($urandom) | 16'h00ff;
      4, 5, 6: return 16'($urandom_range(8191)) - 16'sd4096;
      default: return 16'($urandom);
    endcase
  endfunction

  // small gains keep many outputs inside the drive clamp
  function automatic logic signed [15:0] gain_value();
    case ($urandom_range(19))
      0: return chance(50) ? 16'sd16384 : -16'sd16384;
      1: return edge_value();
      2, 3: return 16'($urandom);
      4, 5, 6, 7, 8: return 16'($urandom_range(511)) - 16'sd256;
      default: return 16'($urandom_range(4095)) - 16'sd2048;
    endcase
  endfunction

  function automatic logic signed [11:0] monitor_value();
    if (chance(20))
      return chance(50) ? 12'sd2047 - 12'($urandom_range(1)) : -12'sd2048 + 12'($urandom_range(1));
    return 12'($urandom);
  endfunction

  function automatic int sample_gap();
    int kind;
    kind = $urandom_range(99);
    if (kind < 55)
      return 2;
    if (kind < 85)
      return $urandom_range(6, 3);
    if (kind < 97)
      return $urandom_range(20, 7);
    return $urandom_range(80, 21);
  endfunction

  function automatic string shown(logic [31:0] value, int bits, bit is_signed);
    logic signed [31:0] extended;
    if (!is_signed || $isunknown(value))
      return $sformatf("'h%0h", value & ((33'd1 << bits) - 1));
    extended = $signed(value << (32 - bits)) >>> (32 - bits);
    return $sformatf("%0d", extended);
  endfunction

  task automatic compare(string unit, string name, logic [31:0] retimed, logic [31:0] reference,
                         int bits, bit is_signed);
    if (retimed !== reference) begin
      $display("RETIME LOCKSTEP FAIL cycle %0d: %s %s is %s, release 2.2 gives %s", cycle, unit, name,
               shown(retimed, bits, is_signed), shown(reference, bits, is_signed));
      $fatal(1, "retime lockstep bench failed");
    end
  endtask

  task automatic known(string unit, string name, logic [WORDS*WIDTH-1:0] value);
    if ($isunknown(value)) begin
      $display("RETIME LOCKSTEP FAIL cycle %0d: %s %s is unknown in both units", cycle, unit, name);
      $fatal(1, "retime lockstep bench failed");
    end
  endtask

  task automatic check_cycle();
    compare("path_eq", "out_valid", retimed_out_valid, reference_out_valid, 1, 0);
    compare("path_eq", "out_i", retimed_out_i, reference_out_i, 12, 1);
    compare("path_eq", "out_q", retimed_out_q, reference_out_q, 12, 1);
    compare("path_eq", "active_index", retimed_active_index, reference_active_index, 7, 0);
    compare("path_eq", "clip", retimed_clip, reference_clip, 1, 0);
    compare("correlator", "snap_valid", retimed_snap_valid, reference_snap_valid, 1, 0);
    compare("correlator", "snap_live", retimed_snap_live, reference_snap_live, 1, 0);
    for (int word = 0; word < WORDS; word++)
      compare("correlator", $sformatf("snap_data word %0d", word), retimed_snap_data[WIDTH*word +: WIDTH],
              reference_snap_data[WIDTH*word +: WIDTH], WIDTH, 1);

    known("path_eq", "out_valid", reference_out_valid);
    known("path_eq", "active_index", reference_active_index);
    known("path_eq", "clip", reference_clip);
    known("correlator", "snap_valid", reference_snap_valid);
    known("correlator", "snap_live", reference_snap_live);
    known("correlator", "snap_data", reference_snap_data);
  endtask

  // coverage of the limits, on the reference
  task automatic count_cycle();
    logic signed [SUM_WIDTH-1:0] shifted;

    // the fir sum holds the I half after valid_at[7] and the Q half after valid_at[8]
    if (reference_path.valid_at[7] || reference_path.valid_at[8]) begin
      shifted = reference_path.fir_sum >>> 14;
      if (shifted > 32767)
        fir_high++;
      if (shifted < -32768)
        fir_low++;
    end

    if (reference_out_valid) begin
      outputs += 2;
      clamp_high += (reference_out_i == 12'sd2047) + (reference_out_q == 12'sd2047);
      clamp_low += (reference_out_i == -12'sd2047) + (reference_out_q == -12'sd2047);
    end
    if (reference_clip)
      clips++;

    if (reference_snap_valid) begin
      windows++;
      if (reference_snap_live)
        live++;
    end
  endtask

  task automatic new_configuration();
    for (int k = 0; k < TAPS; k++)
      pend_taps[16*k +: 16] = tap_value();
    pend_gain_i = gain_value();
    pend_gain_q = gain_value();
    pend_index = 7'($urandom);
  endtask

  // The pending configuration changes only with no switch in flight, so that
  // pending_stable holds in both units.
  task automatic drive_path();
    bit settled;
    settled = cycle - last_switch >= SWITCH_HOLD;

    in_valid = 1'b0;
    in_switch = chance(10);
    in_i = sample_value();
    in_q = sample_value();
    if (settled && chance(2))
      new_configuration();

    if (cycle >= next_sample) begin
      in_valid = 1'b1;
      in_switch = chance(8);
      if (in_switch) begin
        if (settled && chance(80))
          new_configuration();
        last_switch = cycle;
        switches++;
      end
      samples++;
      next_sample = cycle + sample_gap();
    end
  endtask

  task automatic drive_correlator();
    mon_valid = 1'b0;
    drv_valid = 1'b0;
    mon_i = monitor_value();
    mon_q = monitor_value();
    drv_sign = 4'($urandom);

    // corr_en
    if (!corr_en) begin
      if (--disabled_left <= 0)
        corr_en = 1'b1;
    end else if ($urandom_range(999) < 3) begin
      corr_en = 1'b0;
      disabled_left = chance(50) ? $urandom_range(10, 1) : $urandom_range(300, 20);
      disables++;
    end

    // stream phases
    if (--monitor_left <= 0) begin
      monitor_on = !monitor_on;
      monitor_left = monitor_on ? $urandom_range(3000, 300) : $urandom_range(150, 10);
    end
    if (--drive_left <= 0) begin
      drive_on = !drive_on;
      drive_left = drive_on ? $urandom_range(300, 10) : $urandom_range(700, 30);
      drive_rate = $urandom_range(100, 20);
    end

    // each sample at most every second cycle, now and then a lone drive sample
    if (monitor_on && cycle - last_monitor >= 2 && chance(80)) begin
      mon_valid = 1'b1;
      last_monitor = cycle;
    end
    if (cycle - last_drive >= 2 &&
        ((drive_on && chance(drive_rate)) || (!drive_on && $urandom_range(999) < 3))) begin
      drv_valid = 1'b1;
      last_drive = cycle;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);
    new_configuration();

    // reset for 4 edges, stimulus from cycle 8
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      check_cycle();
      count_cycle();
      reset_hold = cycle < 4;
      if (cycle == 8) begin
        corr_en = 1'b1;
        next_sample = cycle;
      end
      if (cycle >= 8) begin
        drive_path();
        drive_correlator();
      end
    end
    cycle = cycles;

    if (clamp_high == 0 || clamp_low == 0 || clips == 0) begin
      $display("RETIME LOCKSTEP FAIL: the drive clamp was reached %0d times at +2047 and %0d at -2047, %0d clip pulses",
               clamp_high, clamp_low, clips);
      $fatal(1, "retime lockstep bench failed");
    end
    if (fir_high == 0 || fir_low == 0) begin
      $display("RETIME LOCKSTEP FAIL: the fir saturated %0d times high and %0d low", fir_high, fir_low);
      $fatal(1, "retime lockstep bench failed");
    end
    if (windows < MIN_WINDOWS || live == 0 || live == windows) begin
      $display("RETIME LOCKSTEP FAIL: %0d windows closed, %0d of them live", windows, live);
      $fatal(1, "retime lockstep bench failed");
    end

    $display("RETIME LOCKSTEP PASS seed %0d, %0d cycles: path_eq %0d samples, %0d switches, fir saturated %0d high %0d low, clamp %0d at +2047 %0d at -2047 of %0d outputs, %0d clip pulses; correlator %0d windows, %0d live, %0d corr_en drops",
             seed, cycles, samples, switches, fir_high, fir_low, clamp_high, clamp_low, outputs, clips, windows, live, disables);
    $finish;
  end

endmodule
