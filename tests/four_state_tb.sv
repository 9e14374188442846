`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS = 7.272;
  localparam real PCLK_NS = 20.0;
  localparam int ANSWER_TIMEOUT = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // top inputs
  logic beam_valid = 1'b0;
  logic [191:0] beam_data = '0;
  logic monitor_valid = 1'b0;
  logic [23:0] monitor_data = '0;
  logic dwell_strobe = 1'b0;
  logic [6:0] dwell_index = '0;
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // a partition of its own, so that its handshakes are seen at its ports
  logic part_rst_n = 1'b0;
  logic mix_valid = 1'b0;
  logic mix_switch = 1'b0;
  logic [63:0] mix_data = '0;
  logic part_strobe = 1'b0;
  logic [6:0] part_index = '0;
  logic part_monitor_valid = 1'b0;
  logic [23:0] part_monitor_data = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic part_drive_valid;
  logic [47:0] part_drive_data;
  logic [7:0] part_scan_out;

  mpa_part part (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (part_scan_out),
    .mix_valid     (mix_valid),
    .mix_switch    (mix_switch),
    .mix_data      (mix_data),
    .dwell_strobe  (part_strobe),
    .dwell_index   (part_index),
    .monitor_valid (part_monitor_valid),
    .monitor_data  (part_monitor_data),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .drive_valid   (part_drive_valid),
    .drive_data    (part_drive_data)
  );

  int errors = 0;
  int samples = 0;
  int drives = 0;
  int part_drives = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%s at %0t", message, $time);
  endfunction

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(3.1);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // checks start once each reset has been low long enough to act
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      drives += int'(drive_valid === 4'hf);
      part_drives += int'(part_drive_valid === 1'b1);
      if ($isunknown(drive_valid))
        fail($sformatf("drive_valid is %b", drive_valid));
      if ($isunknown({cfg_ack, cfg_err, part_drive_valid}))
        fail($sformatf("partition cfg_ack %b cfg_err %b drive_valid %b", cfg_ack, cfg_err, part_drive_valid));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      samples++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  task automatic clk_step();
    @(posedge clk);
    #(CLK_NS / 4.0);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(PCLK_NS / 4.0);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    int waited = 0;
    pclk_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    pclk_step();
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > ANSWER_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    pclk_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // partition cfg master
  task automatic cfg_access(input bit write, input logic [10:0] addr, input logic [31:0] wdata);
    int waited = 0;
    clk_step();
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    clk_step();
    cfg_req = 1'b0;
    forever begin
      @(negedge clk);
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > ANSWER_TIMEOUT) begin
        fail($sformatf("cfg access to %h never completed", addr));
        break;
      end
    end
  endtask

  // beam and monitor traffic into the top and the lone partition
  task automatic stream(int cycles, bit strobe_first);
    for (int t = 0; t < cycles; t++) begin
      clk_step();
      beam_valid = (t % 2 == 0);
      mix_valid = (t % 2 == 0);
      monitor_valid = (t % 2 == 1);
      part_monitor_valid = (t % 2 == 1);
      beam_data = {6{$urandom()}};
      mix_data = {$urandom(), $urandom()};
      monitor_data = 24'($urandom());
      part_monitor_data = 24'($urandom());
      dwell_strobe = strobe_first && t == 0;
      part_strobe = strobe_first && t == 0;
      mix_switch = strobe_first && t == 10;
    end
    clk_step();
    beam_valid = 1'b0;
    mix_valid = 1'b0;
    monitor_valid = 1'b0;
    part_monitor_valid = 1'b0;
    dwell_strobe = 1'b0;
    part_strobe = 1'b0;
    mix_switch = 1'b0;
  endtask

  initial begin
    // every register starts unknown; the resets are held through several
    // edges of each clock before anything is judged, assertions included
    $assertoff;
    repeat (6) clk_step();
    $asserton;
    core_checked = 1'b1;
    repeat (3) pclk_step();
    apb_checked = 1'b1;
    repeat (4) clk_step();
    rst_n = 1'b1;
    part_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) clk_step();

    // register traffic through the top
    apb_access(1'b0, 16'h0000, 32'd0);
    for (int q = 0; q < 4; q++) begin
      for (int mem = 0; mem < 2; mem++) begin
        logic [15:0] base;
        base = 16'h8000 + 16'(q) * 16'h2000 + 16'(mem) * 16'h0800;
        apb_access(1'b1, base, 32'h0000_4000);
        apb_access(1'b1, base + 16'd4, 32'd0);
        apb_access(1'b1, base + 16'd8, 32'h0000_2000);
        apb_access(1'b1, base + 16'd12, 32'd0);
      end
    end
    apb_access(1'b1, 16'h0004, 32'd1);
    apb_access(1'b0, 16'h8000, 32'd0);
    apb_access(1'b0, 16'h9000, 32'd0);
    apb_access(1'b0, 16'h9804, 32'd0);
    apb_access(1'b1, 16'h0002, 32'd0);

    // the same through the lone partition's cfg port
    cfg_access(1'b1, 11'h000, 32'h0000_4000);
    cfg_access(1'b1, 11'h001, 32'd0);
    cfg_access(1'b1, 11'h002, 32'h0000_2000);
    cfg_access(1'b1, 11'h003, 32'd0);
    cfg_access(1'b1, 11'h600, 32'd1);
    cfg_access(1'b0, 11'h000, 32'd0);
    cfg_access(1'b0, 11'h400, 32'd0);
    cfg_access(1'b0, 11'h601, 32'd0);
    cfg_access(1'b1, 11'h7FF, 32'd0);

    // beams, monitor and a dwell switch, with accesses alongside
    fork
      stream(300, 1'b1);
      begin
        apb_access(1'b0, 16'h000C, 32'd0);
        apb_access(1'b0, 16'hF000, 32'd0);
        cfg_access(1'b0, 11'h401, 32'd0);
      end
    join
    repeat (100) clk_step();

    // a core reset and an APB reset in mid-traffic
    fork
      stream(200, 1'b0);
      begin
        repeat (50) clk_step();
        rst_n = 1'b0;
        part_rst_n = 1'b0;
        repeat (6) clk_step();
        rst_n = 1'b1;
        part_rst_n = 1'b1;
        repeat (20) pclk_step();
        presetn = 1'b0;
        repeat (3) pclk_step();
        presetn = 1'b1;
      end
    join
    repeat (20) clk_step();
    apb_access(1'b0, 16'h0004, 32'd0);
    cfg_access(1'b0, 11'h600, 32'd0);
    repeat (20) clk_step();

    if (samples == 0 || drives == 0 || part_drives == 0)
      fail($sformatf("too little traffic: %0d samples, %0d and %0d drives", samples, drives, part_drives));
    if (errors == 0)
      $display("FOUR STATE PASS %0d samples, %0d and %0d drives", samples, drives, part_drives);
    else
      $fatal(1, "FOUR STATE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000.0);
    $fatal(1, "FOUR STATE FAIL watchdog");
  end

endmodule
