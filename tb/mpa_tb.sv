`timescale 1ns/1ps

module mpa_tb;

  localparam int LATENCY_MIN = 10;
  localparam int LATENCY_COUNT = 11;
  localparam int CORE_DEPTH = 1 << 17;
  localparam int DRIVE_DEPTH = 1 << 16;
  localparam int ACC_DEPTH = 1 << 17;
  localparam int CMD_DEPTH = 1 << 14;
  localparam int APB_TIMEOUT = 400;
  localparam int LINK_EDGES = 16;

  // command codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_STREAM = 8'h01;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_ACC_CHECK = 8'h06;
  localparam logic [7:0] OP_DRIVE_DONE = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_APB_RESET = 8'h09;
  localparam logic [7:0] OP_CORE_RESET_IN_ACCESS = 8'h0A;
  localparam logic [7:0] OP_APB_RESET_IN_ACCESS = 8'h0B;
  localparam logic [7:0] OP_SHORT_RESET_IN_ACCESS = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_POLL = 8'h0E;
  localparam logic [7:0] OP_REPORT = 8'h0F;
  localparam logic [7:0] OP_ID_CHECK = 8'h11;
  localparam logic [7:0] OP_ACCESS_IN_CORE_RESET = 8'h12;
  localparam logic [7:0] OP_APB_RESET_INTO_ACCESS = 8'h13;
  localparam logic [7:0] OP_TEST_MODE = 8'h14;

  // flags of reads and writes
  localparam int EXPECT_ERROR = 0;
  localparam int EITHER_BY_ERROR = 1;
  localparam int NO_CHECK = 2;
  localparam int EITHER_VALUE = 3;
  localparam int EITHER_FOLLOW = 4;

  // flags of OP_CORE_RESET and OP_APB_RESET
  localparam int RESET_AT_ONCE = 0;
  localparam int TIME_LINK = 0;

  real period_ns = 7.272;
  real pclk_ns = 20.0;
  string test = "workload";

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic beam_valid = 1'b0;
  logic [191:0] beam_data = '0;
  logic monitor_valid = 1'b0;
  logic [23:0] monitor_data = '0;
  logic dwell_strobe = 1'b0;
  logic [6:0] dwell_index = '0;
  logic test_mode = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  logic [3:0] drive_valid;
  logic [191:0] drive_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [36:0] scan_out;

  mpa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .beam_valid    (beam_valid),
    .beam_data     (beam_data),
    .drive_valid   (drive_valid),
    .drive_data    (drive_data),
    .monitor_valid (monitor_valid),
    .monitor_data  (monitor_data),
    .dwell_strobe  (dwell_strobe),
    .dwell_index   (dwell_index),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // case files
  logic [127:0] commands [CMD_DEPTH];
  logic [231:0] core [CORE_DEPTH];
  logic [191:0] drives [DRIVE_DEPTH];
  // accumulator expectations: bit 48 marks a known word, bits 47:0 hold it sign-extended from 48 bits
  logic [48:0] acc [ACC_DEPTH];

  int errors = 0;
  longint edge_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (at %0t, cycle %0d)", message, $time, edge_count);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    #(3.1);
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // pclk edges since the last timed release of presetn
  bit link_timing = 1'b0;
  int link_edges = 0;

  always @(posedge pclk)
    link_edges++;

  task automatic clk_step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(pclk_ns / 4.0);
  endtask

  // beam capture times, indexed like the expected drive samples
  longint capture [DRIVE_DEPTH];
  int captured = 0;

  // stream player
  bit stream_busy = 1'b0;

  task automatic play(int first, int count);
    logic [231:0] entry;
    stream_busy = 1'b1;
    for (int n = first; n < first + count; n++) begin
      entry = core[n];
      if (entry[228]) begin
        clk_step();
        beam_valid = 1'b0;
        monitor_valid = 1'b0;
        dwell_strobe = 1'b0;
        repeat (int'(entry[31:0]) - 1) clk_step();
        continue;
      end
      clk_step();
      beam_data = entry[191:0];
      beam_valid = entry[192];
      monitor_data = entry[216:193];
      monitor_valid = entry[217];
      dwell_index = entry[224:218];
      dwell_strobe = entry[225];
      if (entry[226]) begin
        capture[captured] = edge_count + 1;
        captured++;
      end
      if (entry[231:229] != 3'd0) begin
        clk_step();
        beam_valid = 1'b0;
        monitor_valid = 1'b0;
        dwell_strobe = 1'b0;
        repeat (int'(entry[231:229]) - 1) clk_step();
      end
    end
    clk_step();
    beam_valid = 1'b0;
    monitor_valid = 1'b0;
    dwell_strobe = 1'b0;
    stream_busy = 1'b0;
  endtask

  int background_first;
  int background_count;
  event background_start;

  always begin
    @(background_start);
    play(background_first, background_count);
  end

  // drive checker
  int consumed [4] = '{default: 0};
  int latency [4] = '{default: -1};
  longint first_launch [4];
  longint last_launch [4];
  logic [47:0] held [4];
  bit drive_check = 1'b0;
  bit hold_check = 1'b0;
  int drive_total = 0;

  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [47:0] seen;
      if (!drive_check)
        break;
      seen = drive_data[48 * q +: 48];
      if (drive_valid[q] === 1'b1) begin
        if (consumed[q] >= captured) begin
          fail($sformatf("partition %0d drive sample %0d with no beam sample behind it", q, consumed[q]));
        end else begin
          logic [47:0] expected;
          longint delay;
          expected = drives[consumed[q]][48 * q +: 48];
          delay = edge_count - capture[consumed[q]];
          if (seen !== expected)
            fail($sformatf("partition %0d sample %0d: paths %0d,%0d are %h, expected %h",
                           q, consumed[q], 2 * q, 2 * q + 1, seen, expected));
          if (latency[q] < 0) begin
            latency[q] = int'(delay);
            first_launch[q] = edge_count;
          end else if (delay != latency[q]) begin
            fail($sformatf("partition %0d sample %0d latency %0d, earlier %0d", q, consumed[q], delay, latency[q]));
          end
          last_launch[q] = edge_count;
        end
        consumed[q]++;
      end else if (drive_valid[q] !== 1'b0) begin
        fail($sformatf("drive_valid[%0d] is %b", q, drive_valid[q]));
      end else if (hold_check && seen !== held[q]) begin
        fail($sformatf("partition %0d drive_data moved from %h to %h with drive_valid low", q, held[q], seen));
      end
      held[q] = seen;
    end
  end

  // APB protocol checker
  bit apb_check = 1'b0;

  always @(negedge pclk) begin
    if (apb_check) begin
      if (!presetn && apb_pready !== 1'b0)
        fail("apb_pready high while presetn is low");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
        fail("apb_pslverr high without apb_pready");
      if (apb_prdata !== 32'd0 && !(apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite))
        fail($sformatf("apb_prdata %h outside a completing read", apb_prdata));
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr unknown");
    end
  end

  // APB master: inputs change a quarter period after the rising edge and
  // outputs are taken at the falling edge, so every transfer is sampled as
  // the slave's next rising edge sees it
  bit access_phase = 1'b0;
  bit access_done = 1'b0;
  bit abort_access = 1'b0;
  bit last_error = 1'b0;
  bit apb_now = 1'b0;
  realtime apb_free_time = -1.0;
  bit last_other = 1'b0;
  bit reset_write_ok = 1'b0;
  logic [31:0] last_data = '0;

  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waited = 0;
    access_phase = 1'b0;
    access_done = 1'b0;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'hDEAD_BEEF;
    pclk_step();
    apb_penable = 1'b1;
    access_phase = 1'b1;
    forever begin
      @(negedge pclk);
      if (abort_access) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        access_done = 1'b1;
        if (link_timing && link_edges < LINK_EDGES)
          fail($sformatf("access to %h completed %0d pclk edges after presetn rose, before the link can be up (%0d)",
                         addr, link_edges, LINK_EDGES));
        link_timing = 1'b0;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", addr));
        $display("BENCH FAIL hang");
        $finish;
      end
    end
    if (!aborted)
      pclk_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    access_phase = 1'b0;
    apb_free_time = $time;
  endtask


  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] rdata;
    bit aborted;
    if (!apb_now && $time != apb_free_time)
      pclk_step();
    apb_now = 1'b0;
    apb_transfer(1'b1, addr, data, rdata, error, aborted);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, output bit error);
    bit aborted;
    if (!apb_now && $time != apb_free_time)
      pclk_step();
    apb_now = 1'b0;
    apb_transfer(1'b0, addr, 32'd0, data, error, aborted);
  endtask

  // accumulator check: pick the candidate history whose bank and window
  // counts match, then compare every known word of the selected banks
  function automatic int latency_index();
    if (latency[0] < 0)
      return 0;
    if (latency[0] < LATENCY_MIN || latency[0] >= LATENCY_MIN + LATENCY_COUNT)
      return -1;
    return latency[0] - LATENCY_MIN;
  endfunction

  task automatic acc_check(int base, int candidates, logic [1:0] banks, bit free_only);
    logic [64:0] state [4];
    logic [31:0] value;
    bit error;
    int chosen = -1;
    int index;
    int block_words;
    int position = 0;
    index = latency_index();
    if (index < 0) begin
      fail($sformatf("latency %0d outside the modelled range", latency[0]));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      logic [15:0] part;
      part = 16'h8000 + 16'(q) * 16'h2000;
      apb_read(part + 16'h1804, value, error);
      state[q][64] = value[0];
      apb_read(part + 16'h1808, value, error);
      state[q][63:32] = value;
      apb_read(part + 16'h180C, value, error);
      state[q][31:0] = value;
    end
    block_words = 8 + 128 * (int'(banks[0]) + int'(banks[1]));
    for (int c = 0; c < candidates && chosen < 0; c++) begin
      int block;
      bit match = 1'b1;
      block = base + (index * candidates + c) * block_words;
      for (int q = 0; q < 4; q++) begin
        logic [64:0] mask;
        logic [64:0] modelled;
        mask = '1;
        // a bank that integrates while the check runs has a moving count
        if (free_only)
          mask = state[q][64] ? {1'b1, 32'hFFFF_FFFF, 32'd0} : {1'b1, 32'd0, 32'hFFFF_FFFF};
        modelled = {acc[block + q][32:0], acc[block + 4 + q][31:0]};
        if ((modelled & mask) !== (state[q] & mask))
          match = 1'b0;
      end
      if (match)
        chosen = block;
    end
    if (chosen < 0) begin
      fail($sformatf("no modelled bank history matches bank %b%b%b%b, counts %0d/%0d",
                     state[3][64], state[2][64], state[1][64], state[0][64], state[0][63:32], state[0][31:0]));
      return;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (!banks[bank])
        continue;
      position++;
      for (int q = 0; q < 4; q++) begin
        for (int w = 0; w < 32; w++) begin
          logic [48:0] expected;
          logic [63:0] sum;
          logic [31:0] low;
          logic [31:0] high;
          logic [15:0] addr;
          bit low_error;
          bit high_error;
          expected = acc[chosen + 8 + (position - 1) * 128 + q * 32 + w];
          if (!expected[48])
            continue;
          sum = {{16{expected[47]}}, expected[47:0]};
          addr = 16'h8000 + 16'(q) * 16'h2000 + 16'h1000 + 16'((32 * bank + w) * 8);
          apb_read(addr, low, low_error);
          apb_read(addr + 16'd4, high, high_error);
          if (low_error || high_error || {high, low} !== sum)
            fail($sformatf("partition %0d bank %0d word %0d is %h, expected %h",
                           q, bank, w, {high, low}, sum));
        end
      end
    end
  endtask

  task automatic check_read(logic [127:0] command, logic [31:0] data, bit error);
    logic [15:0] addr;
    logic [31:0] expected;
    logic [31:0] other;
    logic [31:0] mask;
    logic [7:0] flags;
    addr = command[119:104];
    expected = command[103:72];
    mask = command[71:40];
    other = command[39:8];
    flags = command[7:0];
    if (flags[NO_CHECK])
      return;
    if (flags[EITHER_BY_ERROR] && last_error)
      expected = other;
    if (error !== flags[EXPECT_ERROR]) begin
      fail($sformatf("read of %h: pslverr %0d, expected %0d", addr, error, flags[EXPECT_ERROR]));
    end else if (flags[EITHER_VALUE]) begin
      last_other = (data & mask) === (other & mask);
      if ((data & mask) !== (expected & mask) && !last_other)
        fail($sformatf("read of %h gave %h, expected %h or %h", addr, data, expected, other));
      else if (reset_write_ok && !last_other)
        fail($sformatf("write to %h answered without pslverr across a core reset was not made", addr));
      reset_write_ok = 1'b0;
    end else if (flags[EITHER_FOLLOW]) begin
      if (last_other)
        expected = other;
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read of %h gave %h, expected %h to match the other half", addr, data, expected));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  // resets
  task automatic core_reset(int width, int after, bit at_once);
    realtime rise;
    logic [191:0] last_drive;
    hold_check = 1'b0;
    clk_step();
    last_drive = drive_data;
    rst_n = 1'b0;
    // with test_mode high the reset reaches every partition before the next edge
    if (at_once) begin
      @(negedge clk);
      for (int q = 0; q < 4; q++) begin
        if (last_drive[48 * q +: 48] == '0)
          fail($sformatf("partition %0d drive_data was zero before the reset, so its clearing shows nothing", q));
        if (drive_valid[q] !== 1'b0 || drive_data[48 * q +: 48] !== '0)
          fail($sformatf("partition %0d drive outputs %b/%h half a cycle into a test_mode reset", q,
                         drive_valid[q], drive_data[48 * q +: 48]));
      end
    end
    repeat (width) clk_step();
    rst_n = 1'b1;
    rise = $realtime;
    repeat (after) clk_step();
    @(negedge clk);
    @(negedge clk);
    hold_check = 1'b1;
    wait_core_reset_end(rise);
  endtask

  // the APB port serves accesses whose setup phase starts five pclk cycles
  // or more after rst_n rises; the next access starts in that first cycle
  task automatic wait_core_reset_end(realtime rise);
    while ($realtime < rise + 4.0 * pclk_ns)
      @(posedge pclk);
    pclk_step();
  endtask

  task automatic wait_access_phase();
    while (!access_phase)
      @(negedge pclk);
  endtask

  // reports
  task automatic report();
    int low = 1 << 30;
    int high = -1;
    real spread_cycles = 0.0;
    real per_sample = 0.0;
    int samples = 0;
    for (int q = 0; q < 4; q++) begin
      if (latency[q] < low)
        low = latency[q];
      if (latency[q] > high)
        high = latency[q];
      if (consumed[q] > 1) begin
        per_sample += real'(last_launch[q] - first_launch[q]) / real'(consumed[q] - 1);
        samples++;
      end
    end
    spread_cycles = real'(high - low);
    if (samples > 0)
      $display("FIGURE clocks_per_sample %0.3f", per_sample / samples);
    $display("FIGURE latency_cycles %0d", high);
    $display("FIGURE latency_spread_cycles %0d", high - low);
    for (int q = 0; q < 4; q++)
      $display("latency of paths %0d and %0d: %0d cycles", 2 * q, 2 * q + 1, latency[q]);
  endtask

  // watchdog
  initial begin
    longint limit_ns = 2_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    $display("BENCH FAIL watchdog after %0d ns", limit_ns);
    $finish;
  end

  // command sequencer
  initial begin
    string folder;
    int pc = 0;
    int case_taps = -1;
    bit done = 1'b0;

    void'($value$plusargs("test=%s", test));
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "commands.hex"}, commands);
    $readmemh({folder, "core.hex"}, core);
    $readmemh({folder, "drive.hex"}, drives);
    $readmemh({folder, "acc.hex"}, acc);

    // power-up reset of both domains
    // the drive outputs are judged only once the synchronized reset has
    // reached the partitions, because registers start at random
    repeat (8) clk_step();
    drive_check = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    apb_check = 1'b1;
    repeat (12) clk_step();
    hold_check = 1'b1;

    while (!done) begin
      logic [127:0] command;
      logic [7:0] op;
      logic [15:0] addr;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      logic [7:0] flags;
      logic [31:0] data;
      bit error;
      command = commands[pc];
      pc++;
      op = command[127:120];
      addr = command[119:104];
      b = command[103:72];
      c = command[71:40];
      d = command[39:8];
      flags = command[7:0];
      case (op)
        OP_END: done = 1'b1;

        OP_STREAM: begin
          if (flags[0]) begin
            background_first = int'(b);
            background_count = int'(c);
            stream_busy = 1'b1;
            -> background_start;
          end else begin
            play(int'(b), int'(c));
          end
        end

        OP_WAIT_STREAM: begin
          #1;
          wait (!stream_busy);
        end

        OP_IDLE: repeat (int'(b)) clk_step();

        OP_WRITE: begin
          apb_write(addr, b, error);
          if (!flags[EITHER_BY_ERROR] && error !== flags[EXPECT_ERROR])
            fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", b, addr, error, flags[EXPECT_ERROR]));
          last_error = error;
        end

        OP_READ: begin
          apb_read(addr, data, error);
          check_read(command, data, error);
        end

        OP_ACC_CHECK: acc_check(int'(b), int'(c), flags[1:0], flags[2]);

        OP_DRIVE_DONE: begin
          drive_total = int'(b);
          repeat (64) @(negedge clk);
          for (int q = 0; q < 4; q++)
            if (consumed[q] != drive_total)
              fail($sformatf("partition %0d gave %0d drive samples, expected %0d", q, consumed[q], drive_total));
        end

        OP_CORE_RESET: core_reset(int'(b), int'(c), flags[RESET_AT_ONCE]);

        OP_APB_RESET: begin
          pclk_step();
          presetn = 1'b0;
          repeat (int'(b)) pclk_step();
          presetn = 1'b1;
          link_edges = 0;
          link_timing = flags[TIME_LINK];
          apb_now = 1'b1;
        end

        OP_CORE_RESET_IN_ACCESS: begin
          bit aborted;
          realtime rise;
          pclk_step();
          fork
            apb_transfer(flags[0], addr, b, data, error, aborted);
            begin
              wait_access_phase();
              repeat (int'(c[15:0])) @(posedge clk);
              #(period_ns / 4.0);
              hold_check = 1'b0;
              rst_n = 1'b0;
              repeat (int'(c[31:16])) clk_step();
              rst_n = 1'b1;
              rise = $realtime;
            end
          join
          // an answer without pslverr must be true: a read returns the word,
          // and a write is checked by the reads that follow
          if (!error && !flags[0] && data !== b)
            fail($sformatf("read of %h open across a core reset gave %h without pslverr, expected %h", addr, data, b));
          reset_write_ok = !error && flags[0];
          last_error = error;
          repeat (int'(d)) clk_step();
          @(negedge clk);
          hold_check = 1'b1;
          wait_core_reset_end(rise);
        end

        OP_APB_RESET_IN_ACCESS: begin
          bit aborted;
          pclk_step();
          fork
            apb_transfer(flags[0], addr, b, data, error, aborted);
            begin
              wait_access_phase();
              repeat (int'(c)) pclk_step();
              abort_access = 1'b1;
              presetn = 1'b0;
            end
          join
          if (!aborted)
            fail($sformatf("access to %h completed before presetn fell", addr));
          pclk_step();
          abort_access = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (int'(d) - 1) pclk_step();
          // the next access has its setup phase in the first cycle after release
          presetn = 1'b1;
          apb_now = 1'b1;
        end

        OP_APB_RESET_INTO_ACCESS: begin
          // presetn low for three cycles with the setup phase of the next
          // access in the last of them, so its access phase is the first
          // cycle after release
          pclk_step();
          presetn = 1'b0;
          repeat (2) pclk_step();
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = flags[5];
          apb_paddr = addr;
          apb_pwdata = flags[5] ? b : 32'hDEAD_BEEF;
          pclk_step();
          presetn = 1'b1;
          apb_penable = 1'b1;
          begin
            int waited = 0;
            forever begin
              @(negedge pclk);
              if (apb_pready === 1'b1)
                break;
              waited++;
              if (waited > APB_TIMEOUT) begin
                $display("BENCH FAIL hang after presetn");
                $finish;
              end
            end
          end
          data = apb_prdata;
          error = apb_pslverr;
          pclk_step();
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_free_time = $time;
          if (flags[5]) begin
            if (error)
              fail($sformatf("write to %h in the first cycle after presetn failed", addr));
          end else begin
            check_read(command, data, error);
          end
        end

        OP_SHORT_RESET_IN_ACCESS: begin
          bit aborted;
          bit completed_first = 1'b0;
          pclk_step();
          fork
            apb_transfer(flags[0], addr, b, data, error, aborted);
            begin
              wait_access_phase();
              @(posedge pclk);
              #(1.0);
              completed_first = access_done;
              hold_check = 1'b0;
              rst_n = 1'b0;
              #(pclk_ns - period_ns);
              rst_n = 1'b1;
            end
          join
          if (!completed_first && !error)
            fail($sformatf("access to %h across a short core reset completed without pslverr", addr));
        end

        OP_ACCESS_IN_CORE_RESET: begin
          realtime rise;
          hold_check = 1'b0;
          clk_step();
          rst_n = 1'b0;
          repeat (8) clk_step();
          // flag 5: presetn pulses as well, and the write starts in the first
          // cycle after its release while the APB side is still linking
          if (flags[5]) begin
            pclk_step();
            presetn = 1'b0;
            repeat (3) pclk_step();
            presetn = 1'b1;
            apb_now = 1'b1;
          end
          apb_write(addr, b, error);
          if (!error)
            fail($sformatf("write to %h during a core reset completed without pslverr", addr));
          apb_read(addr, data, error);
          if (!error || data !== 32'd0)
            fail($sformatf("read of %h during a core reset gave %h, pslverr %0d", addr, data, error));
          clk_step();
          rst_n = 1'b1;
          rise = $realtime;
          repeat (int'(c)) clk_step();
          @(negedge clk);
          hold_check = 1'b1;
          wait_core_reset_end(rise);
        end

        // test_mode is static, so it changes only while both domains are quiet
        OP_TEST_MODE: begin
          clk_step();
          test_mode = b[0];
          clk_step();
        end

        OP_MARK: begin
          if (b == 0)
            $display("FIGURE window_start_ns %0d", longint'($time));
          else
            $display("FIGURE window_end_ns %0d", longint'($time));
        end

        OP_POLL: begin
          int tries = 0;
          forever begin
            apb_read(addr, data, error);
            if ((data & c) == (b & c) && !error)
              break;
            tries++;
            if (tries > int'(d)) begin
              fail($sformatf("%h never read %h under mask %h (last %h)", addr, b, c, data));
              break;
            end
          end
        end

        OP_REPORT: report();

        OP_ID_CHECK: begin
          apb_read(16'h0000, data, error);
          case_taps = int'(b);
          if (error || data[31:8] !== 24'h4D5041) begin
            fail($sformatf("ID register reads %h", data));
          end else if (int'(data[7:0]) != case_taps) begin
            fail($sformatf("design has TAPS %0d but the cases were generated for %0d; run tests/gen_cases.py",
                           data[7:0], case_taps));
            done = 1'b1;
          end
        end

        default: begin
          fail($sformatf("unknown command %h at %0d", op, pc - 1));
          done = 1'b1;
        end
      endcase
    end

    wait (!stream_busy);
    repeat (64) @(negedge clk);
    for (int q = 0; q < 4; q++)
      if (consumed[q] != captured)
        fail($sformatf("partition %0d gave %0d drive samples for %0d beam samples", q, consumed[q], captured));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
