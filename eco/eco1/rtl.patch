--- a/rtl/path_eq.sv
+++ b/rtl/path_eq.sv
@@ -36,10 +36,13 @@
   endfunction
 
   function automatic logic signed [11:0] saturate12(input logic signed [18:0] value);
-    if (&value[18:11] || !(|value[18:11])) begin
-      return value[11:0];
+    if (value < -19'sd2047) begin
+      return -12'sd2047;
     end
-    return value[18] ? 12'sh800 : 12'sh7ff;
+    if (value > 19'sd2047) begin
+      return 12'sd2047;
+    end
+    return value[11:0];
   endfunction
 
   // valid and mark pipeline
