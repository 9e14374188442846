// metal-only change of the partition for the clip status (ECO 2)
// Inputs and outputs are nets of release 2.1's routed partition, named in
// patch_pins.txt. Each changed register's new next state is its old one
// with the new term, so the patch holds only the new logic.
module eco2_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req_q,
  input  logic        cfg_write_q,
  input  logic [10:0] cfg_addr_q,
  input  logic [1:0]  cfg_wdata_q,
  input  logic        acc_done,
  input  logic        acc_fail,
  input  logic [32:14] path0_sum,
  input  logic [32:14] path1_sum,
  input  logic [12:11] path0_valid,
  input  logic [12:11] path1_valid,
  input  logic        cfg_err_old,
  input  logic [1:0]  cfg_rdata_old,
  output logic        cfg_err_new,
  output logic [1:0]  cfg_rdata_new
);

  // clip flags of both paths
  logic [1:0] clip;
  logic [1:0] clipped;

  assign clipped[0] = ~((&path0_sum[32:25]) | ~(|path0_sum[32:25])) | (path0_sum[25] & ~(|path0_sum[24:14]));
  assign clipped[1] = ~((&path1_sum[32:25]) | ~(|path1_sum[32:25])) | (path1_sum[25] & ~(|path1_sum[24:14]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= '0;
    end else begin
      clip[0] <= (path0_valid[11] | path0_valid[12]) & clipped[0];
      clip[1] <= (path1_valid[11] | path1_valid[12]) & clipped[1];
    end
  end

  // status word 0x604
  logic       selected;
  logic [1:0] clear;
  logic [1:0] pclip;

  assign selected = cfg_req_q & (cfg_addr_q == 11'h604);
  assign clear = {2{selected & cfg_write_q}} & cfg_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclip <= '0;
    end else begin
      pclip <= (pclip & ~clear) | clip;
    end
  end

  // answer registers
  // A request to 0x604 gets no error, and a read of it ORs the bits into the
  // memory read data, which the old logic already loads there.
  assign cfg_err_new = selected ? (acc_done & acc_fail) : cfg_err_old;
  assign cfg_rdata_new = cfg_rdata_old | (pclip & {2{selected & ~cfg_write_q}});

endmodule
