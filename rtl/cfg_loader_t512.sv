module cfg_loader_t512 (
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

  // Every tap must come from word 2d, which is read first, to be ready for
  // the tap copy; this module has no definition, so a larger TAPS stops
  // elaboration here.
  if (TAPS > 4) begin : g_taps
    t512_loader_takes_at_most_four_taps u_stop ();
  end

  // memory pins, both paths in one memory
  logic        ram_cs;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  tap_ram_512 u_ram (
    .clk   (clk),
    .cs    (ram_cs),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // coarse gate, open in reset and through strobe reads and cfg_ accesses
  // The memory stays on the free clock.
  logic       strobe_d1;
  logic       strobe_d2;
  logic       strobe_d3;
  logic       strobe_d4;
  logic       fetch_busy;
  logic [1:0] pin_tag;
  logic [1:0] read_tag;
  logic [1:0] take_tag;
  logic       cfg_pending;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = dwell_strobe | strobe_d1 | strobe_d2 | strobe_d3 | strobe_d4 | fetch_busy |
                       (|pin_tag) | (|read_tag) | (|take_tag) | cfg_req | cfg_pending | cfg_done | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // strobe sequence
  // The strobe comes from the partition's ports, a cycle ahead of the input
  // register that release 3.0's loader reads. The pending index follows
  // release 3.0's timing.
  logic [6:0] index_d1;
  logic [6:0] index_d2;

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
      if (strobe_d2) begin
        index_d2 <= index_d1;
      end
    end
  end

  // port schedule
  // A waiting cfg_ write goes in the cycle in which release 3.0's loader
  // would take it, the first one that is not a strobe read there, and a
  // waiting read as soon as the port allows; both go ahead of the strobe
  // reads, which slip. The memory is not read in the cycle after a read,
  // because read data is taken two cycles after the read edge, unless the
  // earlier read belongs to a load that a new strobe replaces: its data is
  // then dropped.
  logic       ram_read;
  logic       base_busy;
  logic       cfg_go;
  logic       cfg_mem_read;
  logic       cfg_mem_write;
  logic       cfg_hold_write;
  logic       fetch_go;
  logic       replace_read;
  logic [1:0] fetch_word;
  logic [6:0] fetch_index;
  logic [1:0] next_word;
  logic [6:0] next_index;
  logic [1:0][31:0] hold_low;

  assign ram_read = ram_cs & ~ram_we;
  assign base_busy = strobe_d1 | strobe_d2;
  assign cfg_go = cfg_pending & (cfg_write ? ~base_busy : ~ram_read);
  assign cfg_mem_read = cfg_go & ~cfg_write;
  assign cfg_mem_write = cfg_go & cfg_write & cfg_high;
  assign cfg_hold_write = cfg_go & cfg_write & ~cfg_high;
  assign next_word = dwell_strobe ? 2'd0 : fetch_word;
  assign next_index = dwell_strobe ? dwell_index : fetch_index;
  assign replace_read = dwell_strobe & ram_read & pin_tag[1];
  assign fetch_go = (dwell_strobe | fetch_busy) & ~cfg_mem_read & ~cfg_mem_write & (~ram_read | replace_read);

  // words left of the load
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_word <= '0;
      fetch_index <= '0;
    end else begin
      if (dwell_strobe) begin
        fetch_index <= dwell_index;
      end
      if (fetch_go) begin
        fetch_busy <= (next_word != 2'd3);
        fetch_word <= next_word + 2'd1;
      end else if (dwell_strobe) begin
        fetch_busy <= 1'b1;
        fetch_word <= 2'd0;
      end
    end
  end

  // memory pin registers
  // synchronous reset, so a reset never moves a pin inside the macro's hold window
  // Word 256p + 2d + w holds path p's word 2d + w.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ram_cs <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_cs <= fetch_go | cfg_mem_read | cfg_mem_write;
      ram_we <= cfg_mem_write;
      if (fetch_go) begin
        ram_addr <= {next_word[0], next_index, next_word[1]};
      end else if (cfg_mem_read | cfg_mem_write) begin
        ram_addr <= {cfg_memory, cfg_word};
      end
      if (cfg_mem_write) begin
        ram_wdata <= {cfg_wdata, hold_low[cfg_memory]};
      end
    end
  end

  // read tags
  // Each read carries its kind and word two cycles on, to the edge that
  // takes its data, so reads of a replaced strobe land in their own fields.
  // Tag values: 0 none, 1 cfg_ read, 2 path 0's word, 3 path 1's word.
  logic       pin_second;
  logic       read_second;
  logic       take_second;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_tag <= '0;
      pin_second <= 1'b0;
      read_tag <= '0;
      read_second <= 1'b0;
      take_tag <= '0;
      take_second <= 1'b0;
    end else begin
      pin_tag <= fetch_go ? {1'b1, next_word[0]} : {1'b0, cfg_mem_read};
      pin_second <= next_word[1];
      read_tag <= replace_read ? 2'd0 : pin_tag;
      read_second <= pin_second;
      take_tag <= read_tag;
      take_second <= read_second;
    end
  end

  // pending configuration, straight from the memory's read data
  logic [1:0][16*FIRST_TAPS-1:0] pend_first;
  logic [1:0][15:0]              pend_gain_i;
  logic [1:0][15:0]              pend_gain_q;
  logic [1:0]                    load_first;
  logic [1:0]                    load_second;

  for (genvar m = 0; m < 2; m++) begin : g_load
    assign load_first[m] = (take_tag == {1'b1, 1'(m)}) & ~take_second;
    assign load_second[m] = (take_tag == {1'b1, 1'(m)}) & take_second;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_first <= '0;
      pend_gain_i <= '0;
      pend_gain_q <= '0;
      pend_index <= '0;
    end else begin
      if (strobe_d4) begin
        pend_index <= index_d2;
      end
      for (int m = 0; m < 2; m++) begin
        if (load_first[m]) begin
          pend_first[m] <= ram_rdata[16*FIRST_TAPS-1:0];
        end
        if (load_second[m]) begin
          pend_gain_i[m] <= ram_rdata[15:0];
          pend_gain_q[m] <= ram_rdata[31:16];
        end
      end
    end
  end

  assign pend_taps0 = pend_first[0];
  assign pend_taps1 = pend_first[1];
  assign pend_gain_i0 = pend_gain_i[0];
  assign pend_gain_q0 = pend_gain_q[0];
  assign pend_gain_i1 = pend_gain_i[1];
  assign pend_gain_q1 = pend_gain_q[1];

  // cfg answer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      hold_low <= '0;
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_pending <= cfg_req | (cfg_pending & ~cfg_go);
      if (cfg_hold_write) begin
        hold_low[cfg_memory] <= cfg_wdata;
      end
      cfg_done <= (cfg_go & ~cfg_mem_read) | (take_tag == 2'd1);
      // read data stands only beside cfg_done, so it is cleared after that
      // cycle and held otherwise
      if (take_tag == 2'd1) begin
        cfg_rdata <= cfg_high ? ram_rdata[63:32] : ram_rdata[31:0];
      end else if (cfg_done) begin
        cfg_rdata <= '0;
      end
    end
  end

  // assertions start once this unit has been through its reset
  logic checks_armed;
  logic [3:0] load_age;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_age <= '0;
    end else if (dwell_strobe) begin
      load_age <= 4'd1;
    end else if (load_age != 4'd0 && load_age != 4'd15) begin
      load_age <= load_age + 4'd1;
    end
  end

  // checks
  // The read data is timed over two cycles, so no read may follow a read.
  strobe_spacing: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) dwell_strobe |-> !strobe_d1);
  read_spacing: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    ram_read |=> !ram_read || read_tag == 2'd0);
  load_in_time: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    (load_age == 4'd12) |-> !fetch_busy && !read_tag[1] && !take_tag[1]);

endmodule
