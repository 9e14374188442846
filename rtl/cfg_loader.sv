module cfg_loader (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          dwell_strobe,
  input  logic [6:0]                    dwell_index,
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic                          cfg_memory,
  input  logic [7:0]                    cfg_word,
  input  logic                          cfg_high,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_done,
  output logic [31:0]                   cfg_rdata,
  output logic [16*mpa_pkg::TAPS-1:0]   pend_taps0,
  output logic signed [15:0]            pend_gain_i0,
  output logic signed [15:0]            pend_gain_q0,
  output logic [16*mpa_pkg::TAPS-1:0]   pend_taps1,
  output logic signed [15:0]            pend_gain_i1,
  output logic signed [15:0]            pend_gain_q1,
  output logic [6:0]                    pend_index
);

  localparam int TAPS = mpa_pkg::TAPS;
  localparam int FIRST_TAPS = (TAPS < 4) ? TAPS : 4;
  localparam int SECOND_TAPS = TAPS - FIRST_TAPS;

  // memory pins, one row per path
  logic [1:0]       ram_cs;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  tap_ram u_ram0 (
    .clk   (clk),
    .cs    (ram_cs[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  tap_ram u_ram1 (
    .clk   (clk),
    .cs    (ram_cs[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // coarse gate, open in reset and through strobe reads and cfg_ accesses
  // The memories stay on the free clock.
  logic strobe_d1;
  logic strobe_d2;
  logic strobe_d3;
  logic strobe_d4;
  logic cfg_pending;
  logic cfg_read_p;
  logic cfg_read_c1;
  logic cfg_read_c2;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = dwell_strobe | strobe_d1 | strobe_d2 | strobe_d3 | strobe_d4 |
                       cfg_req | cfg_pending | cfg_read_p | cfg_read_c1 | cfg_read_c2 | cfg_done | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // strobe sequence
  // words 2d and 2d+1 are read in the two cycles after the strobe, so the
  // pending registers hold the whole dwell five cycles after it
  logic [6:0] index_d1;
  logic [6:0] index_d2;
  logic       fetch_first;
  logic       fetch_second;

  assign fetch_first = dwell_strobe;
  assign fetch_second = strobe_d1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_d1 <= 1'b0;
      strobe_d2 <= 1'b0;
      strobe_d3 <= 1'b0;
      strobe_d4 <= 1'b0;
      index_d1 <= '0;
      index_d2 <= '0;
    end else begin
      strobe_d1 <= dwell_strobe;
      strobe_d2 <= strobe_d1;
      strobe_d3 <= strobe_d2;
      strobe_d4 <= strobe_d3;
      if (dwell_strobe) begin
        index_d1 <= dwell_index;
      end
      if (strobe_d1) begin
        index_d2 <= index_d1;
      end
    end
  end

  // cfg access, behind the strobe reads
  logic             cfg_go;
  logic             cfg_mem_read;
  logic             cfg_mem_write;
  logic             cfg_hold_write;
  logic [1:0][31:0] hold_low;

  assign cfg_go = cfg_pending & ~fetch_first & ~fetch_second;
  assign cfg_mem_read = cfg_go & ~cfg_write;
  assign cfg_mem_write = cfg_go & cfg_write & cfg_high;
  assign cfg_hold_write = cfg_go & cfg_write & ~cfg_high;

  // memory pin registers
  // synchronous reset, so a reset never moves a pin inside the macro's hold window
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n) begin
        ram_cs[m] <= 1'b0;
        ram_we[m] <= 1'b0;
        ram_addr[m] <= '0;
        ram_wdata[m] <= '0;
      end else begin
        ram_cs[m] <= fetch_first | fetch_second | ((cfg_mem_read | cfg_mem_write) & (cfg_memory == 1'(m)));
        ram_we[m] <= cfg_mem_write & (cfg_memory == 1'(m));
        if (fetch_first) begin
          ram_addr[m] <= {dwell_index, 1'b0};
        end else if (fetch_second) begin
          ram_addr[m] <= {index_d1, 1'b1};
        end else if ((cfg_mem_read | cfg_mem_write) & (cfg_memory == 1'(m))) begin
          ram_addr[m] <= cfg_word;
        end
        if (cfg_mem_write & (cfg_memory == 1'(m))) begin
          ram_wdata[m] <= {cfg_wdata, hold_low[m]};
        end
      end
    end
  end

  // read capture rows
  // Each row loads only in the cycle after its memory was read. The enable
  // comes from a register and goes to the row's clock gates, so the read
  // data still reaches the flops with nothing ahead of them, because the
  // macro's read access takes most of the period.
  logic [1:0]       read_tag;
  logic [1:0][63:0] capture;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        read_tag[m] <= ram_cs[m] & ~ram_we[m];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_tag[m]) begin
          capture[m] <= ram_rdata[m];
        end
      end
    end
  end

  // pending configuration
  logic [1:0][16*FIRST_TAPS-1:0] pend_first;
  logic [1:0][15:0]              pend_gain_i;
  logic [1:0][15:0]              pend_gain_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_first <= '0;
      pend_gain_i <= '0;
      pend_gain_q <= '0;
      pend_index <= '0;
    end else begin
      if (strobe_d3) begin
        pend_index <= index_d2;
      end
      for (int m = 0; m < 2; m++) begin
        if (strobe_d3) begin
          pend_first[m] <= capture[m][16*FIRST_TAPS-1:0];
        end
        if (strobe_d4) begin
          pend_gain_i[m] <= capture[m][15:0];
          pend_gain_q[m] <= capture[m][31:16];
        end
      end
    end
  end

  assign pend_gain_i0 = pend_gain_i[0];
  assign pend_gain_q0 = pend_gain_q[0];
  assign pend_gain_i1 = pend_gain_i[1];
  assign pend_gain_q1 = pend_gain_q[1];

  // taps 4 and 5 come from word 2d+1
  if (SECOND_TAPS > 0) begin : upper_taps
    logic [1:0][16*SECOND_TAPS-1:0] pend_second;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_second <= '0;
      end else if (strobe_d4) begin
        for (int m = 0; m < 2; m++) begin
          pend_second[m] <= capture[m][32 +: 16*SECOND_TAPS];
        end
      end
    end

    assign pend_taps0 = {pend_second[0], pend_first[0]};
    assign pend_taps1 = {pend_second[1], pend_first[1]};
  end else begin : lower_taps
    assign pend_taps0 = pend_first[0];
    assign pend_taps1 = pend_first[1];
  end

  // cfg read pipeline and answer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      hold_low <= '0;
      cfg_read_p <= 1'b0;
      cfg_read_c1 <= 1'b0;
      cfg_read_c2 <= 1'b0;
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_pending <= cfg_req | (cfg_pending & ~cfg_go);
      if (cfg_hold_write) begin
        hold_low[cfg_memory] <= cfg_wdata;
      end
      cfg_read_p <= cfg_mem_read;
      cfg_read_c1 <= cfg_read_p;
      cfg_read_c2 <= cfg_read_c1;
      cfg_done <= (cfg_go & ~cfg_mem_read) | cfg_read_c2;
      // read data stands only beside cfg_done, so it is cleared after that
      // cycle and held otherwise
      if (cfg_read_c2) begin
        cfg_rdata <= cfg_high ? capture[cfg_memory][63:32] : capture[cfg_memory][31:0];
      end else if (cfg_done) begin
        cfg_rdata <= '0;
      end
    end
  end

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // checks
  strobe_spacing: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) dwell_strobe |-> !strobe_d1);

endmodule
