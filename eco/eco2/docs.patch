--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -244,6 +244,26 @@
 acknowledge is accepted only if that flag is still clear one ``pclk`` cycle
 later. The core side accepts no request until every partition has left reset.
 
+Clip status
+~~~~~~~~~~~
+
+Each path equalizer has a clip flag (``clip``). It is a register on the free
+clock, high for one cycle after the drive clamp has acted on the I or the Q
+part of a sample. In the cycles in which ``out_i`` and ``out_q`` load
+(``valid_at[11]`` and ``valid_at[12]``) it takes the range test of the gain
+sum register bits that the clamp reads (``gain_sum[32:14]``), and 0 in every
+other cycle. Their value lies outside -2047 to +2047 when bits 32:25 are
+not all equal, or when it is exactly -2048. The register block keeps the
+flag of ``u_path0`` (path 2Q) in bit 0 of ``PCLIP`` and that of ``u_path1``
+(path 2Q+1) in bit 1.
+
+``PCLIP`` was added as functional ECO 2, on the routed partition with its
+spare cells and metal masks alone. The RTL is written so that only the two
+clip flags, the two ``PCLIP`` bits, ``cfg_err`` and ``cfg_rdata[1:0]`` take
+new next-state logic. Word 0x604 is decoded on its own and left outside
+``reg_select``, so its error is masked from the existing error term and its
+read data enter through the branch that loads the memories' read data.
+
 Clock gating
 ------------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -277,6 +277,19 @@
      - ``WINDOWS1``
      - RO
      - the same for bank 1
+   * - 0x1810
+     - ``PCLIP``
+     - RW1C
+     - bit 0 path 2Q, bit 1 path 2Q+1: the drive clamp acted on the I or Q
+       part of a sample of that path; sticky, cleared by writing 1
+
+The clamp acts on a part whose rounded gain sum lies outside -2047 to +2047,
+a sum of -2048 included. The other bits of ``PCLIP`` read 0, writes of 0
+have no effect, and a core reset clears both bits. Seen at the partition
+ports, the bit is set from the cycle in which ``drive_valid`` is high with
+the clamped sample, or from one cycle earlier when the clamp acted on the I
+part. A read with ``cfg_req`` in cycle t returns the bits as they are in
+cycle t+1, and a write with ``cfg_req`` in cycle t clears from cycle t+2.
 
 Tap memories
 ------------
@@ -418,3 +431,6 @@
      - the later write wins; ``CONTROL`` reads back the top's copy
    * - beam or monitor overrun
      - the extra sample is dropped, the sticky bit set
+   * - ``PCLIP`` write of 1 to a bit with ``cfg_req`` in cycle t, and a
+       clamp that sets the same bit in cycle t+2
+     - the bit stays set, so no clamp is lost
