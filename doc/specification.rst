Aljezur-MPA specification
=========================

Aljezur-MPA is the digital input network of an eight-port multiport amplifier.
Eight beams enter from the beam router, a fixed 8x8 mixing matrix at the top
level turns them into eight amplifier paths, and four identical partitions
equalize two paths each and drive the DAC interface. Each partition also
correlates the isolation-monitor stream against its two drives and integrates
the result in memory, which the payload computer reads over APB. The design is
built for IHP SG13G2 at 137.5 MHz, with a synthesis-only sky130 reference at
80 MHz. Ports and registers are given in :doc:`interface`.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - contents
   * - ``mpa_top``
     - beam input register, mixer, dwell unit, monitor distribution, APB
       bridge and top registers, and four instances ``u_part0`` to
       ``u_part3`` of ``mpa_part``
   * - ``mpa_part``
     - hardened partition; ``u_partQ`` handles paths 2Q and 2Q+1
   * - ``mpa_top_sky130``
     - the same RTL, flat, synthesized for sky130 at 80 MHz with the sky130
       wrapper layer

Every memory, clock gate and synchronizer is reached through a wrapper
(``tap_ram``, ``acc_ram``, ``clock_gate``, ``sync_cell``,
``reset_sync_cell``) with one version in ``rtl/ihp`` and one in
``rtl/sky130``. All other RTL is shared. ``reset_sync_cell`` is cleared at
once and released through two registers, for the APB side's two resets.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - reaches
   * - ``clk``
     - 7.272 ns (standard grade), 6.250 ns (fast grade)
     - 40 ns
     - top core logic and every partition
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - APB side of the bridge

From release 3.0 one layout is binned in two speed grades, which differ only
in the core clock's period (`Speed grades`_).

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). The only clock-domain crossing is inside
the APB bridge.

The core reset is synchronized on both edges. Its assertion is a timed path
like its release, so every register of the core domain, and in particular the
registers that drive memory pins, enters reset on one clock edge. An
asynchronous assertion would clear address registers ahead of the enables and
could turn a write in progress into a clean write of another word. The
partitions resynchronize the reset through two registers of their own, so
recovery and removal paths stay inside one level. The APB reset is asserted
asynchronously and released through two ``pclk`` registers.

Speed grades
~~~~~~~~~~~~

Release 3.0 is one layout of both levels, on release 2.1's die and outline,
signed off in two grades. Only the core clock's period differs between them.
The fast grade serves a wider-band variant of the payload at 80 MS/s a path.
Its power limits are release 2.0's targets scaled by 160/137.5, so that a
sample costs no more energy than in the standard grade.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - standard grade, 137.5 MHz
     - fast grade, 160 MHz
   * - core clock, slow corner (1.08 V, 125 C, 5% OCV)
     - 7.272 ns, setup uncertainty 0.22 ns
     - 6.250 ns, setup uncertainty 0.22 ns
   * - hold, fast corner
     - uncertainty 50 ps
     - uncertainty 50 ps
   * - APB, scan shift
     - 50 MHz, 25 MHz
     - 50 MHz, 25 MHz
   * - top port budgets
     - beam 2.6 ns, monitor and dwell 3.3 ns, APB 8 ns in and out, drive 3.6 ns out
     - the same, in ns
   * - skew, insertion (flat)
     - 0.7 ns, 5.1 ns
     - 0.7 ns, 5.1 ns
   * - port registers from their level's mean clock, every corner
     - at most 0.28 ns
     - at most 0.28 ns
   * - latency, throughput
     - at most 20 clocks, equal on every path; two clocks a sample
     - the same
   * - idle over workload standard-cell power, slow corner
     - at most 12.5%
     - at most 12.5%
   * - idle, workload standard-cell power, slow corner
     - at most 10.9 mW, 88.6 mW
     - at most 12.68 mW, 103.1 mW
   * - sign-off ``power_mw`` (typical)
     - partition 12.83 mW (standard cells 11.93), top 58.63 mW
     - partition 14.93 mW (13.88), top 68.22 mW
   * - outline, die, utilization, channels
     - at most 1.52 mm2 and 7.8 mm2, 3:2; 52% to 53%; at most 30 um
     - the same layout
   * - IR drop, current density, DRC, LVS, antennas
     - 1.5% a level, the kit's limits, clean, no waiver
     - the same layout

The latency stays 14 cycles in both grades (`Latency`_): the fast grade's
changes retime logic between existing registers and add no stage. A part is
binned by running its test at the grade's core period; the method is in
``doc/constraints.rst``, section Speed grades, and the test clocks in
``doc/integration.rst``.

Derivative T512
~~~~~~~~~~~~~~~

T512 is a cost-down derivative of release 3.0, built from the same sources
beside it. Each partition's two 256x64 tap memories become one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` that holds both paths' 128 dwell
configurations; the 64x64 accumulator memory stays, so the chip has eight
SRAMs instead of twelve. Function, ports, register map, ``ID`` value and
timing at the ports are release 3.0's to the cycle: latency 14 equal on
every path, one sample a path every two clocks, the switch on the first
sample at s + 8 or later (`Dwell switching`_), strobe replacement and the
blackout. Software can't tell the parts apart. The base stays release 3.0.

Selection. The design files select the derivative: ``design_t512.json`` (top)
and ``designs/mpa_part_t512.json`` (partition) define ``MPA_T512``, and the
base's design files define nothing. Only ``rtl/mpa_part.sv`` reads the
define, to instantiate ``cfg_loader_t512`` in place of ``cfg_loader`` under
the same instance name ``u_loader``, so the base elaborates to release 3.0's
names and netlists. The derivative's loader uses the wrapper ``tap_ram_512``,
which each kit's wrapper folder provides. The sky130 wrapper does not build
the 512-word memory: it instantiates a module named
``t512_tap_memory_not_built_for_sky130``, so that elaborating the derivative
for sky130 stops with an error that names it. The sky130 reference stays the
base's.

Memory map. Word ``256 p + 2d + w`` of the tap memory holds word ``2d + w``
of path ``p`` in release 3.0's layout (``doc/interface.rst``, section Tap
memories), so the register map's tap-memory address (``cfg_addr[9]`` the path,
``cfg_addr[8:1]`` the word) is the memory address as it stands. One holding
register for the low half stays per path.

Memory timing. The 512x64 memory reads in 6.42 to 6.56 ns at the slow
corner by the kit's Liberty, against 5.16 to 5.30 ns for the 256x64 one, so
its read data can't be captured in the next cycle at either grade. The
derivative captures each read two cycles after the memory's read edge and
never reads the memory in the cycle between, which an assertion in the
loader checks in every simulation; the constraints give the memory's read
data two cycles (``doc/constraints.rst``, section Derivative T512). The
pending registers and the answer register take the read data straight from
the memory, without a capture row.

Loader schedule. Release 3.0's loader sees an accepted strobe in cycle t,
five cycles after the dwell input register's cycle s (t = s + 5), from the
partition input register, and reads words 2d and 2d+1 of both memories in
cycles t and t + 1. The derivative's loader takes the strobe and its index
from the partition's ports, one cycle earlier (cycle t - 1), and reads four
words, each in a cycle of its own followed by a cycle without a read, in the
order path 0 word 2d, path 1 word 2d, path 0 word 2d + 1, path 1 word 2d + 1.
A tag that travels with each read selects the pending fields that the word
loads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - release 3.0
     - T512, no access waiting
   * - memory pins set for the strobe's reads
     - t (both memories), t + 1 (both)
     - t - 1, t + 1, t + 3, t + 5
   * - pending taps, path 0 / path 1
     - from t + 4 / t + 4
     - from t + 3 / t + 5
   * - pending gain, path 0 / path 1
     - from t + 5 / t + 5
     - from t + 7 / t + 9
   * - pending index
     - from t + 4
     - from t + 4
   * - copy of the pending taps, earliest
     - s + 13 = t + 8
     - s + 13 = t + 8
   * - copy of the pending gain and index, earliest
     - s + 16 = t + 11
     - s + 16 = t + 11

The earliest tap copy is the marked sample in the partition input register:
the mark comes no sooner than beam input register cycle s + 8, and the
sample reaches the partition input register five cycles later
(`Latency`_), where the path equalizer takes the pending taps directly. It
takes the pending gain and index three cycles later. The derivative reads
the taps first, and every tap lies in word 2d while ``TAPS`` is at most 4;
the derivative is built for ``TAPS`` of 4 or fewer and does not elaborate
with more. The pending taps are complete three cycles before their earliest
copy and the gains two cycles before theirs, where release 3.0 has four and
six. The pending gains can therefore change after the tap copy, in the same
dwell, so the path equalizer's check that the pending configuration holds
from the tap copy to the gain copy covers the taps and the index alone.

Port priority. A waiting tap-memory write is served in exactly the cycle in
which release 3.0 would serve it, the first cycle that is not t or t + 1 of
a strobe, and a waiting read as soon as the cycle before it held no read.
Both go ahead of the loader's reads, which slip behind them. A read of a
load that a new strobe replaces is dropped, so the new strobe's first read
never waits. So every write lands in the same cycle as in release 3.0, and a
read is answered at most two cycles after release 3.0's answer, or earlier
where release 3.0 waits for a strobe's reads. An access takes the port for
one cycle, and a read keeps the loader's next read off it for one more, so a
load slips by at most two cycles. APB accesses that reach the core side take
at least seven APB cycles (19 core cycles), so at most one access meets any
load, and with that slip the pending gains are still complete by cycle t + 11.

Because release 3.0 reads all four words in cycles t and t + 1 and T512
reads the last two at t + 3 and t + 5, a write to word 2d + 1 of the dwell
being loaded that lands at t + 2 or t + 3 (path 0) or at t + 2 to t + 5
(path 1) is seen by T512's load and not by release 3.0's. Rewriting a dwell that a strobe can select is
forbidden (``doc/interface.rst``, section Collisions), and both parts still
take whole words. A strobe that replaces a waiting one restarts the reads at
path 0 word 2d for the new index; reads already taken stay in their fields
until the new dwell's words overwrite them.

Pending registers at every edge. The pending configuration can't equal
release 3.0's at every edge: strobes may be accepted two cycles apart, each
replacing the last, and release 3.0 then loads four words every two cycles
from two ports, where one port read every other cycle gives one. T512 equals
release 3.0's pending configuration at every edge outside a load, that is
from cycle t + 11 of the last strobe until the next strobe, and at every
copy, and its active configuration at every edge.

APB. A write is answered in the cycle of release 3.0's answer, and a read
at most two cycles after it or earlier. The APB clock is asynchronous to the
core, so software sees no difference. A tap-memory
read is answered in the cycle after the read data is taken, two cycles
after the memory's read edge, which is the cycle of release 3.0's answer.

Reset. A core reset clears the pending registers, the tags and the answer,
and stops a load in flight, as in release 3.0. A read that waits behind another read and meets a core reset in
that wait is lost where release 3.0 may already have answered it; a core
reset during a transfer is answered by the top in either part (section
Resets of ``doc/interface.rst``).

Levels and targets. ``mpa_part_t512`` and ``mpa_top_t512`` at 137.5 MHz, and
``mpa_part_t512_f160`` and ``mpa_top_t512_f160`` at 160 MHz, include the
locked limits of ``mpa_part`` or ``mpa_top`` and use the same SDC files. Every
target of `Speed grades`_ stands at each grade; the die goal is the
derivative's own (``doc/floorplan.rst``, section Derivative T512), below the
base's bound. The fast levels have the goal ``period_ns`` at most 6.25. The
derivative's top reads the derivative's partition run and views of the same
grade. Placed timing at 6.250 ns, slow corner, with scan flops, clock gates,
OCV and uncertainty, comes within 5% of the period (0.313 ns) before any
route.

Checks. The locked testbench and its cases run unchanged on the
derivative's RTL and on its synthesized and final netlists at both levels,
with the base's coverage and mutant bars. A unit bench, ``t512_lockstep``,
runs the derivative's loader beside release 3.0's on one random stimulus,
with replacing strobes, strobes spaced two to four cycles apart, trains of
strobes, tap-memory reads and writes of either path during a load, and resets
forced often. It compares the active configurations of both paths at every
edge (through a model of the copy that the path equalizers make on each
marked sample), the pending configuration at every edge outside a load and
at every copy, the cycle of every write, and the data of every answer in
order, with each read answer at most two cycles after release 3.0's. It is seen to
fail on a wrong word order and on a lost APB write.

Datapath
--------

Mixer
~~~~~

Path p carries DFT bin r(p) of the eight beams, where r is the 3-bit reversal
of p, so paths 0 to 7 carry bins 0, 4, 2, 6, 1, 5, 3, 7. The DFT uses
W = exp(-j 2 pi / 8) with no scaling. The mixer is a radix-2 decimation in
frequency over three stages:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - stage
     - operation
     - word
     - cycle
   * - 1
     - a(n) = x(n) + x(n+4), b(n) = (x(n) - x(n+4)) W^n, n = 0 to 3
     - 14 bits
     - 1, 2
   * - 2
     - in each half (g0 to g3): g0 + g2, g1 + g3, g0 - g2, (g1 - g3)(-j)
     - 15 bits
     - 3
   * - 3
     - in each pair: sum, difference; stage-3 butterfly Q feeds partition Q
     - 16 bits
     - 4

W^2 = -j is exact. For W^1 and W^3 the product with a difference d is formed as
R(dI + dQ), R(dQ - dI) for W^1 and R(dQ - dI), R(-dI - dQ) for W^3, where
R(v) = floor((23170 v + 16384) / 32768). A bin's components are bounded by
2048 (4 + 4 sqrt 2) = 19,777 for bins 1, 3, 5 and 7, and the largest value
that the rounded stages reach over every full-scale corner pattern is 19,772,
so 16 bits hold every input without saturation.

Path equalizer
~~~~~~~~~~~~~~

Each path applies a real FIR of TAPS taps h(k) to I and Q separately, over
the path's own samples (the delay line advances on each valid sample and is
zero after reset), then a complex gain g = gI + j gQ:

.. code-block:: text

   y(n) = sat16(floor((sum h(k) x(n-k) + 8192) / 16384))
   z    = y g                        (complex)
   out  = clamp(floor((z + 8192) / 16384))   for I and Q

sat16 clamps to the signed 16-bit range, -32768 to +32767. clamp limits each
drive part to -2047 to +2047, so the drive is symmetric about zero and a
rounded sum of -2048 or below is driven as -2047. This is the rule since release
1.1 (functional ECO 1). Release 1.0 saturated the drive to the full signed
12-bit range, -2048 to +2047.

Taps and gains are signed 16-bit with 16384 for 1.0. I and Q share one set of
TAPS multipliers over the two cycles of a sample, and the gain uses two
multipliers: I in the first cycle, Q in the second.

TAPS is the sizing parameter, 3 to 6. The fractional-delay error at the
chosen value is given in `Sizes and margins`_.

Latency
~~~~~~~

From the beam input register to the drive output register is a fixed number
of cycles, equal on every path and at most 20.

.. list-table::
   :header-rows: 1

   * - register
     - cycle
   * - beam input register
     - 0
   * - stage 1 sums, then W products
     - 1, 2
   * - stage 2, stage 3 beside its partition
     - 3, 4
   * - partition input register
     - 5
   * - FIR products (two stages), sum (two partial sums, then their sum
       with rounding)
     - 6 to 9
   * - I and Q alignment, gain products (two stages)
     - 10 to 12
   * - gain sums, rounding and saturation
     - 13
   * - drive output register
     - 14

Dwell switching
~~~~~~~~~~~~~~~

A strobe is accepted unless a marked sample is in flight or it follows an
accepted strobe in the next cycle. An accepted strobe at dwell input register
cycle s sends its index to every partition with equal latency, and each
partition's configuration loader reads words 2d and 2d+1 of both tap memories
into pending registers. The switch takes effect on the first beam sample
accepted at a beam input register cycle of s + 8 or later, which the top marks
on ``mix_switch``. The mark travels with the sample, and each stage copies its
pending configuration to its active registers when the marked sample passes
it, so every output sample takes its taps and its gain from one dwell.

While the switch waits, a new strobe replaces it and restarts the count of 8.
A strobe and an eligible sample in the same cycle leave the sample unmarked.
When the marked sample is in the beam input register at cycle m, strobes at
dwell input register cycles m + 1 to m + 15 are ignored and counted. After that
the unit is idle again.

Correlator
~~~~~~~~~~

Each partition keeps, for each path, a history of the sign of its drive
samples that advances every cycle, with an entry of zero in cycles with no
drive sample. A drive sample leaving the drive output register at cycle t_d is
at lag l of a monitor sample captured by the top's monitor input register at
cycle t_m when t_m - t_d is 2l or 2l + 1. Since drive samples are at least two
cycles apart, each lag holds at most one sample. Lags are in time, so after
the beams stop the last samples stay at their true lags and empty lags
contribute zero.

With r = sgn(drive I) + j sgn(drive Q), sgn(v) = +1 for v >= 0 and -1
otherwise, or r = 0 for an empty lag, each monitor sample m adds m conj(r) to
the lag's integrator: I += mI rI + mQ rQ, Q += mQ rI - mI rQ. A partition has
32 integrators of 20 bits in registers.

While ``CORR_EN`` is 1, every accepted monitor sample is integrated. The
64th sample of a window closes it: the 32 partial sums are copied to a
snapshot and the integrators start the next window from zero. Clearing
``CORR_EN`` clears the integrators and the window count and drops the partial
window. Monitor samples are not time-aligned to ``CONTROL`` writes, so
software sets ``CORR_EN`` while the monitor stream is idle when it needs a
window to start on a known sample.

Accumulator
~~~~~~~~~~~

The accumulator controller adds each snapshot into the integrating bank by
read-modify-write, word 0 to 31 in order. A read goes out in one cycle, the
data is captured in the next, and the sum is written in the cycle after; reads
and writes interleave, so a dump takes about 66 cycles of the 128 that a
window lasts at full rate, and ``cfg_`` accesses use the cycles left. The first
write into each word of a bank after it becomes integrating, and into both
banks after a core reset, stores the partial sum instead of adding it. The
accumulator memory is enabled only in cycles in which the controller reads or
writes it.

A window belongs to the bank that is integrating when it starts. A swap
request is taken at the next window end: the window that ends still goes to
the old bank, and the new window belongs to the new bank. After the last of
the old window's 32 writes, the integrating bank changes, the new bank's
window count is cleared and its words are armed to store. Each bank's window
count rises after the last write of each of its windows. Software reads the
free bank, whose contents then match its window count.

Register access
~~~~~~~~~~~~~~~

The APB bridge carries one access at a time from ``pclk`` into ``clk`` by a
request and acknowledge handshake with a one-bit sequence tag, then decodes it
and drives a registered ``cfg_`` bus to one partition, or to all four for a
``CONTROL`` write. The request's address, data and direction are held in
registers that ``presetn`` does not clear, so a core side that is capturing
them never sees a partly cleared request. The core side starts a request only
if the synchronized APB reset was high one cycle earlier as well.

When either side leaves reset, it loads its tag from the other side's
synchronized tag, and the APB side starts nothing until the core side reports
idle, so a stale acknowledge is never taken for a new access and no access is
replayed. A core reset sets a flag on the ``pclk`` side asynchronously, and
the flag is held until the open access has ended with ``apb_pslverr``. An
acknowledge is accepted only if that flag is still clear one ``pclk`` cycle
later. The core side accepts no request until every partition has left reset.

Clip status
~~~~~~~~~~~

Each path equalizer has a clip flag (``clip``). It is a register on the free
clock, high for one cycle after the drive clamp has acted on the I or the Q
part of a sample. In the cycles in which ``out_i`` and ``out_q`` load
(``valid_at[11]`` and ``valid_at[12]``) it takes the range test of the gain
sum register bits that the clamp reads (``gain_sum[32:14]``), and 0 in every
other cycle. Their value lies outside -2047 to +2047 when bits 32:25 are
not all equal, or when it is exactly -2048. The register block keeps the
flag of ``u_path0`` (path 2Q) in bit 0 of ``PCLIP`` and that of ``u_path1``
(path 2Q+1) in bit 1.

``PCLIP`` came as functional ECO 2 on release 2.2's metal masks and is part
of the RTL from release 3.0, where the clip flags and the ``PCLIP`` bits are
ordinary registers on the scan chains. Word 0x604 is decoded on its own beside
``reg_select``, so its error is masked from the existing error term and its
read data enter through the branch that loads the memories' read data, as in
release 2.2. The merged RTL was proven equal to release 2.2's ECO RTL, both
synthesized, in both directions (run merge-equiv-1), and the units that
release 3.0 retimes run in lockstep with the merged ones in
``tests/units/retime_lockstep_tb.sv`` (``runs/release-3.0.rst``).

Clock gating
------------

Each path's datapath, the correlator and the mixer sit behind one coarse
clock gate near their clock roots, enabled from the registered valid while
samples are in flight and for the pipeline depth after. The configuration
loader, the accumulator controller and the core side of the APB bridge have a
coarse gate of their own, open only while they have work, as the table shows.
The tap and accumulator memories stay on the free clock. Every coarse gate is
also open while its unit's reset is asserted, so the registers behind it
reset whether or not the simulator sees an edge of the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - gate open while
   * - ``u_loader`` (``cfg_loader``)
     - ``dwell_strobe`` or a strobe read in its four following cycles, a
       ``cfg_`` request pending, its read pipeline or ``cfg_done``
   * - ``u_acc`` (``acc_ctrl``)
     - ``snap_valid``, a dump read or its three-cycle pipeline, the last
       cycle of a quiet dump, a ``cfg_`` request pending, its read pipeline
       or ``cfg_done``, a swap requested or pending
   * - ``u_bridge.u_cfg_master``
     - an APB request not yet acknowledged (the synchronized tag differs from
       the acknowledged one) or the request sequence not idle

Its synchronizers, the acknowledge tag and the link state of the bridge stay
on the free clock, because they must follow the APB side in every cycle. On
the APB side the held request (``request_write``, ``request_addr``,
``request_wdata``) loads once a transfer, behind a ``pclk`` gate opened by
the request that loads it.

The correlator's gate opens for a drive sample, while its drive history
holds one, in the cycle that wipes a touched window after ``CORR_EN`` falls,
and at a window's close while the window or the last snapshot holds a
sum. The monitor stream alone never opens it. The window count, the window
close, ``snap_valid`` and the flags that say whether a window was touched
run on the free clock, so windows close and ``CORR_EN`` clears the window
count whether the gate is open or not.

Input registers (beam, monitor, dwell and each partition's input registers)
stay off the coarse gates, because such a gate's enable cannot rise before
the edge that captures the first sample after a gap. Their valid bits are
clocked every cycle. Their data bits are gated by the port's own valid
(``beam_valid``, ``monitor_valid``, ``dwell_strobe``, ``mix_valid``,
``cfg_req``), which opens the gate for the very edge that loads them, so the
data hold between samples. The beam input register has 24 such gates, each
driving 8 adjacent bits, so that each gate's subtree is a single buffer
(the tree builder puts one ``sg13g2_buf_4`` behind each gate in layout-20)
and these port registers stay near the top's mean clock arrival. Each stage of the monitor and dwell pipes to the
partitions loads only with the valid beside it, through a gate of its own.

Synthesis infers finer gates on banks of at least 8 register bits that share
an enable, in the partition also behind the path and correlator gates, where
a bank then sits behind two gates in series. It infers none in the top,
whose own register banks are gated in the RTL, and none behind the mixer's
gate. A bank behind the loader's or the accumulator controller's gate can
take an inferred gate too. The read-capture rows of all three memories load
only in the cycle after a read of their memory, from a registered read flag
that enables their clock gates. The read data still goes straight into the
capture flops. Each path's valid and mark pipe loads only while it holds a
sample or takes one, so its bits are gated on the trunk like any other bank.

A register behind a gate that the RTL places either resets asynchronously
or sits behind a gate whose enable includes its unit's reset, except the
APB side's held request, which is never reset and loads before it is read.

Every gate is ``sg13g2_slgcp_1`` (sky130 ``sky130_fd_sc_hd__sdlclkp_1``),
the hand-placed ones inside the ``clock_gate`` wrapper. Its test enable is
``scan_en``, so scan shift clocks every chain. Synthesis ties the test enable
of the gates that it infers, and the layout flow's scan stage connects it to
``scan_en`` and fails if any gate is left tied. No path from a clock port to a
register passes more than two gates, which the same stage checks.

Quiet dumps
~~~~~~~~~~~

A correlator window whose drive history stayed empty closes with an all-zero
snapshot. The correlator marks such a snapshot clean (``snap_live`` low with
``snap_valid``), since its integrators are zero whenever no lag has stepped
since the last wipe. The accumulator controller does not read or write the
memory for a clean snapshot. A counter on the free clock runs the dump's 65
cycles instead and ends it in the cycle in which a full dump makes its last
write, so ``PSTATUS`` bit 2, the window counts and a pending swap change on
the same edges as before. The controller's gate opens only in the snapshot
cycle and in that last cycle. Adding zero leaves every word as it was, and a
word still armed keeps its arm and reads as zero (:doc:`interface`, section
Accumulator memory), so no port or register sees a difference. A ``cfg_``
access that meets a quiet dump waits for the cycles that the full dump's
reads and writes would have taken, so an access next to a swap is answered
exactly as before, and a write to the free bank in the cycle of the last
write still waits and then fails against the new integrating bank.

The memories' ``A_REN`` is driven only with ``A_MEN``, since the macros draw
read-mode clock power on every edge with ``A_REN`` high and no access. It is
a gate of the ``A_MEN`` and ``A_WEN`` registers in the memory wrappers, both
reset synchronously, so no reset moves it between clock edges either; the
reset-structure check of ``make ci`` walks each memory pin's cone back to
its registers and fails on a port, a reset or an asynchronously reset
register in it.

Power
~~~~~

The figures are standard-cell power at the slow corner from the
testbench's workload and idle runs on the final netlists, with parasitics
(``make idle-power``), by unit and class. Release 1.1 (run power-10) gave:

.. list-table:: Release 1.1, slow corner (mW)
   :header-rows: 1
   :widths: 34 14 14 38

   * - where
     - workload
     - idle
     - note
   * - partitions' clock trunks up to their gates
     - 2.715
     - 2.715
     - 32 gates, 53 free registers and 3 memory clocks a partition
   * - correlators
     - 31.520
     - 1.012
     - snapshot 6.4 and integrators 8.6 under the workload, both clocked
       every cycle while the drive history holds a sample
   * - path equalizers
     - 41.248
     - 0.501
     - datapath at full rate; taps, gains, delay lines and output
       registers clocked in cycles with nothing to load
   * - accumulator controllers
     - 3.761
     - 4.132
     - a read-modify-write of all 32 words for every window, idle ones
       adding zero
   * - partitions' input and drive registers, loader, registers
     - 3.261
     - 1.383
     -
   * - top: monitor pipes, mixer and its gate, bridge, dwell, beam input
     - 9.967
     - 3.046
     - the monitor stream keeps the pipes at work in idle
   * - top's clock trunk
     - 0.918
     - 0.918
     -
   * - total
     - 93.391
     - 13.706
     - idle 14.68% of the workload (14.67% in release-1.1's own run)
   * - memories, beside
     - 7.146
     - 9.221
     - accumulator memories 6.546 and 8.468

The memories draw more in idle because both runs hold the same 70 dumps,
and the idle window is 38% shorter, as the workload's window includes APB
reads after the stream with no window closing. Every idle dump adds zeros.

.. list-table:: Changes of release 2.0 and their expected savings (mW, slow)
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - workload
     - idle
     - memories, idle
   * - inferred gates behind the path and correlator gates: the snapshot
       loads once a window, the integrators every second cycle, taps and
       gains on a dwell switch, delay lines and output registers every
       second cycle
     - -9.9 (correlators -6.6, paths -3.3)
     - -0.3
     - 0
   * - quiet dumps in the accumulator controller
     - -0.2
     - -3.9
     - -8.3
   * - path valid pipes load only while busy
     - 0
     - -0.4
     - 0
   * - APB request behind a ``pclk`` gate
     - -0.1
     - -0.1
     - 0
   * - ``A_REN`` with ``A_MEN``
     - 0
     - 0
     - -0.9
   * - partition trunks with fewer registers on them
     - -0.2
     - -0.2
     - 0
   * - expected totals
     - 83.0
     - 8.8 (10.6%)
     - 0.02

The split of the memories' saving between the two changes is computed from
the macros' Liberty, whose clock energy with ``A_MEN`` low is 0.35 to
0.40 pJ an edge with ``A_REN`` high and zero with it low. The report weights
each of the Liberty's conditions by the product of the pins' duties, as if
the pins were independent, so the memory figures are estimates.

The targets of release 2.0 are an idle figure of at most 10.9 mW, a
workload figure of at most 88.6 mW and an idle share of at most 12.5%. The
savings come out of work that was done for nothing, so neither run does
less of what the testbench sees. The figures were taken from a trial build
with all of these changes (run power-11), split by unit. The clock trunks
(3.6 mW in both runs) keep their structure, and lose only the registers
that the valid pipes take off them: the partition trunk feeds the input
registers that must stay free (:doc:`design_review`, R2), the memories and
the coarse gates, and
a gate nearer the roots would need an enable raised ahead of the sample
and a third gate in series for the banks behind the coarse gates.

Release 2.0's own layout (run layout-20) gives, in run power-12, 82.791 mW
under the workload and 8.709 mW in idle at the slow corner (10.52%), with
the memories at 3.061 and 0.019 mW; at the typical corner 99.431 and
10.385 mW (10.44%). The figures by unit and class, against release 1.1's,
are in ``runs/power-recovery.rst``.

Scan
----

Mux-D scan flops replace every flop except the synchronizers' first stages,
which end no chain, and the spare flops (section Floorplan), which stay off
the chains. Chains never mix clocks. A partition has eight chains,
stitched by location. The top has four ``clk`` chains and one ``pclk`` chain
of its own, and its scan ports carry the partitions' chains. Shift runs at
25 MHz, timed at 40 ns.

Floorplan
---------

The die is a 3:2 rectangle, taller than wide. The four partitions stack along
the east edge with ``u_part0`` at the north, so each drives its share of the
drive bus straight onto the east edge in path order. Channels between
partitions are 20 um (limit 30). A west strip holds the beam input register
along the edge, mixer stages 1 and 2 at mid-height, and each stage-3
butterfly beside its partition's input pins. A north band holds the APB
bridge and a south band the monitor and dwell input registers and the start of
their distribution. The clock enters at the middle of the west edge and a
trunk runs along the strip to each partition's ``clk`` pin at the middle of
its west edge.

In the partition both tap memories sit side by side along the north edge
with their pins facing south, and the accumulator memory sits on the south
edge at the east end, mirrored so that its pins face north, beside the
correlator. The read-capture register rows lie along the memories' pin edges.
Path 0 runs west to east in the northern half of the logic and path 1 in the
southern half. Inputs enter on the west edge and the drive bus leaves on the
east edge, path 2Q at the north end.

Both levels carry clusters of spare gates and flops from release 2.1 on, so
that a fix after tape-out can be made on metal masks alone. The
requirements ask that every cell serve the function; the spares serve it
by keeping it repairable, and drive nothing until an ECO connects them. From
release 3.0 each cluster's flops sit behind a spare clock gate that stays
shut until an ECO opens it. Their mix, count, places, tie-offs and clocks
are planned in ``doc/floorplan.rst``, section Spare cells.

Partitions route on Metal1 to Metal5, with power straps on Metal5 (horizontal,
crossing the memories' Metal4 supply pins) and TopMetal1 (vertical, the block
pins). The top routes signals up to TopMetal1 in the strip, bands and
channels, and its TopMetal2 straps feed the partitions' TopMetal1 pins.

Size by unit
------------

The tables give the standard cells, flops and area of each first-level unit
of the partition and of the top at TAPS 3, as synthesized at the slow corner
before scan replacement. They are generated by ``scripts/unit_table.py``
(``make unit-table``) from the netlists synthesized at release 2.0's RTL
(commit 1efb788, run layout-20), with areas from the slow-corner Liberty.
The partition synthesizes to 26,191 cells, against 27,514 in release 1.0's
tables and 27,438 for release 1.1's patched RTL. The correlator (845 fewer)
and the path equalizers (311 and 243 fewer) give up most of the
difference, as more of their banks sit behind inferred clock gates in
place of the multiplexers that held them. Synthesis keeps the names of
registers and of the cells that the RTL instantiates. Every other cell is
counted in the unit of the nearest named cells that it drives, and a cell that
drives only ports or partitions in the unit of the named cells that drive it.
The split between units that meet is therefore approximate.

.. list-table:: ``mpa_part`` by unit
   :header-rows: 1
   :widths: 26 9 8 11 46

   * - unit
     - cells
     - flops
     - area (um2)
     - size set by
   * - input and drive registers
     - 233
     - 193
     - 10,387
     - 144 input register bits of the mix, dwell, monitor and ``cfg_`` buses, 49-bit drive output register
   * - register block (``u_regs``)
     - 191
     - 35
     - 3,336
     - address decode and the 35 answer and CONTROL bits
   * - configuration loader (``u_loader``)
     - 1,000
     - 564
     - 33,059
     - capture rows of both tap memories, pending taps and gains of both paths, memory pin registers, mostly flops
   * - path equalizer 0 (``u_path0``)
     - 7,252
     - 535
     - 90,965
     - TAPS + 2 multipliers of 16 x 16 (FIR taps shared by I and Q, complex gain), each registered as two 16 x 8 partial products
   * - path equalizer 1 (``u_path1``)
     - 7,265
     - 528
     - 90,867
     - as path equalizer 0
   * - correlator (``u_corr``)
     - 7,821
     - 1,423
     - 136,898
     - 32 integrators of 20 bits, each with its own adder, the 32-word snapshot and the 21-entry drive sign history
   * - accumulator controller (``u_acc``)
     - 2,427
     - 431
     - 40,971
     - 64-bit read-modify-write adder, 32-to-1 select of the 20-bit snapshot word, 64 store flags, two 32-bit window counters
   * - reset synchronizer (``u_reset_sync``)
     - 2
     - 2
     - 98
     - two flops
   * - other
     - 0
     - 0
     - 0
     - cells of no unit above
   * - standard cells
     - 26,191
     - 3,711
     - 406,582
     -
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (``u_acc.u_ram.u_macro``)
     - 1
     -
     - 50,489
     - macro in the accumulator controller
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_loader.u_ram0.u_macro``, ``u_loader.u_ram1.u_macro``)
     - 2
     -
     - 186,361
     - macro in the configuration loader
   * - cells and macros
     - 26,194
     - 3,711
     - 643,432
     -

.. list-table:: ``mpa_top`` by unit
   :header-rows: 1
   :widths: 26 9 8 11 46

   * - unit
     - cells
     - flops
     - area (um2)
     - size set by
   * - beam input register (``u_beam_input``)
     - 222
     - 194
     - 10,279
     - 192 data bits behind 24 clock gates of 8 bits each, valid and overrun
   * - mixer stages 1 and 2 (``u_mix12``, ``u_mixer_gate``)
     - 3,618
     - 681
     - 61,780
     - 20 adders of 13 and 14 bits, four constant products by 23170 (W^1, W^3), 16 adders of 15 bits, registers of cycles 1 to 3
   * - mixer stage 3 (``u_mix3_*``)
     - 1,249
     - 264
     - 22,479
     - for each partition four 16-bit adders and the 64-bit mixed word
   * - dwell unit (``u_dwell``)
     - 223
     - 132
     - 7,556
     - dwell input register, switch counters, a three-stage index pipe to each partition
   * - monitor distribution (``u_monitor``)
     - 380
     - 351
     - 17,763
     - monitor input register, a shared stage, a three-stage 24-bit pipe to each partition
   * - APB bridge and top registers (``u_bridge``)
     - 1,568
     - 432
     - 30,878
     - ``cfg_`` bus registers to four partitions, request and response registers on both sides of the crossing, read data select, status counters
   * - core reset synchronizer (``u_core_reset_sync``)
     - 2
     - 2
     - 98
     - two flops
   * - other
     - 0
     - 0
     - 0
     - cells of no unit above
   * - standard cells
     - 7,262
     - 2,056
     - 150,832
     -
   * - ``mpa_part`` (``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``)
     - 4
     -
     -
     - hardened partition, given in its own table
   * - cells and macros
     - 7,266
     - 2,056
     - 150,832
     -

The partition has 26,191 standard cells against the requirement's estimate of
16,000. The two path equalizers alone take 14,517. At TAPS 3 each has five
multipliers of 16 x 16 bits (three FIR taps shared by I and Q and two for the
complex gain), and both 16 x 8 halves of every product are registered. The
correlator takes 7,821 cells. Each of its 32 integrators of 20 bits has an
adder of its own, because all eight lags of both paths step on the same
monitor sample, and the integrators and their snapshot alone hold 1,280 flops.
The other units take the remaining 3,853 cells, a third of them flops.

The top's own logic has 7,262 cells against the estimate of 12,000. The mixer
takes 4,867 of them, 945 flops and mostly adders besides. It needs no general
multiplier, because W^2 is exact and W^1 and W^3 take four constant products
by 23170. The APB bridge and top registers take 1,568 cells, and the other 827
are mostly the flops of the input registers and of the monitor and dwell pipes
to the partitions.

Sizes and margins
-----------------

The routed partition must fill 52% to 53% of its core, counting every placed
cell except fill cells, plus the macros. The macros take
2 x 784.48 x 118.78 + 784.48 x 64.36 = 236,850 um2. The core is sized for
52.5% of the routed cell area of a full layout of the same RTL, because the
clock tree, repair, hold and antenna cells add 10 to 12% to the cells of
synthesis at TAPS 3. Its width is the one that gives the smallest 3:2 die
around the stack (``doc/floorplan.rst``). Release 2.0's core is sized from a
trial layout of its RTL (501,104 um2, run outline-20): a core of
1,841.28 x 763.56 um and a partition of 1,861.44 x 786.24 um (1.464 mm2, at
most 1.52 mm2). Routed, it is at 52.57% (run layout-20). Release 1.1's
partition was 1,875.84 x 790.02 um (1.482 mm2) at 52.43%. The plan's
1,650 x 655 um assumed 16,000 cells of 21 um2; the partition is larger
because each path equalizer and the correlator are larger than planned
(section Size by unit).

Four partitions stacked with 22.68 um channels, north and south bands of
about 80 um, a west strip of 340 um sized from the nets across its worst
horizontal cut, and a column of port buffers east of the partitions give a
die of 2,264.16 x 3,394.44 um at 3:2 (7.686 mm2, at most 7.8 mm2; release
1.1: 2,276.16 x 3,413.34 um, 7.769 mm2).

The static IR drop of 3% a rail is shared as 1.5% in the partition and 1.5% at
the top.

Port budgets count from the mean clock arrival at the registers, and every
register on a port path must arrive within 300 ps of that mean, and within
280 ps at every corner from release 2.0. No port
register sits behind a coarse gate. The drive registers of the partitions
are port registers of the top as well, so the top's mean and the
partitions' internal latency are balanced against each other. The tree balances the branches of the
inferred gates against the ungated ones, and the top's tree is balanced
against the partitions' internal latency from their timing views. Insertion delay is at
most 5.1 ns flat, aimed at about 3 ns (1.2 ns to each partition's pin and
1.8 ns inside), with flat skew at most 0.7 ns. At the partition boundary,
inputs arrive and outputs leave within 30% of the period, counted from the
partition's own mean clock arrival.

The IHP memories' read access is 5.15 to 5.3 ns at the slow corner, so read
data goes straight into a capture register. ``A_DLY`` is tied to 1 and the
BIST inputs are tied inactive. The registers that drive memory pins take the
reset synchronously, and the reset's assertion is itself synchronous, so no
reset moves a memory pin inside its hold window.
