--- a/design.json
+++ b/design.json
@@ -58,21 +58,22 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco2/src/tests/cases"
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload",
-      "+test=idle",
-      "+test=dwell",
-      "+test=reset_core",
-      "+test=reset_apb",
-      "+test=apb_map +pclk_ns=19.1",
-      "+test=corners",
-      "+test=bursts",
-      "+test=swap",
-      "+test=collisions",
-      "+test=clamp"
+      "+test=../../build/eco2/src/tests/cases/workload",
+      "+test=../../build/eco2/src/tests/cases/idle",
+      "+test=../../build/eco2/src/tests/cases/dwell",
+      "+test=../../build/eco2/src/tests/cases/reset_core",
+      "+test=../../build/eco2/src/tests/cases/reset_apb",
+      "+test=../../build/eco2/src/tests/cases/apb_map +pclk_ns=19.1",
+      "+test=../../build/eco2/src/tests/cases/corners",
+      "+test=../../build/eco2/src/tests/cases/bursts",
+      "+test=../../build/eco2/src/tests/cases/swap",
+      "+test=../../build/eco2/src/tests/cases/collisions",
+      "+test=../../build/eco2/src/tests/cases/clamp",
+      "+test=../../build/eco2/src/tests/cases/clip_status"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/mpa_part.json
+++ b/designs/mpa_part.json
@@ -46,21 +46,22 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco2/src/tests/cases"
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload",
-      "+test=idle",
-      "+test=dwell",
-      "+test=reset_core",
-      "+test=reset_apb",
-      "+test=apb_map +pclk_ns=19.1",
-      "+test=corners",
-      "+test=bursts",
-      "+test=swap",
-      "+test=collisions",
-      "+test=clamp"
+      "+test=../../build/eco2/src/tests/cases/workload",
+      "+test=../../build/eco2/src/tests/cases/idle",
+      "+test=../../build/eco2/src/tests/cases/dwell",
+      "+test=../../build/eco2/src/tests/cases/reset_core",
+      "+test=../../build/eco2/src/tests/cases/reset_apb",
+      "+test=../../build/eco2/src/tests/cases/apb_map +pclk_ns=19.1",
+      "+test=../../build/eco2/src/tests/cases/corners",
+      "+test=../../build/eco2/src/tests/cases/bursts",
+      "+test=../../build/eco2/src/tests/cases/swap",
+      "+test=../../build/eco2/src/tests/cases/collisions",
+      "+test=../../build/eco2/src/tests/cases/clamp",
+      "+test=../../build/eco2/src/tests/cases/clip_status"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_part0"
--- a/model/mpa_model.py
+++ b/model/mpa_model.py
@@ -3,6 +3,14 @@
 A cycle number is the edge at which an input register captures its input.
 The correlator is evaluated for every latency in LATENCIES at once, because
 the testbench measures the design's latency and picks the matching sums.
+
+A sample whose rounded gain sum lies outside the drive clamp's range sets its
+partition's PCLIP bit at the sample's own cycle. The design sets the bit when
+the sample reaches the drive clamp, about fourteen cycles later, and an APB
+access meets it only after the bridge's crossing, so a read or a clearing
+write that meets a sample in flight may come before or after its clip. The generator reads
+and clears PCLIP only while no sample is in flight, or where every sample of
+the stream clips, and masks bits 1:0 of other reads during traffic.
 """
 
 import copy
@@ -29,6 +37,7 @@
 PART_PSTATUS = 0x1804
 PART_WINDOWS0 = 0x1808
 PART_WINDOWS1 = 0x180C
+PART_PCLIP = 0x1810
 
 SWITCH_DELAY = 8
 IGNORE_SPAN = 16
@@ -127,8 +136,8 @@
         return cls(fields[:taps], field16(word1, 0), field16(word1, 1), index)
 
 
-def equalize(history, config, taps):
-    """history: newest first, complex 16-bit samples of the path."""
+def gain_sums(history, config, taps):
+    """Rounded I and Q before the drive clamp; history: newest first, complex 16-bit samples of the path."""
     acc_i = acc_q = 0
     for k in range(taps):
         h = config.taps[k] if k < len(config.taps) else 0
@@ -138,7 +147,11 @@
     y_q = saturate((acc_q + 8192) >> 14, 16)
     z_i = y_i * config.gain_i - y_q * config.gain_q
     z_q = y_i * config.gain_q + y_q * config.gain_i
-    return (clamp_drive((z_i + 8192) >> 14), clamp_drive((z_q + 8192) >> 14))
+    return (z_i + 8192) >> 14, (z_q + 8192) >> 14
+
+
+def clipped(sums):
+    return any(abs(value) > DRIVE_LIMIT for value in sums)
 
 
 def pack_drive(outputs):
@@ -237,6 +250,7 @@
         self.active = [zero] * 8
         self.integ = np.zeros((self.nlat, 4, 32), dtype=np.int64)
         self.count = [0] * 4
+        self.clips = [0] * 4
         self.tap_hold = [[None, None] for _ in range(4)]
         self.acc_hold = [None] * 4
         self.acc_latch = [None] * 4
@@ -300,7 +314,10 @@
                 outputs = []
                 for path in range(8):
                     self.history[path] = [paths[path]] + self.history[path][:5]
-                    outputs.append(equalize(self.history[path], self.active[path], self.taps))
+                    sums = gain_sums(self.history[path], self.active[path], self.taps)
+                    if clipped(sums):
+                        self.clips[path // 2] |= 1 << (path % 2)
+                    outputs.append(tuple(clamp_drive(value) for value in sums))
                 self.drives.append((t, pack_drive(outputs), self.active[0].index))
                 self.sign_i[t] = [sign(v[0]) for v in outputs]
                 self.sign_q[t] = [sign(v[1]) for v in outputs]
@@ -436,6 +453,11 @@
                 index = self.active[2 * q].index
                 return banks.integrating[q] | (banks.swap_pending[q] << 1) | (index << 8), False
             return banks.windows[q][(offset - PART_WINDOWS0) // 4], False
+        if offset == PART_PCLIP:
+            if write:
+                self.clips[q] &= ~data
+                return 0, False
+            return self.clips[q], False
         return 0, True
 
     def _top(self, write, addr, data):
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -694,6 +694,9 @@
             case.read(part(q, offset))
             case.write(part(q, offset), 0xFFFFFFFF, expect=True)
             case.read(part(q, offset))
+        case.read(part(q, mm.PART_PCLIP))
+        case.write(part(q, mm.PART_PCLIP), 0xFFFFFFFF, expect=False)
+        case.read(part(q, mm.PART_PCLIP))
 
     # tap memories: both halves, the held low half, the first and last words
     for q in range(4):
@@ -770,7 +773,7 @@
     errors = [0x0014, 0x0018, 0x0020, 0x00FC, 0x0100, 0x4000, 0x7FFC, 0xFFFC,
               0x0001, 0x0002, 0x0007, 0x8001, 0x8802, 0x9003, 0x9806]
     for q in range(4):
-        errors += [part(q, 0x1200), part(q, 0x17FC), part(q, 0x1810), part(q, 0x18FC),
+        errors += [part(q, 0x1200), part(q, 0x17FC), part(q, 0x1814), part(q, 0x18FC),
                    part(q, 0x1900), part(q, 0x1FFC)]
     for addr in errors:
         case.read(addr)
@@ -1018,6 +1021,11 @@
     gen_clamp.run_clamp(name)
 
 
+def run_clip_status(name):
+    import gen_clip
+    gen_clip.run_clip_status(name)
+
+
 RUNS = {
     "workload": run_workload,
     "idle": run_idle,
@@ -1030,6 +1038,7 @@
     "swap": run_swap,
     "collisions": run_collisions,
     "clamp": run_clamp,
+    "clip_status": run_clip_status,
 }
 
 
--- /dev/null
+++ b/tests/gen_clip.py
@@ -0,0 +1,215 @@
+#!/usr/bin/env python3
+"""Writes the clip status run under tests/cases/clip_status."""
+
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import gen_cases  # noqa: E402
+from gen_cases import Case, Sample, acc_addr, part, tap_addr  # noqa: E402
+from gen_clamp import impulse  # noqa: E402
+
+mm = gen_cases.mm
+
+PCLIP = mm.PART_PCLIP
+
+# With unity taps and beam 0 alone, every path carries beam 0's sample. These
+# gains drive it unchanged, negated, halved, or far past both limits, so a
+# beam part of -2048 is the only one that clips under PASS and NEGATE.
+PASS = (16384, 0)
+NEGATE = (-16384, 0)
+HALF = (8192, 0)
+LOUD = (32767, 32767)
+
+# beam 0 samples that put both drive parts exactly on a limit
+EDGES = [(2047, 2047), (-2047, -2047), (2047, -2047), (-2047, 2047)]
+
+# dwells, with one for each path and one for each partition above the bases
+ALL_PASS = 1
+ALL_NEGATE = 2
+ALL_LOUD = 3
+PATH_ALONE = 10
+PARTITION_ALONE = 20
+
+# a sample every second cycle, long enough to outlast the accesses made
+# while it plays
+BACKGROUND_SAMPLES = 1500
+
+
+def samples_of(case, index, values, monitor_cycles=0):
+    samples = [Sample(strobe=index)] + [Sample() for _ in range(9)]
+    for a, b in values:
+        samples += [Sample(beams=impulse(a, b)), Sample()]
+    for t in range(monitor_cycles):
+        samples.append(Sample(monitor=case.random_monitor()) if t % 2 == 0 else Sample())
+    return samples
+
+
+def play(case, index, values):
+    case.stream(samples_of(case, index, values))
+
+
+def expect(case, clips):
+    assert case.model.clips == list(clips), "clips %s, expected %s" % (case.model.clips, list(clips))
+
+
+def one_partition(q, bits):
+    clips = [0] * 4
+    clips[q] = bits
+    return clips
+
+
+def read_all(case):
+    for q in range(4):
+        case.read(part(q, PCLIP))
+
+
+def clear_all(case):
+    for q in range(4):
+        case.write(part(q, PCLIP), 3)
+
+
+def run_clip_status(name):
+    case = Case(name, 1212)
+    unity = [16384] + [0] * (case.taps - 1)
+    case.load_dwell(ALL_PASS, [(unity,) + PASS] * 8)
+    case.load_dwell(ALL_NEGATE, [(unity,) + NEGATE] * 8)
+    case.load_dwell(ALL_LOUD, [(unity,) + LOUD] * 8)
+    for path in range(8):
+        case.load_dwell(PATH_ALONE + path, [(unity,) + (PASS if other == path else HALF) for other in range(8)])
+    for q in range(4):
+        case.load_dwell(PARTITION_ALONE + q, [(unity,) + (NEGATE if other // 2 == q else HALF) for other in range(8)])
+
+    # zero from reset, and no error at the address
+    read_all(case)
+    case.write(part(0, PCLIP), 0xFFFFFFFF, expect=False)
+    read_all(case)
+
+    # drives on the limits set nothing
+    for index in (ALL_PASS, ALL_NEGATE):
+        play(case, index, EDGES)
+    expect(case, [0] * 4)
+    read_all(case)
+
+    # each path alone, in I and then in Q; writes of 0 and of the other bit
+    # leave the bit, and a write of 1 clears it
+    for path in range(8):
+        q, bit = divmod(path, 2)
+        for value in ((-2048, 1), (-1, -2048)):
+            play(case, PATH_ALONE + path, [value])
+            expect(case, one_partition(q, 1 << bit))
+            read_all(case)
+            for data in (0, 1 << (1 - bit), 1 << bit):
+                case.write(part(q, PCLIP), data)
+                case.read(part(q, PCLIP))
+
+    # both paths of one partition at a time, negated to +2048
+    for q in range(4):
+        play(case, PARTITION_ALONE + q, [(-2048, 0)])
+        read_all(case)
+    expect(case, [3] * 4)
+
+    # sticky through samples within the limits and through CONTROL writes,
+    # and the partition's other answers unchanged while the bits are set
+    play(case, ALL_PASS, [(100, -100)] + EDGES)
+    case.write(gen_cases.TOP_CONTROL, 1)
+    case.write(gen_cases.TOP_CONTROL, 0)
+    read_all(case)
+    for q in range(4):
+        for offset in (mm.PART_PCONTROL, mm.PART_PSTATUS, mm.PART_WINDOWS0):
+            case.read(part(q, offset))
+        case.read_word(tap_addr(q, q % 2, 2 * ALL_LOUD + 1))
+        case.read_word(acc_addr(q, 40))
+
+    # each bit cleared alone, in both orders; PCONTROL and PSTATUS unchanged
+    writes = {0: (0, 0xFFFFFFFC, 1, 1, 2), 1: (2, 1), 2: (3,), 3: (0xFFFFFFFF,)}
+    for q, sequence in writes.items():
+        for data in sequence:
+            case.write(part(q, PCLIP), data)
+            case.read(part(q, PCLIP))
+        case.read(part(q, mm.PART_PCONTROL))
+        case.read(part(q, mm.PART_PSTATUS))
+    expect(case, [0] * 4)
+
+    # far past the limits, in I alone and then in Q alone
+    for value in ((2047, -2048), (2047, 2047)):
+        play(case, ALL_LOUD, [value])
+        expect(case, [3] * 4)
+        read_all(case)
+        clear_all(case)
+        read_all(case)
+
+    # a clipping sample right after an accepted one is dropped and sets nothing
+    samples = samples_of(case, ALL_PASS, []) + [Sample(beams=impulse(5, 5)), Sample(beams=impulse(-2048, -2048))]
+    case.stream(samples)
+    expect(case, [0] * 4)
+    read_all(case)
+    case.read(gen_cases.TOP_OVERRUN)
+    case.write(gen_cases.TOP_OVERRUN, 1)
+
+    # a core reset clears every bit; the first access after it reads zero
+    play(case, ALL_LOUD, [(2047, -2048)])
+    case.read(part(3, PCLIP))
+    case.command(gen_cases.OP_CORE_RESET, b=5, c=10)
+    case.model.core_reset()
+    read_all(case)
+
+    # accesses while the core is held in reset fail
+    play(case, PARTITION_ALONE + 2, [(-2048, 0)])
+    case.command(gen_cases.OP_ACCESS_IN_CORE_RESET, part(2, PCLIP), 3, 10)
+    case.model.core_reset()
+    read_all(case)
+
+    # presetn alone keeps the bits; the first access after it reads them
+    play(case, PARTITION_ALONE + 1, [(-2048, 0)])
+    case.command(gen_cases.OP_APB_RESET, b=3, flags=gen_cases.TIME_LINK)
+    read_all(case)
+    clear_all(case)
+
+    # presetn and clearing writes while every sample of a stream clips
+    case.stream(samples_of(case, PARTITION_ALONE + 0, [(-2048, -2048)] * BACKGROUND_SAMPLES), background=True)
+    stream_clips = list(case.model.clips)
+    assert stream_clips == one_partition(0, 3)
+    case.idle(500)
+    case.command(gen_cases.OP_APB_RESET, b=3, flags=gen_cases.TIME_LINK)
+    read_all(case)
+    for _ in range(4):
+        case.write(part(0, PCLIP), 3)
+        case.read(part(0, PCLIP), mask=0xFFFFFFFC)
+    # The stream clips for about 2,000 cycles after the last of these
+    # writes, and the model has already played all of it, so the bits it
+    # cleared are set again by the samples that follow.
+    case.model.clips = list(stream_clips)
+    case.wait_stream()
+    read_all(case)
+    clear_all(case)
+
+    # a core reset while the monitor streams, after clipping beams
+    case.write(gen_cases.TOP_CONTROL, 1)
+    samples = samples_of(case, PARTITION_ALONE + 3, [(-2048, 0)] * 200, monitor_cycles=900)
+    case.stream(samples, background=True)
+    case.idle(700)
+    case.command(gen_cases.OP_CORE_RESET, b=5, c=10)
+    case.model.core_reset(forget_acc=True)
+    case.wait_stream()
+    read_all(case)
+
+    # the bits set again after the reset
+    play(case, ALL_LOUD, [(-2048, 2047)])
+    expect(case, [3] * 4)
+    read_all(case)
+    clear_all(case)
+    read_all(case)
+    case.read(gen_cases.TOP_OVERRUN)
+    case.finish()
+
+
+def main():
+    gen_cases.HEADER = "// generated by tests/gen_clip.py\n"
+    run_clip_status("clip_status")
+    print("wrote", os.path.join("tests", "cases", "clip_status"))
+
+
+if __name__ == "__main__":
+    main()
--- /dev/null
+++ b/tests/units/clip_clear_tb.sv
@@ -0,0 +1,297 @@
+`timescale 1ns/1ps
+
+module clip_clear_tb;
+
+  localparam logic [10:0] PCLIP = 11'h604;
+  localparam int EARLIEST = -24;
+  localparam int LATEST = 6;
+  localparam int OFFSETS = LATEST - EARLIEST + 1;
+  localparam int ANSWER_TIMEOUT = 100;
+  localparam int DRAIN = 40;
+
+  logic clk = 1'b0;
+
+  always #5 clk = ~clk;
+
+  logic        rst_n = 1'b0;
+  logic        mix_valid = 1'b0;
+  logic        mix_switch = 1'b0;
+  logic [63:0] mix_data = '0;
+  logic        dwell_strobe = 1'b0;
+  logic [6:0]  dwell_index = '0;
+  logic        cfg_req = 1'b0;
+  logic        cfg_write = 1'b0;
+  logic [10:0] cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic        cfg_ack;
+  logic        cfg_err;
+  logic [31:0] cfg_rdata;
+  logic        drive_valid;
+  logic [47:0] drive_data;
+  logic [7:0]  scan_out;
+
+  mpa_part dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .test_mode     (1'b0),
+    .scan_en       (1'b0),
+    .scan_in       (8'd0),
+    .scan_out      (scan_out),
+    .mix_valid     (mix_valid),
+    .mix_switch    (mix_switch),
+    .mix_data      (mix_data),
+    .dwell_strobe  (dwell_strobe),
+    .dwell_index   (dwell_index),
+    .monitor_valid (1'b0),
+    .monitor_data  (24'd0),
+    .cfg_req       (cfg_req),
+    .cfg_write     (cfg_write),
+    .cfg_addr      (cfg_addr),
+    .cfg_wdata     (cfg_wdata),
+    .cfg_ack       (cfg_ack),
+    .cfg_err       (cfg_err),
+    .cfg_rdata     (cfg_rdata),
+    .drive_valid   (drive_valid),
+    .drive_data    (drive_data)
+  );
+
+  int unsigned seed = 1;
+  int cycle = 0;
+  int errors = 0;
+
+  // answers, taken at the falling edge
+  int          answers = 0;
+  logic        answer_err;
+  logic [31:0] answer_rdata;
+
+  always @(negedge clk) begin
+    if (cfg_ack === 1'b1) begin
+      answers++;
+      answer_err = cfg_err;
+      answer_rdata = cfg_rdata;
+    end
+  end
+
+  // inputs change at the falling edge
+  task automatic step();
+    @(negedge clk);
+    cycle++;
+  endtask
+
+  task automatic fail(string message);
+    errors++;
+    $display("CLIP CLEAR FAIL cycle %0d: %s", cycle, message);
+  endtask
+
+  task automatic request(bit write, logic [10:0] addr, logic [31:0] data);
+    cfg_req = 1'b1;
+    cfg_write = write;
+    cfg_addr = addr;
+    cfg_wdata = data;
+  endtask
+
+  task automatic wait_answer(int answered, output logic [31:0] rdata, output logic err);
+    int waited = 0;
+    while (answers == answered) begin
+      step();
+      waited++;
+      if (waited > ANSWER_TIMEOUT) begin
+        fail($sformatf("no cfg_ack for the access to %h", cfg_addr));
+        $fatal(1, "clip clear bench hung");
+      end
+    end
+    rdata = answer_rdata;
+    err = answer_err;
+  endtask
+
+  // one access, the next one in the cycle after its answer
+  task automatic access(bit write, logic [10:0] addr, logic [31:0] data, output logic [31:0] rdata);
+    int answered;
+    logic err;
+    answered = answers;
+    request(write, addr, data);
+    step();
+    cfg_req = 1'b0;
+    wait_answer(answered, rdata, err);
+    if (err !== 1'b0)
+      fail($sformatf("%s of %h answered with cfg_err", write ? "write" : "read", addr));
+  endtask
+
+  task automatic write_word(logic [10:0] addr, logic [63:0] value);
+    logic [31:0] unused;
+    access(1'b1, addr, value[31:0], unused);
+    access(1'b1, addr + 11'd1, value[63:32], unused);
+  endtask
+
+  function automatic logic [63:0] sample(int path, bit part, logic [15:0] value);
+    logic [63:0] word;
+    word = '0;
+    word[32 * path + 16 * part +: 16] = value;
+    return word;
+  endfunction
+
+  // dwell 0: path 0 drives its sample unchanged and path 1 negated
+  task automatic configure();
+    logic [31:0] unused;
+    write_word(11'h000, 64'h0000_0000_0000_4000);
+    write_word(11'h002, 64'h0000_0000_0000_4000);
+    write_word(11'h200, 64'h0000_0000_0000_4000);
+    write_word(11'h202, 64'h0000_0000_0000_C000);
+    dwell_strobe = 1'b1;
+    dwell_index = 7'd0;
+    step();
+    dwell_strobe = 1'b0;
+    repeat (20) step();
+    mix_valid = 1'b1;
+    mix_switch = 1'b1;
+    mix_data = '0;
+    step();
+    mix_valid = 1'b0;
+    mix_switch = 1'b0;
+    repeat (DRAIN) step();
+    access(1'b0, PCLIP, 32'd0, unused);
+  endtask
+
+  // both paths with every part on a limit, which must set nothing
+  task automatic check_drive();
+    int sent;
+    int latency = -1;
+    logic [47:0] expected;
+    logic [31:0] rdata;
+    mix_valid = 1'b1;
+    mix_data = {-16'sd400, 16'sd300, -16'sd2047, 16'sd2047};
+    expected = {12'sd400, -12'sd300, -12'sd2047, 12'sd2047};
+    sent = cycle;
+    step();
+    mix_valid = 1'b0;
+    for (int t = 0; t < DRAIN; t++) begin
+      if (drive_valid === 1'b1 && latency < 0) begin
+        latency = cycle - sent;
+        if (drive_data !== expected)
+          fail($sformatf("drive %h after configuration, expected %h", drive_data, expected));
+      end
+      step();
+    end
+    if (latency < 0)
+      fail("no drive sample");
+    access(1'b0, PCLIP, 32'd0, rdata);
+    if (rdata !== 32'd0)
+      fail($sformatf("PCLIP reads %h after drives on the limits", rdata));
+    $display("clip clear: drive_valid %0d cycles after mix_valid", latency);
+  endtask
+
+  task automatic clear_all();
+    logic [31:0] rdata;
+    access(1'b1, PCLIP, 32'd3, rdata);
+    access(1'b0, PCLIP, 32'd0, rdata);
+    if (rdata !== 32'd0)
+      fail($sformatf("PCLIP reads %h after a write of 3", rdata));
+  endtask
+
+  // One clipping sample at the given offset in cycles from the access's
+  // cfg_req; returns the access's read data and PCLIP once the sample has
+  // passed.
+  task automatic race(bit write, int offset, logic [63:0] clip, logic [31:0] wdata,
+                      output logic [31:0] rdata, output logic [31:0] after);
+    int answered;
+    logic err;
+    clear_all();
+    repeat (2) step();
+    answered = answers;
+    for (int t = (offset < 0 ? offset : 0); t <= (offset > 0 ? offset : 0); t++) begin
+      mix_valid = (t == offset);
+      mix_data = clip;
+      if (t == 0)
+        request(write, PCLIP, write ? wdata : 32'd0);
+      step();
+      mix_valid = 1'b0;
+      cfg_req = 1'b0;
+    end
+    wait_answer(answered, rdata, err);
+    if (err !== 1'b0)
+      fail($sformatf("%s of PCLIP answered with cfg_err", write ? "write" : "read"));
+    repeat (DRAIN) step();
+    access(1'b0, PCLIP, 32'd0, after);
+  endtask
+
+  // A clip that a clearing write removes must be seen by a read made in the
+  // same cycle instead, so for every offset the read sees it or the write
+  // keeps it.
+  task automatic sweep(int path, bit part, logic [15:0] value);
+    bit seen [OFFSETS];
+    bit kept [OFFSETS];
+    logic [63:0] clip;
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    logic [31:0] after;
+    logic [31:0] mask;
+    int last_seen = EARLIEST - 1;
+    int first_kept = LATEST + 1;
+    string name;
+    mask = 32'd1 << path;
+    clip = sample(path, part, value) | sample(1 - path, part, 16'($urandom_range(4094)) - 16'd2047);
+    name = $sformatf("path %0d %s %0d", path, part ? "Q" : "I", $signed(value));
+    case ($urandom_range(2))
+      0: wdata = mask;
+      1: wdata = 32'd3;
+      default: wdata = 32'hFFFF_FFFF;
+    endcase
+
+    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
+      int k;
+      k = offset - EARLIEST;
+      race(1'b0, offset, clip, 32'd0, rdata, after);
+      seen[k] = rdata[path];
+      if ((rdata & ~mask) !== 32'd0)
+        fail($sformatf("%s, offset %0d: read gave %h, other bits set", name, offset, rdata));
+      if (after !== mask)
+        fail($sformatf("%s, offset %0d: PCLIP %h after a read, expected %h", name, offset, after, mask));
+      race(1'b1, offset, clip, wdata, rdata, after);
+      kept[k] = after[path];
+      if ((after & ~mask) !== 32'd0)
+        fail($sformatf("%s, offset %0d: PCLIP %h after a clearing write of %h", name, offset, after, wdata));
+      if (!seen[k] && !kept[k])
+        fail($sformatf("%s lost: with the sample at offset %0d a read does not see it and a write of %h clears it",
+                       name, offset, wdata));
+      if (seen[k])
+        last_seen = offset;
+      if (kept[k] && first_kept > LATEST)
+        first_kept = offset;
+      if (k > 0 && (seen[k] > seen[k - 1] || kept[k] < kept[k - 1]))
+        fail($sformatf("%s, offset %0d: seen %0d kept %0d after seen %0d kept %0d", name, offset,
+                       seen[k], kept[k], seen[k - 1], kept[k - 1]));
+    end
+
+    // the sweep must reach a clip long cleared and one that comes too late
+    if (!seen[0] || kept[0])
+      fail($sformatf("%s: a clip %0d cycles answered the access is not seen and cleared", name, -EARLIEST));
+    if (seen[OFFSETS - 1] || !kept[OFFSETS - 1])
+      fail($sformatf("%s: a clip %0d cycles after the access is seen or cleared", name, LATEST));
+    $display("clip clear: %s, write %h: reads see offsets up to %0d, writes keep from %0d", name, wdata,
+             last_seen, first_kept);
+  endtask
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    process::self().srandom(seed);
+
+    repeat (5) step();
+    rst_n = 1'b1;
+    repeat (5) step();
+    configure();
+    check_drive();
+    clear_all();
+
+    // path 0 clips below -2047 and path 1, negated, above +2047
+    sweep(0, 1'b0, $urandom_range(1) ? -16'sd2048 : 16'sd2048);
+    sweep(0, 1'b1, $urandom_range(1) ? -16'sd19772 : 16'sd2049);
+    sweep(1, 1'b0, $urandom_range(1) ? -16'sd2048 : 16'sd2048);
+    sweep(1, 1'b1, $urandom_range(1) ? 16'sd19772 : -16'sd2049);
+
+    if (errors > 0)
+      $fatal(1, "clip clear bench failed with %0d errors", errors);
+    $display("CLIP CLEAR PASS seed %0d: 4 sweeps over offsets %0d to %0d", seed, EARLIEST, LATEST);
+    $finish;
+  end
+
+endmodule
