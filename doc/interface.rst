Interface
=========

This is what is seen at the ports and registers of ``mpa_top`` and of its
partition ``mpa_part``. A cycle is one period of ``clk`` unless ``pclk`` is
named. Signed fields are two's complement. Where several requests meet on one
address or resource, the outcome is given in `Collisions`_.

Top-level ports
---------------

Every input is sampled on the rising edge of its clock. Every output leaves a
register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 137.5 MHz (7.272 ns)
   * - ``rst_n``
     - in
     - async
     - core reset, active low; see `Resets`_
   * - ``beam_valid``
     - in
     - ``clk``
     - a beam sample is on ``beam_data``
   * - ``beam_data[191:0]``
     - in
     - ``clk``
     - beam b at bits 24b+23:24b, Q in the upper 12 bits, I in the lower, signed
   * - ``drive_valid[3:0]``
     - out
     - ``clk``
     - bit Q: partition Q drives paths 2Q and 2Q+1 in this cycle
   * - ``drive_data[191:0]``
     - out
     - ``clk``
     - path p at bits 24p+23:24p, Q above I, 12 bits each, signed, from
       -2047 to +2047; holds its last value while the partition's
       ``drive_valid`` bit is low
   * - ``monitor_valid``
     - in
     - ``clk``
     - an isolation-monitor sample is on ``monitor_data``
   * - ``monitor_data[23:0]``
     - in
     - ``clk``
     - Q in bits 23:12, I in bits 11:0, signed
   * - ``dwell_strobe``
     - in
     - ``clk``
     - switch every path to the dwell on ``dwell_index``
   * - ``dwell_index[6:0]``
     - in
     - ``clk``
     - dwell number, 0 to 127
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low; see `Resets`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_paddr[15:0]``
     - in
     - ``pclk``
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - read data in the completing cycle of a read that succeeds, zero in
       every other cycle
   * - ``apb_pready``
     - out
     - ``pclk``
     - high for exactly the completing cycle of an access
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - high with ``apb_pready`` when the access failed, else low
   * - ``test_mode``
     - in
     - static
     - 1 bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - ``clk``/``pclk``
     - 1 shifts the scan chains
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in/out
     - ``clk``/``pclk``
     - chains 0 to 31 are the partitions' (bit 8Q+k is chain k of
       ``u_partQ``), 32 to 35 the top's ``clk`` chains, 36 its ``pclk`` chain

``beam_valid`` and ``monitor_valid`` may be high at most every second cycle.
A valid in the cycle right after an accepted one is dropped and sets the
matching overrun bit in ``OVERRUN``. The same holds for ``dwell_strobe``.

Partition ports
---------------

``mpa_part`` is instanced as ``u_part0`` to ``u_part3``. Every input is
captured in a register beside its pin and every output leaves a register
beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - test controls and eight scan chains
   * - ``mix_valid``
     - in
     - a mixed sample for both paths is on ``mix_data``
   * - ``mix_switch``
     - in
     - with ``mix_valid``: this sample is the first of the new dwell
   * - ``mix_data[63:0]``
     - in
     - path 2Q in bits 31:0, path 2Q+1 in bits 63:32; in each, Q in the upper
       16 bits and I in the lower, signed
   * - ``dwell_strobe``, ``dwell_index[6:0]``
     - in
     - an accepted strobe, forwarded by the top's dwell unit
   * - ``monitor_valid``, ``monitor_data[23:0]``
     - in
     - monitor samples, forwarded with equal latency to every partition
   * - ``cfg_req``
     - in
     - one-cycle request; ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are
       valid with it
   * - ``cfg_write``
     - in
     - 1 for a write
   * - ``cfg_addr[10:0]``
     - in
     - 32-bit word address within the partition (byte offset / 4)
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ack``
     - out
     - one-cycle answer to the open request
   * - ``cfg_err``
     - out
     - with ``cfg_ack``: the access failed and had no effect
   * - ``cfg_rdata[31:0]``
     - out
     - with ``cfg_ack``: read data, zero for writes and errors
   * - ``drive_valid``
     - out
     - both paths' drive samples are on ``drive_data``
   * - ``drive_data[47:0]``
     - out
     - path 2Q in bits 23:0, path 2Q+1 in bits 47:24, Q above I

At most one ``cfg_`` request is open per partition. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` are held from ``cfg_req`` until the next
request. ``cfg_ack`` comes at the earliest two cycles after ``cfg_req``, and a
new request may follow in the cycle after ``cfg_ack``.

Address map
-----------

``apb_paddr`` is a byte address. Bits 1:0 must be zero, or the access
completes with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - byte address
     - contents
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x8000 + Q x 0x2000 + 0x0000 to 0x07FF
     - partition Q, tap memory 0 (path 2Q), 256 words of 64 bits
   * - 0x8000 + Q x 0x2000 + 0x0800 to 0x0FFF
     - partition Q, tap memory 1 (path 2Q+1)
   * - 0x8000 + Q x 0x2000 + 0x1000 to 0x11FF
     - partition Q, accumulator memory, 64 words of 64 bits
   * - 0x8000 + Q x 0x2000 + 0x1800 to 0x18FF
     - partition Q registers

Every other address, and every unlisted register offset, completes with
``apb_pslverr`` and has no effect. A 64-bit word w lies at offset 8w (low
half) and 8w + 4 (high half).

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D504100 + TAPS
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 ``CORR_EN``, bit 1 ``SWAP`` (reads 0). A write is also made to
       ``PCONTROL`` of every partition in the same cycle, with the same data.
   * - 0x08
     - ``OVERRUN``
     - RW1C
     - bit 0 beam, bit 1 monitor, bit 2 dwell strobe; sticky, cleared by
       writing 1
   * - 0x0C
     - ``DWELL_STATUS``
     - RO
     - bits 6:0 index of the last accepted strobe, bit 8 a switch is waiting
       for a sample, bit 9 a marked sample is in flight: bit 8 in cycles
       s + 1 to m, bit 9 in cycles m + 1 to m + 15, for a strobe accepted at
       s and its marked sample at m (:doc:`specification`, section Dwell
       switching)
   * - 0x10
     - ``DWELL_IGNORED``
     - RW
     - bits 15:0 strobes ignored while a marked sample was in flight,
       saturating at 0xFFFF; any write clears it

A write to a read-only register completes with ``apb_pslverr`` and has no
effect.

Partition registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x1800
     - ``PCONTROL``
     - RW
     - bit 0 ``CORR_EN``; bit 1 ``SWAP``, writing 1 requests a bank swap and
       the bit reads as the pending request
   * - 0x1804
     - ``PSTATUS``
     - RO
     - bit 0 integrating bank, bit 1 swap pending, bit 2 dump in progress,
       bits 14:8 dwell index active at the gain stage of path 2Q
   * - 0x1808
     - ``WINDOWS0``
     - RO
     - windows added into bank 0 since it last became the integrating bank
   * - 0x180C
     - ``WINDOWS1``
     - RO
     - the same for bank 1
   * - 0x1810
     - ``PCLIP``
     - RW1C
     - bit 0 path 2Q, bit 1 path 2Q+1: the drive clamp acted on the I or Q
       part of a sample of that path; sticky, cleared by writing 1

The clamp acts on a part whose rounded gain sum lies outside -2047 to +2047,
a sum of -2048 included. The other bits of ``PCLIP`` read 0, writes of 0
have no effect, and a core reset clears both bits. Seen at the partition
ports, the bit is set from the cycle in which ``drive_valid`` is high with
the clamped sample, or from one cycle earlier when the clamp acted on the I
part. A read with ``cfg_req`` in cycle t returns the bits as they are in
cycle t+1, and a write with ``cfg_req`` in cycle t clears from cycle t+2.

Tap memories
------------

Dwell d occupies words 2d and 2d+1 of each tap memory. All fields are 16-bit
signed, with 16384 standing for 1.0.

.. list-table::
   :header-rows: 1

   * - word
     - bits 15:0
     - bits 31:16
     - bits 47:32
     - bits 63:48
   * - 2d
     - tap 0
     - tap 1
     - tap 2
     - tap 3
   * - 2d+1
     - gain I
     - gain Q
     - tap 4
     - tap 5

Taps at and above TAPS are stored but not used. A write of a low half is held
in the partition, one holding register per memory, and the memory word is
written whole, from the held low half and the written high half, when the high
half is written. A core reset clears the held low halves of the tap and
accumulator memories, so a high half written with no low half written to the
same memory since the reset leaves the word's low half reading zero. Reads
return the memory word's halves directly. Tap memories are not cleared by any
reset.

Accumulator memory
------------------

Word 32b + 16p + 2l + c holds bank b, local path p (0 for path 2Q), lag l and
component c (0 for I, 1 for Q), as a signed 64-bit running sum. Writes hold
the low half as for the tap memories. A read of a low half also latches the
word's high half; a read of the high half returns the latched half when the
partition's previous accumulator read was the low half of the same word, and
reads the memory otherwise.

Reads of the integrating bank return live values. A word still armed to store
its first sum, after a core reset or after its bank became integrating, reads
as zero. A write of the high half to a word of the free bank clears that arm.
Writes of either half to the integrating bank complete with ``apb_pslverr`` and
have no effect. The bank is checked when the access is made, so a write that
waited behind a dump in which the bank became integrating also fails.

Resets
------

``rst_n`` resets the core domain: the whole of ``clk`` logic at the top and in
the partitions. Its assertion and its release are both synchronized to
``clk`` through two registers at the top, and each partition passes it through
two more. Counting the first ``clk`` edge that samples ``rst_n`` low as
edge 1, the top is in reset from edge 2 and the partitions from edge 4, from
which ``drive_valid`` and ``drive_data`` are zero. Counting the first edge
that samples ``rst_n`` high as edge 1, the top captures inputs again from
edge 3, and the partitions leave reset at edge 4. It must be held low for at
least three cycles of a running ``clk``; a shorter pulse either resets the
whole core domain or none of it. While the core domain is in
reset, ``drive_valid`` and ``drive_data`` are zero, beam, monitor and dwell
inputs are ignored, and
the integrators, banks' window counts, control and status registers return to
zero. The pending and active dwell configurations of every path become zero,
so every path drives zeros until the first dwell switch after the reset. The
equalizers' delay lines are cleared. Both accumulator banks are armed to store
on their first write, so no earlier sum survives. Memory contents are kept.

``presetn`` resets the APB side of the bridge. It is asserted asynchronously
and released through two ``pclk`` registers. While it is low ``apb_pready``
is low. A transfer may start in the first ``pclk`` cycle after release, in
either its setup or its access phase.

With ``test_mode`` high, both synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - event
     - outcome
   * - ``rst_n`` alone, no access open
     - APB keeps working; an access that starts while the core domain is in
       reset completes with ``apb_pslverr`` and has no effect; an access whose
       setup phase starts five or more ``pclk`` cycles after ``rst_n`` rises
       is served normally; one whose setup phase starts sooner after the rise
       either completes with ``apb_pslverr`` and has no effect, or is served
       normally
   * - ``rst_n`` alone, access open
     - an access that the core had not answered when its reset took effect
       completes with ``apb_pslverr``, and a write so answered may or may not
       have been made; an access that completes without ``apb_pslverr`` was
       made in full and returns true read data; no later access is affected
   * - ``presetn`` alone, no access open
     - the core domain runs on; beam, drive, monitor and dwell traffic is
       unaffected
   * - ``presetn`` alone, access open
     - the core side finishes the access intact or not at all, and its answer
       is discarded; the next access starts only once the core side is idle
   * - both
     - as from power-up

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - strobe while a switch waits for a sample
     - the new strobe replaces the waiting one; the partitions reload their
       pending configuration
   * - strobe while a marked sample is in flight
     - ignored and counted in ``DWELL_IGNORED``
   * - strobe in the cycle after an accepted strobe
     - dropped; sets ``OVERRUN`` bit 2
   * - strobe and an eligible beam sample in one cycle
     - the strobe is taken and the sample is not marked
   * - APB write against a dwell read of the same tap word
     - the dwell read goes first and returns the whole old word; the write
       follows; no half word is ever read
   * - software rewrites a dwell that a strobe can select
     - forbidden; the paths use either the old or the new whole words
   * - ``cfg_`` access against a read-modify-write of the accumulator
     - the read-modify-write goes first; the access waits for a free cycle
   * - write to the integrating bank
     - ``apb_pslverr``, word unchanged
   * - read of the integrating bank
     - a live value: the sum before or after the current window's addition
   * - swap request while the correlator runs
     - the window that ends next still goes to the old bank; the window that
       starts there belongs to the new bank; ``PSTATUS`` bit 0 and the banks'
       access rules change after the last of the old window's 32 writes
   * - swap request while ``CORR_EN`` is 0
     - the swap takes place at once, after any dump in progress
   * - ``CORR_EN`` changes while a swap is pending
     - the swap is made after the last write of the first window that closes
       while it is pending, or at once in a cycle in which ``CORR_EN`` is 0
       and no dump is in progress
   * - ``CONTROL`` write and a partition's own ``PCONTROL`` write
     - the later write wins; ``CONTROL`` reads back the top's copy
   * - beam or monitor overrun
     - the extra sample is dropped, the sticky bit set
   * - ``PCLIP`` write of 1 to a bit with ``cfg_req`` in cycle t, and a
       clamp that sets the same bit in cycle t+2
     - the bit stays set, so no clamp is lost
