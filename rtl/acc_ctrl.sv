module acc_ctrl (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            corr_en,
  input  logic                                            swap_request,
  input  logic                                            snap_valid,
  input  logic                                            snap_live,
  input  logic [mpa_pkg::SNAP_WORDS*mpa_pkg::SNAP_WIDTH-1:0] snap_data,
  input  logic                                            cfg_req,
  input  logic                                            cfg_write,
  input  logic [5:0]                                      cfg_word,
  input  logic                                            cfg_high,
  input  logic [31:0]                                     cfg_wdata,
  output logic                                            cfg_done,
  output logic                                            cfg_fail,
  output logic [31:0]                                     cfg_rdata,
  output logic                                            integrating_bank,
  output logic                                            swap_pending,
  output logic                                            dump_busy,
  output logic [31:0]                                     windows0,
  output logic [31:0]                                     windows1
);

  localparam int WIDTH = mpa_pkg::SNAP_WIDTH;

  // memory pins
  logic        ram_cs;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  acc_ram u_ram (
    .clk   (clk),
    .cs    (ram_cs),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // coarse gate, open in reset and through dumps, swaps and cfg_ accesses
  // The memory stays on the free clock.
  logic read_active;
  logic dump_read_p;
  logic dump_read_c1;
  logic dump_read_c2;
  logic cfg_pending;
  logic cfg_read_p;
  logic cfg_read_c1;
  logic cfg_read_c2;
  logic quiet_last;
  logic gate_enable;
  logic gated_clk;

  // ram_cs keeps the gate open for the edge after the last write of a dump,
  // which nothing else covers. Without it the memory would go on writing the
  // same word in every cycle until the next dump.
  assign gate_enable = snap_valid | read_active | dump_read_p | dump_read_c1 | dump_read_c2 | quiet_last |
                       cfg_req | cfg_pending | cfg_read_p | cfg_read_c1 | cfg_read_c2 | cfg_done |
                       swap_request | swap_pending | ram_cs | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // dump reads
  // word 0 is read in the snapshot cycle and words 1 to 31 every second cycle
  // after it, and each write goes out three cycles after its read, between reads
  logic [5:0] read_step;
  logic       read_now;
  logic [4:0] read_word;

  assign read_now = (snap_valid & snap_live) | (read_active & ~read_step[0]);
  assign read_word = read_step[5:1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= '0;
    end else if (snap_valid & snap_live) begin
      read_active <= 1'b1;
      read_step <= 6'd1;
    end else if (read_active) begin
      read_active <= (read_step != 6'd62);
      read_step <= (read_step == 6'd62) ? 6'd0 : read_step + 6'd1;
    end
  end

  // quiet dumps
  // A clean snapshot adds nothing, so its dump is only counted out on the
  // free clock. It ends in the cycle of a full dump's last write, which keeps
  // the dump flag, window counts and swaps in step, and the memory and the
  // gated registers stay still in between. A cfg_ access still waits for the
  // cycles that a full dump's reads and writes would take, so it meets a swap
  // exactly as before.
  logic       quiet_active;
  logic [6:0] quiet_step;
  logic       quiet_slot;

  assign quiet_last = quiet_active & (quiet_step == 7'd65);
  assign quiet_slot = (snap_valid & ~snap_live) |
                      (quiet_active & ~quiet_step[0] & (quiet_step <= 7'd62)) |
                      (quiet_active & quiet_step[0] & (quiet_step >= 7'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_active <= 1'b0;
      quiet_step <= '0;
    end else if (snap_valid & ~snap_live) begin
      quiet_active <= 1'b1;
      quiet_step <= 7'd1;
    end else if (quiet_active) begin
      quiet_active <= ~quiet_last;
      quiet_step <= quiet_step + 7'd1;
    end
  end

  // read pipeline
  logic        armed_p;
  logic        armed_c1;
  logic        armed_c2;
  logic [5:0]  addr_c1;
  logic [5:0]  addr_c2;
  logic [63:0] capture;
  logic signed [WIDTH-1:0] partial;
  logic        write_now;
  logic [63:0] stored;
  logic [63:0] sum;

  assign write_now = dump_read_c2;

  // an armed word reads as zero, since its contents are stale until its first write
  assign stored = armed_c2 ? 64'd0 : capture;
  assign sum = stored + 64'(partial);

  // cfg access
  logic        cfg_go;
  logic        cfg_locked;
  logic        latch_hit;
  logic        cfg_mem_read;
  logic        cfg_mem_write;
  logic        cfg_hold_write;
  logic [31:0] hold_low;
  logic        latch_valid;
  logic [5:0]  latch_word;
  logic [31:0] latch_high;

  assign cfg_go = cfg_pending & ~read_now & ~write_now & ~quiet_slot;
  assign cfg_locked = cfg_write & (cfg_word[5] == integrating_bank);
  assign latch_hit = ~cfg_write & cfg_high & latch_valid & (latch_word == cfg_word);
  assign cfg_mem_read = cfg_go & ~cfg_write & ~latch_hit;
  assign cfg_mem_write = cfg_go & cfg_write & cfg_high & ~cfg_locked;
  assign cfg_hold_write = cfg_go & cfg_write & ~cfg_high & ~cfg_locked;

  // store flags
  logic [63:0] armed;
  logic [5:0]  access_addr;

  assign access_addr = read_now ? {integrating_bank, read_word} : cfg_word;

  // memory pin registers
  // synchronous reset, so a reset never moves a pin inside the macro's hold window
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ram_cs <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_cs <= read_now | write_now | cfg_mem_read | cfg_mem_write;
      ram_we <= write_now | cfg_mem_write;
      if (write_now) begin
        ram_addr <= addr_c2;
        ram_wdata <= sum;
      end else if (read_now) begin
        ram_addr <= {integrating_bank, read_word};
      end else if (cfg_mem_read) begin
        ram_addr <= cfg_word;
      end else if (cfg_mem_write) begin
        ram_addr <= cfg_word;
        ram_wdata <= {cfg_wdata, hold_low};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_read_p <= 1'b0;
      dump_read_c1 <= 1'b0;
      dump_read_c2 <= 1'b0;
      cfg_read_p <= 1'b0;
      cfg_read_c1 <= 1'b0;
      cfg_read_c2 <= 1'b0;
      armed_p <= 1'b0;
      armed_c1 <= 1'b0;
      armed_c2 <= 1'b0;
      addr_c1 <= '0;
      addr_c2 <= '0;
    end else begin
      dump_read_p <= read_now;
      dump_read_c1 <= dump_read_p;
      dump_read_c2 <= dump_read_c1;
      cfg_read_p <= cfg_mem_read;
      cfg_read_c1 <= cfg_read_p;
      cfg_read_c2 <= cfg_read_c1;
      armed_p <= armed[access_addr];
      armed_c1 <= armed_p;
      armed_c2 <= armed_c1;
      addr_c1 <= ram_addr;
      addr_c2 <= addr_c1;
    end
  end

  // read capture and partial sum
  // The capture row loads only in the cycle after a read. The enable comes
  // from a register and goes to the row's clock gates, so the read data
  // still reaches the flops with nothing ahead of them, because the macro's
  // read access takes most of the period.
  logic read_tag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= 1'b0;
    end else begin
      read_tag <= ram_cs & ~ram_we;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      partial <= '0;
    end else begin
      if (read_tag) begin
        capture <= ram_rdata;
      end
      if (dump_read_c1) begin
        partial <= snap_data[WIDTH*addr_c1[4:0] +: WIDTH];
      end
    end
  end

  // banks and window counts
  logic swap_taken;
  logic last_write;
  logic dump_end;
  logic idle_swap;
  logic flip;

  assign last_write = write_now & (addr_c2[4:0] == 5'd31);
  assign dump_end = last_write | quiet_last;
  assign idle_swap = swap_pending & ~corr_en & ~dump_busy & ~snap_valid;
  assign flip = (dump_end & swap_taken) | idle_swap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrating_bank <= 1'b0;
      swap_pending <= 1'b0;
      swap_taken <= 1'b0;
      dump_busy <= 1'b0;
    end else begin
      integrating_bank <= integrating_bank ^ flip;
      swap_pending <= swap_request | (swap_pending & ~flip);
      swap_taken <= (snap_valid & swap_pending) | (swap_taken & ~flip);
      dump_busy <= snap_valid | (dump_busy & ~dump_end);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      windows0 <= '0;
      windows1 <= '0;
    end else begin
      if (flip & integrating_bank) begin
        windows0 <= '0;
      end else if (dump_end & ~integrating_bank) begin
        windows0 <= windows0 + 32'd1;
      end
      if (flip & ~integrating_bank) begin
        windows1 <= '0;
      end else if (dump_end & integrating_bank) begin
        windows1 <= windows1 + 32'd1;
      end
    end
  end

  // a reset arms both banks and a swap arms the new one
  // the flags change only on a swap or a write, which one enable covers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '1;
    end else if (flip | write_now | cfg_mem_write) begin
      for (int w = 0; w < 64; w++) begin
        if (flip && (w[5] != integrating_bank)) begin
          armed[w] <= 1'b1;
        end else if (write_now && (addr_c2 == 6'(w))) begin
          armed[w] <= 1'b0;
        end else if (cfg_mem_write && (cfg_word == 6'(w))) begin
          armed[w] <= 1'b0;
        end
      end
    end
  end

  // cfg state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      hold_low <= '0;
      latch_valid <= 1'b0;
      latch_word <= '0;
      latch_high <= '0;
    end else begin
      cfg_pending <= cfg_req | (cfg_pending & ~cfg_go);
      if (cfg_hold_write) begin
        hold_low <= cfg_wdata;
      end
      if (cfg_read_c2 & ~cfg_high) begin
        latch_valid <= 1'b1;
        latch_word <= addr_c2;
        latch_high <= stored[63:32];
      end else if (cfg_go & ~cfg_write & cfg_high) begin
        latch_valid <= 1'b0;
      end
    end
  end

  // cfg answer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_fail <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= (cfg_go & ~cfg_mem_read) | cfg_read_c2;
      cfg_fail <= cfg_go & cfg_locked;
      // read data stands only beside cfg_done, so it is cleared after that
      // cycle and held otherwise
      if (cfg_read_c2) begin
        cfg_rdata <= cfg_high ? stored[63:32] : stored[31:0];
      end else if (cfg_go & latch_hit) begin
        cfg_rdata <= latch_high;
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
  snapshot_spacing: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) snap_valid |-> !dump_busy);
  one_memory_access: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) !(read_now && write_now));

endmodule
