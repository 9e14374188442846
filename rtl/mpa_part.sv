module mpa_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        mix_valid,
  input  logic        mix_switch,
  input  logic [63:0] mix_data,
  input  logic        dwell_strobe,
  input  logic [6:0]  dwell_index,
  input  logic        monitor_valid,
  input  logic [23:0] monitor_data,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        drive_valid,
  output logic [47:0] drive_data
);

  localparam int TAPS = mpa_pkg::TAPS;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // partition reset, synchronized on both edges
  // the memory pin registers take it synchronously and all others asynchronously
  logic reset_sync_n;
  /* verilator lint_off SYNCASYNCNET */
  logic part_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  sync_cell u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  assign part_rst_n = test_mode ? rst_n : reset_sync_n;

  // input registers, cycle 5
  // Each path equalizer takes its own copy of the valid and switch marks:
  // in_valid selects the operands of every FIR product, and one register for
  // both paths drove about 200 mux selects (doc/constraints.rst, section
  // Speed grades).
  logic [1:0]  mix_valid_q;
  logic [1:0]  mix_switch_q;
  logic [63:0] mix_data_q;
`ifndef MPA_T512
  logic        dwell_strobe_q;
  logic [6:0]  dwell_index_q;
`endif
  logic        monitor_valid_q;
  logic [23:0] monitor_data_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [10:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      mix_valid_q <= '0;
      mix_switch_q <= '0;
      mix_data_q <= '0;
`ifndef MPA_T512
      dwell_strobe_q <= 1'b0;
      dwell_index_q <= '0;
`endif
      monitor_valid_q <= 1'b0;
      monitor_data_q <= '0;
      cfg_req_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      mix_valid_q <= {2{mix_valid}};
      mix_switch_q <= {2{mix_switch}};
      if (mix_valid) begin
        mix_data_q <= mix_data;
      end
`ifndef MPA_T512
      dwell_strobe_q <= dwell_strobe;
      if (dwell_strobe) begin
        dwell_index_q <= dwell_index;
      end
`endif
      monitor_valid_q <= monitor_valid;
      if (monitor_valid) begin
        monitor_data_q <= monitor_data;
      end
      cfg_req_q <= cfg_req;
      // The top changes the request fields only with cfg_req, so loading
      // them on the request alone gives the same values. cfg_req then feeds
      // only the enables of their clock gates.
      if (cfg_req) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
      end
    end
  end

  // register block
  logic        tap_req;
  logic        acc_req;
  logic        tap_done;
  logic [31:0] tap_rdata;
  logic        acc_done;
  logic        acc_fail;
  logic [31:0] acc_rdata;
  logic        integrating_bank;
  logic        swap_pending;
  logic        dump_busy;
  logic [31:0] windows0;
  logic [31:0] windows1;
  logic        corr_en;
  logic        swap_request;
  logic [6:0]  active_index0;
  logic [6:0]  active_index1;
  logic        clip0;
  logic        clip1;

  part_regs u_regs (
    .clk              (clk),
    .rst_n            (part_rst_n),
    .req              (cfg_req_q),
    .write            (cfg_write_q),
    .addr             (cfg_addr_q),
    .wdata            (cfg_wdata_q[1:0]),
    .tap_req          (tap_req),
    .acc_req          (acc_req),
    .tap_done         (tap_done),
    .tap_rdata        (tap_rdata),
    .acc_done         (acc_done),
    .acc_fail         (acc_fail),
    .acc_rdata        (acc_rdata),
    .integrating_bank (integrating_bank),
    .swap_pending     (swap_pending),
    .dump_busy        (dump_busy),
    .active_index     (active_index0),
    .windows0         (windows0),
    .windows1         (windows1),
    .clip             ({clip1, clip0}),
    .corr_en          (corr_en),
    .swap_request     (swap_request),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata)
  );

  // configuration loader
  logic [16*TAPS-1:0] pend_taps0;
  logic [16*TAPS-1:0] pend_taps1;
  logic [15:0]        pend_gain_i0;
  logic [15:0]        pend_gain_q0;
  logic [15:0]        pend_gain_i1;
  logic [15:0]        pend_gain_q1;
  logic [6:0]         pend_index;

  // The derivative T512's loader takes the strobe from the ports, a cycle
  // earlier, because it reads its one tap memory four times.
`ifdef MPA_T512
  cfg_loader_t512 u_loader (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .dwell_strobe (dwell_strobe),
    .dwell_index  (dwell_index),
`else
  cfg_loader u_loader (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .dwell_strobe (dwell_strobe_q),
    .dwell_index  (dwell_index_q),
`endif
    .cfg_req      (tap_req),
    .cfg_write    (cfg_write_q),
    .cfg_memory   (cfg_addr_q[9]),
    .cfg_word     (cfg_addr_q[8:1]),
    .cfg_high     (cfg_addr_q[0]),
    .cfg_wdata    (cfg_wdata_q),
    .cfg_done     (tap_done),
    .cfg_rdata    (tap_rdata),
    .pend_taps0   (pend_taps0),
    .pend_gain_i0 (pend_gain_i0),
    .pend_gain_q0 (pend_gain_q0),
    .pend_taps1   (pend_taps1),
    .pend_gain_i1 (pend_gain_i1),
    .pend_gain_q1 (pend_gain_q1),
    .pend_index   (pend_index)
  );

  // path equalizers
  logic        out_valid0;
  logic        out_valid1;
  logic [11:0] out_i0;
  logic [11:0] out_q0;
  logic [11:0] out_i1;
  logic [11:0] out_q1;

  path_eq u_path0 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .in_valid     (mix_valid_q[0]),
    .in_switch    (mix_switch_q[0]),
    .in_i         (mix_data_q[15:0]),
    .in_q         (mix_data_q[31:16]),
    .pend_taps    (pend_taps0),
    .pend_gain_i  (pend_gain_i0),
    .pend_gain_q  (pend_gain_q0),
    .pend_index   (pend_index),
    .out_valid    (out_valid0),
    .out_i        (out_i0),
    .out_q        (out_q0),
    .active_index (active_index0),
    .clip         (clip0)
  );

  path_eq u_path1 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .in_valid     (mix_valid_q[1]),
    .in_switch    (mix_switch_q[1]),
    .in_i         (mix_data_q[47:32]),
    .in_q         (mix_data_q[63:48]),
    .pend_taps    (pend_taps1),
    .pend_gain_i  (pend_gain_i1),
    .pend_gain_q  (pend_gain_q1),
    .pend_index   (pend_index),
    .out_valid    (out_valid1),
    .out_i        (out_i1),
    .out_q        (out_q1),
    .active_index (active_index1),
    .clip         (clip1)
  );

  // drive output register, cycle 14
  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      drive_valid <= 1'b0;
      drive_data <= '0;
    end else begin
      drive_valid <= out_valid0;
      if (out_valid0) begin
        drive_data <= {out_q1, out_i1, out_q0, out_i0};
      end
    end
  end

  // correlator
  logic                                              snap_valid;
  logic                                              snap_live;
  logic [mpa_pkg::SNAP_WORDS*mpa_pkg::SNAP_WIDTH-1:0] snap_data;

  correlator u_corr (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .corr_en    (corr_en),
    .mon_valid  (monitor_valid_q),
    .mon_i      (monitor_data_q[11:0]),
    .mon_q      (monitor_data_q[23:12]),
    .drv_valid  (drive_valid),
    .drv_sign   ({drive_data[47], drive_data[35], drive_data[23], drive_data[11]}),
    .snap_valid (snap_valid),
    .snap_live  (snap_live),
    .snap_data  (snap_data)
  );

  // accumulator controller
  acc_ctrl u_acc (
    .clk              (clk),
    .rst_n            (part_rst_n),
    .scan_en          (scan_en),
    .corr_en          (corr_en),
    .swap_request     (swap_request),
    .snap_valid       (snap_valid),
    .snap_live        (snap_live),
    .snap_data        (snap_data),
    .cfg_req          (acc_req),
    .cfg_write        (cfg_write_q),
    .cfg_word         (cfg_addr_q[6:1]),
    .cfg_high         (cfg_addr_q[0]),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_done         (acc_done),
    .cfg_fail         (acc_fail),
    .cfg_rdata        (acc_rdata),
    .integrating_bank (integrating_bank),
    .swap_pending     (swap_pending),
    .dump_busy        (dump_busy),
    .windows0         (windows0),
    .windows1         (windows1)
  );

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (part_rst_n),
    .armed (checks_armed)
  );

  // both paths see the same valid and mark, so their outputs move together
  paths_in_step: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) (out_valid0 == out_valid1) && (active_index0 == active_index1));

endmodule
