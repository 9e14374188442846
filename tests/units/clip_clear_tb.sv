`timescale 1ns/1ps

module clip_clear_tb;

  localparam logic [10:0] PCLIP = 11'h604;
  localparam int EARLIEST = -24;
  localparam int LATEST = 6;
  localparam int OFFSETS = LATEST - EARLIEST + 1;
  localparam int ANSWER_TIMEOUT = 100;
  localparam int DRAIN = 40;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        mix_valid = 1'b0;
  logic        mix_switch = 1'b0;
  logic [63:0] mix_data = '0;
  logic        dwell_strobe = 1'b0;
  logic [6:0]  dwell_index = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        drive_valid;
  logic [47:0] drive_data;
  logic [7:0]  scan_out;

  mpa_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .mix_valid     (mix_valid),
    .mix_switch    (mix_switch),
    .mix_data      (mix_data),
    .dwell_strobe  (dwell_strobe),
    .dwell_index   (dwell_index),
    .monitor_valid (1'b0),
    .monitor_data  (24'd0),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .drive_valid   (drive_valid),
    .drive_data    (drive_data)
  );

  int unsigned seed = 1;
  int cycle = 0;
  int errors = 0;

  // answers, taken at the falling edge
  int          answers = 0;
  logic        answer_err;
  logic [31:0] answer_rdata;

  always @(negedge clk) begin
    if (cfg_ack === 1'b1) begin
      answers++;
      answer_err = cfg_err;
      answer_rdata = cfg_rdata;
    end
  end

  // inputs change at the falling edge
  task automatic step();
    @(negedge clk);
    cycle++;
  endtask

  task automatic fail(string message);
    errors++;
    $display("CLIP CLEAR FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic request(bit write, logic [10:0] addr, logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
  endtask

  task automatic wait_answer(int answered, output logic [31:0] rdata, output logic err);
    int waited = 0;
    while (answers == answered) begin
      step();
      waited++;
      if (waited > ANSWER_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the access to %h", cfg_addr));
        $fatal(1, "clip clear bench hung");
      end
    end
    rdata = answer_rdata;
    err = answer_err;
  endtask

  // one access, the next one in the cycle after its answer
  task automatic access(bit write, logic [10:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int answered;
    logic err;
    answered = answers;
    request(write, addr, data);
    step();
    cfg_req = 1'b0;
    wait_answer(answered, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("%s of %h answered with cfg_err", write ? "write" : "read", addr));
  endtask

  task automatic write_word(logic [10:0] addr, logic [63:0] value);
    logic [31:0] unused;
    access(1'b1, addr, value[31:0], unused);
    access(1'b1, addr + 11'd1, value[63:32], unused);
  endtask

  function automatic logic [63:0] sample(int path, bit part, logic [15:0] value);
    logic [63:0] word;
    word = '0;
    word[32 * path + 16 * part +: 16] = value;
    return word;
  endfunction

  // dwell 0: path 0 drives its sample unchanged and path 1 negated
  task automatic configure();
    logic [31:0] unused;
    write_word(11'h000, 64'h0000_0000_0000_4000);
    write_word(11'h002, 64'h0000_0000_0000_4000);
    write_word(11'h200, 64'h0000_0000_0000_4000);
    write_word(11'h202, 64'h0000_0000_0000_C000);
    dwell_strobe = 1'b1;
    dwell_index = 7'd0;
    step();
    dwell_strobe = 1'b0;
    repeat (20) step();
    mix_valid = 1'b1;
    mix_switch = 1'b1;
    mix_data = '0;
    step();
    mix_valid = 1'b0;
    mix_switch = 1'b0;
    repeat (DRAIN) step();
    access(1'b0, PCLIP, 32'd0, unused);
  endtask

  // both paths with every part on a limit, which must set nothing
  task automatic check_drive();
    int sent;
    int latency = -1;
    logic [47:0] expected;
    logic [31:0] rdata;
    mix_valid = 1'b1;
    mix_data = {-16'sd400, 16'sd300, -16'sd2047, 16'sd2047};
    expected = {12'sd400, -12'sd300, -12'sd2047, 12'sd2047};
    sent = cycle;
    step();
    mix_valid = 1'b0;
    for (int t = 0; t < DRAIN; t++) begin
      if (drive_valid === 1'b1 && latency < 0) begin
        latency = cycle - sent;
        if (drive_data !== expected)
          fail($sformatf("drive %h after configuration, expected %h", drive_data, expected));
      end
      step();
    end
    if (latency < 0)
      fail("no drive sample");
    access(1'b0, PCLIP, 32'd0, rdata);
    if (rdata !== 32'd0)
      fail($sformatf("PCLIP reads %h after drives on the limits", rdata));
    $display("clip clear: drive_valid %0d cycles after mix_valid", latency);
  endtask

  task automatic clear_all();
    logic [31:0] rdata;
    access(1'b1, PCLIP, 32'd3, rdata);
    access(1'b0, PCLIP, 32'd0, rdata);
    if (rdata !== 32'd0)
      fail($sformatf("PCLIP reads %h after a write of 3", rdata));
  endtask

  // One clipping sample at the given offset in cycles from the access's
  // cfg_req; returns the access's read data and PCLIP once the sample has
  // passed.
  task automatic race(bit write, int offset, logic [63:0] clip, logic [31:0] wdata,
                      output logic [31:0] rdata, output logic [31:0] after);
    int answered;
    logic err;
    clear_all();
    repeat (2) step();
    answered = answers;
    for (int t = (offset < 0 ? offset : 0); t <= (offset > 0 ? offset : 0); t++) begin
      mix_valid = (t == offset);
      mix_data = clip;
      if (t == 0)
        request(write, PCLIP, write ? wdata : 32'd0);
      step();
      mix_valid = 1'b0;
      cfg_req = 1'b0;
    end
    wait_answer(answered, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("%s of PCLIP answered with cfg_err", write ? "write" : "read"));
    repeat (DRAIN) step();
    access(1'b0, PCLIP, 32'd0, after);
  endtask

  // A clip that a clearing write removes must be seen by a read made in the
  // same cycle instead, so for every offset the read sees it or the write
  // keeps it.
  task automatic sweep(int path, bit part, logic [15:0] value);
    bit seen [OFFSETS];
    bit kept [OFFSETS];
    logic [63:0] clip;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] after;
    logic [31:0] mask;
    int last_seen = EARLIEST - 1;
    int first_kept = LATEST + 1;
    string name;
    mask = 32'd1 << path;
    clip = sample(path, part, value) | sample(1 - path, part, 16'($urandom_range(4094)) - 16'd2047);
    name = $sformatf("path %0d %s %0d", path, part ? "Q" : "I", $signed(value));
    case ($urandom_range(2))
      0: wdata = mask;
      1: wdata = 32'd3;
      default: wdata = 32'hFFFF_FFFF;
    endcase

    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
      int k;
      k = offset - EARLIEST;
      race(1'b0, offset, clip, 32'd0, rdata, after);
      seen[k] = rdata[path];
      if ((rdata & ~mask) !== 32'd0)
        fail($sformatf("%s, offset %0d: read gave %h, other bits set", name, offset, rdata));
      if (after !== mask)
        fail($sformatf("%s, offset %0d: PCLIP %h after a read, expected %h", name, offset, after, mask));
      race(1'b1, offset, clip, wdata, rdata, after);
      kept[k] = after[path];
      if ((after & ~mask) !== 32'd0)
        fail($sformatf("%s, offset %0d: PCLIP %h after a clearing write of %h", name, offset, after, wdata));
      if (!seen[k] && !kept[k])
        fail($sformatf("%s lost: with the sample at offset %0d a read does not see it and a write of %h clears it",
                       name, offset, wdata));
      if (seen[k])
        last_seen = offset;
      if (kept[k] && first_kept > LATEST)
        first_kept = offset;
      if (k > 0 && (seen[k] > seen[k - 1] || kept[k] < kept[k - 1]))
        fail($sformatf("%s, offset %0d: seen %0d kept %0d after seen %0d kept %0d", name, offset,
                       seen[k], kept[k], seen[k - 1], kept[k - 1]));
    end

    // the sweep must reach a clip long cleared and one that comes too late
    if (!seen[0] || kept[0])
      fail($sformatf("%s: a clip %0d cycles answered the access is not seen and cleared", name, -EARLIEST));
    if (seen[OFFSETS - 1] || !kept[OFFSETS - 1])
      fail($sformatf("%s: a clip %0d cycles after the access is seen or cleared", name, LATEST));
    $display("clip clear: %s, write %h: reads see offsets up to %0d, writes keep from %0d", name, wdata,
             last_seen, first_kept);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    repeat (5) step();
    rst_n = 1'b1;
    repeat (5) step();
    configure();
    check_drive();
    clear_all();

    // path 0 clips below -2047 and path 1, negated, above +2047
    sweep(0, 1'b0, $urandom_range(1) ? -16'sd2048 : 16'sd2048);
    sweep(0, 1'b1, $urandom_range(1) ? -16'sd19772 : 16'sd2049);
    sweep(1, 1'b0, $urandom_range(1) ? -16'sd2048 : 16'sd2048);
    sweep(1, 1'b1, $urandom_range(1) ? 16'sd19772 : -16'sd2049);

    if (errors > 0)
      $fatal(1, "clip clear bench failed with %0d errors", errors);
    $display("CLIP CLEAR PASS seed %0d: 4 sweeps over offsets %0d to %0d", seed, EARLIEST, LATEST);
    $finish;
  end

endmodule
