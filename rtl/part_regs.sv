module part_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [1:0]  wdata,
  output logic        tap_req,
  output logic        acc_req,
  input  logic        tap_done,
  input  logic [31:0] tap_rdata,
  input  logic        acc_done,
  input  logic        acc_fail,
  input  logic [31:0] acc_rdata,
  input  logic        integrating_bank,
  input  logic        swap_pending,
  input  logic        dump_busy,
  input  logic [6:0]  active_index,
  input  logic [31:0] windows0,
  input  logic [31:0] windows1,
  input  logic [1:0]  clip,
  output logic        corr_en,
  output logic        swap_request,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata
);

  // decode by word address: tap memories 0x000 to 0x3ff, accumulator 0x400 to 0x47f, registers 0x600 to 0x603
  logic        tap_select;
  logic        acc_select;
  logic        reg_select;
  logic        reg_access;
  logic        reg_fail;
  logic [31:0] reg_rdata;

  assign tap_select = ~addr[10];
  assign acc_select = (addr[10:7] == 4'b1000);
  assign reg_select = (addr[10:2] == 9'b110000000);

  assign tap_req = req & tap_select;
  assign acc_req = req & acc_select;
  assign reg_access = req & ~tap_select & ~acc_select;

  // registers
  always_comb begin
    reg_fail = 1'b0;
    reg_rdata = '0;
    if (!reg_select) begin
      reg_fail = 1'b1;
    end else begin
      case (addr[1:0])
        2'd0: reg_rdata = {30'd0, swap_pending, corr_en};
        2'd1: reg_rdata = {17'd0, active_index, 5'd0, dump_busy, swap_pending, integrating_bank};
        2'd2: reg_rdata = windows0;
        default: reg_rdata = windows1;
      endcase
      if (write && (addr[1:0] != 2'd0)) begin
        reg_fail = 1'b1;
      end
    end
  end

  assign swap_request = reg_access & reg_select & write & (addr[1:0] == 2'd0) & wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_en <= 1'b0;
    end else if (reg_access && reg_select && write && (addr[1:0] == 2'd0)) begin
      corr_en <= wdata[0];
    end
  end

  // clip status PCLIP, word 0x604 (byte 0x1810), write 1 to clear
  // The word answers beside reg_select: reg_fail stays 1 there, cfg_err is
  // masked, and the flags reach cfg_rdata[1:0] on the path of the tap and
  // accumulator answers.
  logic        pclip_select;
  logic [1:0]  pclip_clear;
  logic [1:0]  pclip;
  logic [31:0] pclip_rdata;

  assign pclip_select = (addr == 11'h604);
  assign pclip_clear = {2{reg_access & pclip_select & write}} & wdata;
  assign pclip_rdata = {30'd0, pclip & {2{reg_access & pclip_select & ~write}}};

  // a clip in the cycle of a clearing write sets the bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclip <= '0;
    end else begin
      pclip <= (pclip & ~pclip_clear) | clip;
    end
  end

  // answer registers beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= reg_access | tap_done | acc_done;
      cfg_err <= (reg_access & reg_fail & ~pclip_select) | (acc_done & acc_fail);
      // read data stands only beside cfg_ack, so it is cleared after that
      // cycle and held otherwise
      if (reg_access && !reg_fail && !write) begin
        cfg_rdata <= reg_rdata;
      end else if (reg_access | tap_done | acc_done | cfg_ack) begin
        cfg_rdata <= tap_rdata | acc_rdata | pclip_rdata;
      end
    end
  end

endmodule
