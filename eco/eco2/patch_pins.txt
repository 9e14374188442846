# patch port          role    layout register          pin
clk                   clock
rst_n                 reset
cfg_req_q             q       cfg_req_q                Q
cfg_write_q           q       cfg_write_q              Q
cfg_addr_q[10:0]      q       cfg_addr_q[10:0]         Q
cfg_wdata_q[1:0]      q       cfg_wdata_q[1:0]         Q
acc_done              q       u_acc.cfg_done           Q
acc_fail              q       u_acc.cfg_fail           Q
path0_sum[32:14]      q       u_path0.gain_sum[32:14]  Q
path1_sum[32:14]      q       u_path1.gain_sum[32:14]  Q
path0_valid[12:11]    q       u_path0.valid_at[12:11]  Q
path1_valid[12:11]    q       u_path1.valid_at[12:11]  Q
cfg_err_old           d-old   u_regs.cfg_err           D
cfg_rdata_old[1:0]    d-old   u_regs.cfg_rdata[1:0]    D
cfg_err_new           d-new   u_regs.cfg_err           D
cfg_rdata_new[1:0]    d-new   u_regs.cfg_rdata[1:0]    D

# the RTL's registers that the patch's flops stand for
clip[0]               register  u_path0.clip
clip[1]               register  u_path1.clip
pclip[0]              register  u_regs.pclip[0]
pclip[1]              register  u_regs.pclip[1]
