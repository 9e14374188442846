module apb_bridge (
  input  logic              pclk,
  input  logic              presetn,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic [3:0]        cfg_req,
  output logic [3:0]        cfg_write,
  output logic [4*11-1:0]   cfg_addr,
  output logic [4*32-1:0]   cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0]        cfg_err,
  input  logic [4*32-1:0]   cfg_rdata,
  input  logic              beam_overrun,
  input  logic              monitor_overrun,
  input  logic              dwell_overrun,
  input  logic              dwell_ignored,
  input  logic [6:0]        dwell_index_last,
  input  logic              dwell_waiting,
  input  logic              dwell_in_flight
);

  // pclk to clk
  logic        request_tag;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        link_ready;

  // clk to pclk
  logic        acknowledge_tag;
  logic        core_linked;
  logic        response_error;
  logic [31:0] response_rdata;

  // top register port
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_offset;
  logic [2:0]  reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .request_tag(request_tag),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .link_ready(link_ready),
    .acknowledge_tag(acknowledge_tag),
    .core_linked(core_linked),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  cfg_master u_cfg_master (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_tag(request_tag),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .link_ready(link_ready),
    .acknowledge_tag(acknowledge_tag),
    .core_linked(core_linked),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata)
  );

  top_regs u_top_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .access(reg_access),
    .write(reg_write),
    .offset(reg_offset),
    .wdata(reg_wdata),
    .rdata(reg_rdata),
    .error(reg_error),
    .beam_overrun(beam_overrun),
    .monitor_overrun(monitor_overrun),
    .dwell_overrun(dwell_overrun),
    .dwell_ignored(dwell_ignored),
    .dwell_index_last(dwell_index_last),
    .dwell_waiting(dwell_waiting),
    .dwell_in_flight(dwell_in_flight)
  );

endmodule
