--- a/rtl/path_eq.sv
+++ b/rtl/path_eq.sv
@@ -13,7 +13,8 @@
   output logic                          out_valid,
   output logic signed [11:0]            out_i,
   output logic signed [11:0]            out_q,
-  output logic [6:0]                    active_index
+  output logic [6:0]                    active_index,
+  output logic                          clip
 );
 
   localparam int TAPS = mpa_pkg::TAPS;
@@ -269,6 +270,22 @@
     end
   end
 
+  // clip flag, cycle 12 for I and 13 for Q
+  // The flag is on the free clock and tests the gain sum bits that
+  // saturate12 reads, so a metal-only change adds it with spare flops and a
+  // few spare gates. A rounded sum of -2048 is clamped too.
+  logic gain_clipped;
+
+  assign gain_clipped = ~((&gain_sum[32:25]) | ~(|gain_sum[32:25])) | (gain_sum[25] & ~(|gain_sum[24:14]));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= (valid_at[11] | valid_at[12]) & gain_clipped;
+    end
+  end
+
   // assertions start once this unit has been through its reset
   logic checks_armed;
 
--- a/rtl/part_regs.sv
+++ b/rtl/part_regs.sv
@@ -18,6 +18,7 @@
   input  logic [6:0]  active_index,
   input  logic [31:0] windows0,
   input  logic [31:0] windows1,
+  input  logic [1:0]  clip,
   output logic        corr_en,
   output logic        swap_request,
   output logic        cfg_ack,
@@ -70,6 +71,28 @@
     end
   end
 
+  // clip status, word 0x604
+  // The word is kept out of reg_select, so reg_fail stays 1 there and the
+  // answer comes from the terms below. Only cfg_err and cfg_rdata[1:0] then
+  // change, which keeps the metal-only change small.
+  logic        pclip_select;
+  logic [1:0]  pclip_clear;
+  logic [1:0]  pclip;
+  logic [31:0] pclip_rdata;
+
+  assign pclip_select = (addr == 11'h604);
+  assign pclip_clear = {2{reg_access & pclip_select & write}} & wdata;
+  assign pclip_rdata = {30'd0, pclip & {2{reg_access & pclip_select & ~write}}};
+
+  // a clip in the cycle of a clearing write sets the bit
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pclip <= '0;
+    end else begin
+      pclip <= (pclip & ~pclip_clear) | clip;
+    end
+  end
+
   // answer registers beside the pins
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -78,13 +101,13 @@
       cfg_rdata <= '0;
     end else begin
       cfg_ack <= reg_access | tap_done | acc_done;
-      cfg_err <= (reg_access & reg_fail) | (acc_done & acc_fail);
+      cfg_err <= (reg_access & reg_fail & ~pclip_select) | (acc_done & acc_fail);
       // read data stands only beside cfg_ack, so it is cleared after that
       // cycle and held otherwise
       if (reg_access && !reg_fail && !write) begin
         cfg_rdata <= reg_rdata;
       end else if (reg_access | tap_done | acc_done | cfg_ack) begin
-        cfg_rdata <= tap_rdata | acc_rdata;
+        cfg_rdata <= tap_rdata | acc_rdata | pclip_rdata;
       end
     end
   end
--- a/rtl/mpa_part.sv
+++ b/rtl/mpa_part.sv
@@ -114,6 +114,8 @@
   logic        swap_request;
   logic [6:0]  active_index0;
   logic [6:0]  active_index1;
+  logic        clip0;
+  logic        clip1;
 
   part_regs u_regs (
     .clk              (clk),
@@ -135,6 +137,7 @@
     .active_index     (active_index0),
     .windows0         (windows0),
     .windows1         (windows1),
+    .clip             ({clip1, clip0}),
     .corr_en          (corr_en),
     .swap_request     (swap_request),
     .cfg_ack          (cfg_ack),
@@ -197,7 +200,8 @@
     .out_valid    (out_valid0),
     .out_i        (out_i0),
     .out_q        (out_q0),
-    .active_index (active_index0)
+    .active_index (active_index0),
+    .clip         (clip0)
   );
 
   path_eq u_path1 (
@@ -215,7 +219,8 @@
     .out_valid    (out_valid1),
     .out_i        (out_i1),
     .out_q        (out_q1),
-    .active_index (active_index1)
+    .active_index (active_index1),
+    .clip         (clip1)
   );
 
   // drive output register, cycle 14
