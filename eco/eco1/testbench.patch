--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 10,
     "plusargs": [
@@ -71,7 +71,8 @@
       "+test=corners",
       "+test=bursts",
       "+test=swap",
-      "+test=collisions"
+      "+test=collisions",
+      "+test=clamp"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/mpa_part.json
+++ b/designs/mpa_part.json
@@ -46,7 +46,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 10,
     "plusargs": [
@@ -59,7 +59,8 @@
       "+test=corners",
       "+test=bursts",
       "+test=swap",
-      "+test=collisions"
+      "+test=collisions",
+      "+test=clamp"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_part0"
--- a/model/mpa_model.py
+++ b/model/mpa_model.py
@@ -34,6 +34,9 @@
 IGNORE_SPAN = 16
 WINDOW_SAMPLES = 64
 
+# drive I and Q are symmetric about zero, so -2048 is never driven
+DRIVE_LIMIT = 2047
+
 
 def read_taps(path=None):
     path = path or os.path.join(ROOT, "rtl", "mpa_pkg.sv")
@@ -54,6 +57,10 @@
     return max(-high - 1, min(high, value))
 
 
+def clamp_drive(value):
+    return max(-DRIVE_LIMIT, min(DRIVE_LIMIT, value))
+
+
 def round_w(value):
     return (23170 * value + 16384) >> 15
 
@@ -131,7 +138,7 @@
     y_q = saturate((acc_q + 8192) >> 14, 16)
     z_i = y_i * config.gain_i - y_q * config.gain_q
     z_q = y_i * config.gain_q + y_q * config.gain_i
-    return (saturate((z_i + 8192) >> 14, 12), saturate((z_q + 8192) >> 14, 12))
+    return (clamp_drive((z_i + 8192) >> 14), clamp_drive((z_q + 8192) >> 14))
 
 
 def pack_drive(outputs):
--- a/tb/mpa_tb.sv
+++ b/tb/mpa_tb.sv
@@ -548,7 +548,7 @@
     bit done = 1'b0;
 
     void'($value$plusargs("test=%s", test));
-    folder = {"tests/cases/", test, "/"};
+    folder = {"build/eco1/src/tests/cases/", test, "/"};
     $readmemh({folder, "commands.hex"}, commands);
     $readmemh({folder, "core.hex"}, core);
     $readmemh({folder, "drive.hex"}, drives);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1013,6 +1013,11 @@
     case.finish()
 
 
+def run_clamp(name):
+    import gen_clamp
+    gen_clamp.run_clamp(name)
+
+
 RUNS = {
     "workload": run_workload,
     "idle": run_idle,
@@ -1024,6 +1029,7 @@
     "bursts": run_bursts,
     "swap": run_swap,
     "collisions": run_collisions,
+    "clamp": run_clamp,
 }
 
 
