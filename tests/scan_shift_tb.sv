`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clocks at the shift period, in phase
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

`ifdef SCAN_TOP
  logic [3:0] drive_valid;
  logic [191:0] drive_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  mpa_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .beam_valid    (1'b0),
    .beam_data     (192'd0),
    .drive_valid   (drive_valid),
    .drive_data    (drive_data),
    .monitor_valid (1'b0),
    .monitor_data  (24'd0),
    .dwell_strobe  (1'b0),
    .dwell_index   (7'd0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic drive_valid;
  logic [47:0] drive_data;

  mpa_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mix_valid     (1'b0),
    .mix_switch    (1'b0),
    .mix_data      (64'd0),
    .dwell_strobe  (1'b0),
    .dwell_index   (7'd0),
    .monitor_valid (1'b0),
    .monitor_data  (24'd0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (11'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .drive_valid   (drive_valid),
    .drive_data    (drive_data)
  );
`endif

  // expected chains: bit 16 marks an inverting chain, bits 15:0 its length
  logic [31:0] chains [CHAINS];
  logic [CHAINS-1:0] presented [MAX_CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    string path;
    int longest = 0;
    int cycles;
    int failed = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains file");
      $finish;
    end
    $readmemh(path, chains);
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      compared[k] = 0;
      if (int'(chains[k][15:0]) > longest)
        longest = int'(chains[k][15:0]);
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL chains of %0d flops exceed the bench", longest);
      $finish;
    end

    // new bits go in half a period before each rising edge; a bit presented
    // before edge n leaves a chain of L flops after edge n + L - 1
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int length;
        length = int'(chains[k][15:0]);
        if (length > 0 && n >= length) begin
          compared[k]++;
          if (scan_out[k] !== (presented[n - length][k] ^ chains[k][16]))
            mismatches[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = 1'($urandom());
      presented[n] = scan_in;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (chains[k][15:0] == 16'd0 || compared[k] == 0 || mismatches[k] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", k, chains[k][15:0], mismatches[k], compared[k]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", k, chains[k][15:0], compared[k]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
