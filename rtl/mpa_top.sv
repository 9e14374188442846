module mpa_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beam_valid,
  input  logic [191:0] beam_data,
  output logic [3:0]   drive_valid,
  output logic [191:0] drive_data,
  input  logic         monitor_valid,
  input  logic [23:0]  monitor_data,
  input  logic         dwell_strobe,
  input  logic [6:0]   dwell_index,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  logic         core_reset_sync;
  logic         core_rst_n;

  logic         beam_sample_valid;
  logic [191:0] beam_sample_data;
  logic         beam_overrun;

  logic         mixer_enable;
  logic         mixer_clk;
  logic         stage2_valid;
  logic         stage2_switch;
  logic [239:0] stage2_data;
  logic [3:0]   mix_valid;
  logic [3:0]   mix_switch;
  logic [255:0] mix_data;

  logic         sample_switch;
  logic [3:0]   dwell_part_strobe;
  logic [27:0]  dwell_part_index;
  logic         dwell_overrun;
  logic         dwell_ignored;
  logic [6:0]   dwell_index_last;
  logic         dwell_waiting;
  logic         dwell_in_flight;

  logic [3:0]   monitor_part_valid;
  logic [95:0]  monitor_part_data;
  logic         monitor_overrun;

  logic [3:0]   cfg_req;
  logic [3:0]   cfg_write;
  logic [43:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [3:0]   cfg_err;
  logic [127:0] cfg_rdata;

  // core reset, asserted and released on clk
  sync_cell u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_sync)
  );

  assign core_rst_n = test_mode ? rst_n : core_reset_sync;

  // beam input register, cycle 0
  sample_input #(
    .WIDTH(192),
    .GROUPS(24)
  ) u_beam_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(beam_valid),
    .in_data(beam_data),
    .sample_valid(beam_sample_valid),
    .sample_data(beam_sample_data),
    .overrun(beam_overrun)
  );

  // mixer
  clock_gate u_mixer_gate (
    .clk(clk),
    .en(mixer_enable),
    .test_en(scan_en),
    .gclk(mixer_clk)
  );

  mix_stage12 u_mix12 (
    .clk(clk),
    .gclk(mixer_clk),
    .rst_n(core_rst_n),
    .in_valid(beam_sample_valid),
    .in_data(beam_sample_data),
    .stage1_switch(sample_switch),
    .out_valid(stage2_valid),
    .out_switch(stage2_switch),
    .out_data(stage2_data),
    .gate_enable(mixer_enable)
  );

  mix_stage3 u_mix3_0 (
    .clk(clk),
    .gclk(mixer_clk),
    .rst_n(core_rst_n),
    .in_valid(stage2_valid),
    .in_switch(stage2_switch),
    .in_data(stage2_data[59:0]),
    .mix_valid(mix_valid[0]),
    .mix_switch(mix_switch[0]),
    .mix_data(mix_data[63:0])
  );

  mix_stage3 u_mix3_1 (
    .clk(clk),
    .gclk(mixer_clk),
    .rst_n(core_rst_n),
    .in_valid(stage2_valid),
    .in_switch(stage2_switch),
    .in_data(stage2_data[119:60]),
    .mix_valid(mix_valid[1]),
    .mix_switch(mix_switch[1]),
    .mix_data(mix_data[127:64])
  );

  mix_stage3 u_mix3_2 (
    .clk(clk),
    .gclk(mixer_clk),
    .rst_n(core_rst_n),
    .in_valid(stage2_valid),
    .in_switch(stage2_switch),
    .in_data(stage2_data[179:120]),
    .mix_valid(mix_valid[2]),
    .mix_switch(mix_switch[2]),
    .mix_data(mix_data[191:128])
  );

  mix_stage3 u_mix3_3 (
    .clk(clk),
    .gclk(mixer_clk),
    .rst_n(core_rst_n),
    .in_valid(stage2_valid),
    .in_switch(stage2_switch),
    .in_data(stage2_data[239:180]),
    .mix_valid(mix_valid[3]),
    .mix_switch(mix_switch[3]),
    .mix_data(mix_data[255:192])
  );

  // dwell unit
  dwell_unit u_dwell (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dwell_strobe(dwell_strobe),
    .dwell_index(dwell_index),
    .sample_valid(beam_sample_valid),
    .sample_switch(sample_switch),
    .part_strobe(dwell_part_strobe),
    .part_index(dwell_part_index),
    .overrun(dwell_overrun),
    .ignored(dwell_ignored),
    .index_last(dwell_index_last),
    .waiting(dwell_waiting),
    .in_flight(dwell_in_flight)
  );

  // monitor distribution
  monitor_dist u_monitor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .monitor_valid(monitor_valid),
    .monitor_data(monitor_data),
    .part_valid(monitor_part_valid),
    .part_data(monitor_part_data),
    .overrun(monitor_overrun)
  );

  // register access
  apb_bridge u_bridge (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .beam_overrun(beam_overrun),
    .monitor_overrun(monitor_overrun),
    .dwell_overrun(dwell_overrun),
    .dwell_ignored(dwell_ignored),
    .dwell_index_last(dwell_index_last),
    .dwell_waiting(dwell_waiting),
    .dwell_in_flight(dwell_in_flight)
  );

  // partitions, u_part0 at the north
  mpa_part u_part0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .mix_valid(mix_valid[0]),
    .mix_switch(mix_switch[0]),
    .mix_data(mix_data[63:0]),
    .dwell_strobe(dwell_part_strobe[0]),
    .dwell_index(dwell_part_index[6:0]),
    .monitor_valid(monitor_part_valid[0]),
    .monitor_data(monitor_part_data[23:0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[10:0]),
    .cfg_wdata(cfg_wdata[31:0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_err(cfg_err[0]),
    .cfg_rdata(cfg_rdata[31:0]),
    .drive_valid(drive_valid[0]),
    .drive_data(drive_data[47:0])
  );

  mpa_part u_part1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .mix_valid(mix_valid[1]),
    .mix_switch(mix_switch[1]),
    .mix_data(mix_data[127:64]),
    .dwell_strobe(dwell_part_strobe[1]),
    .dwell_index(dwell_part_index[13:7]),
    .monitor_valid(monitor_part_valid[1]),
    .monitor_data(monitor_part_data[47:24]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[21:11]),
    .cfg_wdata(cfg_wdata[63:32]),
    .cfg_ack(cfg_ack[1]),
    .cfg_err(cfg_err[1]),
    .cfg_rdata(cfg_rdata[63:32]),
    .drive_valid(drive_valid[1]),
    .drive_data(drive_data[95:48])
  );

  mpa_part u_part2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .mix_valid(mix_valid[2]),
    .mix_switch(mix_switch[2]),
    .mix_data(mix_data[191:128]),
    .dwell_strobe(dwell_part_strobe[2]),
    .dwell_index(dwell_part_index[20:14]),
    .monitor_valid(monitor_part_valid[2]),
    .monitor_data(monitor_part_data[71:48]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[32:22]),
    .cfg_wdata(cfg_wdata[95:64]),
    .cfg_ack(cfg_ack[2]),
    .cfg_err(cfg_err[2]),
    .cfg_rdata(cfg_rdata[95:64]),
    .drive_valid(drive_valid[2]),
    .drive_data(drive_data[143:96])
  );

  mpa_part u_part3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .mix_valid(mix_valid[3]),
    .mix_switch(mix_switch[3]),
    .mix_data(mix_data[255:192]),
    .dwell_strobe(dwell_part_strobe[3]),
    .dwell_index(dwell_part_index[27:21]),
    .monitor_valid(monitor_part_valid[3]),
    .monitor_data(monitor_part_data[95:72]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[43:33]),
    .cfg_wdata(cfg_wdata[127:96]),
    .cfg_ack(cfg_ack[3]),
    .cfg_err(cfg_err[3]),
    .cfg_rdata(cfg_rdata[127:96]),
    .drive_valid(drive_valid[3]),
    .drive_data(drive_data[191:144])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[36:32] = 5'd0;

endmodule
