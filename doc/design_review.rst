Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row is a fault they showed with a concrete
case, the fix that is now in the specification, and the test or run that
covers it. Rows R16 to R20 come from a second reading of the plan, R23 to R26
from a reading of the outline change at RTL freeze, R27 to R30 from a
reading of functional ECO 1 (release 1.1), R31 to R33 from a reading of
release 1.1 for its power, R34 to R39 from a reading of the power plan of
release 2.0, R41 to R44 from a reading of release 2.0 for its hand-off, R45
to R55 from a reading of the spare-cell plan of release 2.1, R56 and R57
from ECO 2, R58 to R63 from a reading of releases 2.1 and 2.2, R64 to R72
from a reading of the speed-grade plan of release 3.0, R73 to R78 from a
reading of the plan of the derivative T512 before its RTL, R79 to R83 from
findings on release 3.0 taken up in release 3.1, and the other
later rows from changes to the plan's architecture. Bench runs
are named by their plusargs (``test=...``) in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One bit of growth a stage gives 15-bit mixer words. Beam 1 at
       2047 + j2047 and beam 5 at -2048 - j2048 give a W^1 product of 5,791,
       which a 13-bit word wraps to -2,401, so paths 4 to 7 go wrong.
     - serious
     - 14 bits after stage 1, 15 after stage 2, 16 after stage 3 (peak
       19,777)
     - bench ``test=corners``: every full-scale corner pattern against the
       model on all paths
   * - R2
     - With the beams off the coarse gate is closed, and its earliest enable
       rises at the edge that must capture the first sample, so the FIR uses
       the previous burst's data. The first monitor sample is lost the same
       way.
     - serious
     - input registers of the top and of each partition stay on the ungated
       trunk
     - bench ``test=bursts``: gaps of 1 to 40 cycles, first output of each
       burst on all paths and in the correlator
   * - R3
     - presetn alone resets the APB tag in mid-access, and the next access
       completes with the old access's data. rst_n alone replays an access
       already answered with an error.
     - serious
     - each side loads its tag from the other's synchronized tag on leaving
       reset; the APB side waits for the core side to report idle; the core
       side waits for every partition to leave reset
     - bench ``test=reset_apb`` and ``test=reset_core``: each reset alone in
       mid-access, then an access in the first cycle after
   * - R4
     - A second strobe reloads pending while the marked sample is between
       the FIR copy and the gain copy, so the sample takes one dwell's taps
       and another's gain.
     - serious
     - one switch outstanding; a strobe while the mark waits replaces it, a
       strobe while the mark is in flight is ignored and counted; the mark
       issues 8 cycles after the latest accepted strobe
     - bench ``test=dwell``: strobe pairs at spacings 1 to 40 with the beams
       resuming at every offset; assertions in the dwell unit and the
       equalizer
   * - R5
     - Store-on-first-write is armed only by a swap, so after a core reset
       the first bank adds to old contents.
     - serious
     - a core reset arms both banks; status gives the integrating bank and
       window counts
     - bench ``test=reset_core``: rst_n in mid-integration, then both banks
       against the model's sums since reset
   * - R6
     - Read from the clock port, a 4.9 ns insertion leaves the drive bus
       2.3 ns short of its output delay and the beam bus short of hold.
     - serious
     - port budgets count from the mean clock arrival; port registers on
       ungated branches; the top's tree balanced against the partitions'
       latency; insertion aimed at 3 ns
     - early sign-off run on every level; flat timing at both corners
   * - R7
     - 30% of the period counted from the partition's clock pin is less than
       its own internal latency, so every output fails at partition level.
     - minor
     - the boundary budget counts from the partition's own mean clock
       arrival
     - partition sign-off timing
   * - R8
     - (16,000 x 21 + 236,850) / 0.53 is 1.08 mm2, not 1.2; 1,700 x 700 um
       gives 48% utilization.
     - minor
     - about 1,650 x 655 um, set from the first synthesis
     - floorplan check on the placed partition
   * - R9
     - One tap step moves about 2,000 cells, so the nearest count may add
       taps.
     - minor
     - none: TAPS is the sizing parameter and each tap widens the accurate
       fractional-delay band, so every cell serves the function
     - model run of delay and amplitude error for each TAPS value, recorded
       in ``runs/``
   * - R10
     - A cfg write between a read-modify-write's read and write is
       overwritten.
     - minor
     - writes to the integrating bank complete with an error
     - bench ``test=apb_map``: the write returns apb_pslverr and the word is
       unchanged
   * - R11
     - Four cycles a word fill the whole 128-cycle window.
     - minor
     - reads and writes interleave, about 66 cycles a dump
     - assertion in the accumulator controller; bench ``test=swap`` with
       back-to-back accumulator reads during dumps
   * - R12
     - Path p carries bin r(p), the bit reversal of p, which a natural
       reading of the plan misses.
     - minor
     - stated in the specification and used by the model
     - bench ``test=onebeam``: one beam at a time, every path checked
   * - R13
     - The synchronized APB reset can swallow the setup phase of the first
       access after it.
     - minor
     - apb_pready low while the bridge is in reset; a transfer starts on
       apb_psel in either phase
     - bench ``test=reset_apb``: an access in the first pclk cycle after
       presetn
   * - R14
     - An asynchronous reset can move a memory pin inside its hold window
       (up to 1.4 ns at the slow corner) and corrupt another word.
     - minor
     - registers that drive memory pins take the reset synchronously
     - bench ``test=reset_core``: rst_n during writes, other words unchanged;
       ``scripts/check_reset_structure.py``: no register that drives a memory
       pin has an asynchronous reset
   * - R15
     - A strobe during a four-write update of a dwell loads a mixture.
     - minor
     - 64-bit words are written whole with their high half; rewriting a
       selectable dwell is forbidden
     - bench ``test=dwell``: a strobe between the two halves of a write
       selects the old word
   * - R16
     - rst_n falls just before the edge that loads the memory-pin registers
       during a tap write. The address registers clear asynchronously while
       enable and write still capture 1, so the memory cleanly writes word
       15 and dwell 7 loses its gains. Zero-delay simulation and timing that
       treats the assertion as asynchronous both pass.
     - serious
     - the core reset is synchronized on assertion as well as release, at
       the top before any core register uses it, so the assertion is a timed
       path up to the memory-pin registers
     - crossings check: rst_n reaches the core only through a two-register
       synchronizer; timing: recovery and removal on every core register;
       ``scripts/check_reset_structure.py``: the memory-pin registers take no
       asynchronous reset
   * - R17
     - presetn falls while the core is capturing a request's address, data
       and direction. They clear at different times, and the core can capture
       0x803C with the write bit still 1, overwriting a word of dwell 3.
     - serious
     - presetn does not clear the request's address, data and direction
       registers; the core starts a request only if the synchronized presetn
       was high one cycle earlier too
     - ``scripts/check_reset_structure.py``: the request registers take no
       asynchronous reset; crossings check of the qualified request; bench
       ``test=reset_apb``: presetn during writes, then an access in the first
       cycle after
   * - R18
     - A swap is pending when window N ends. Its 32 read-modify-writes run
       for about 66 cycles while status already shows the old bank as free,
       so software reads a bank that lacks part of window N.
     - serious
     - a window belongs to the bank that was integrating when it began;
       status and the banks' access rules change after the last of the
       window's 32 writes
     - bench ``test=swap``: a swap request just before a window end, the
       released bank read at once against its window count
   * - R19
     - rst_n falls for one clk period during a write, between two pclk
       edges. The core reloads its tag from the APB side and drops the
       request, so the write either completes without error unmade or never
       completes.
     - serious
     - a core reset sets a flag on the pclk side asynchronously, held until
       the open access ends with apb_pslverr; an acknowledge counts only if
       the synchronized flag is still clear one pclk later; the minimum
       rst_n width is stated
     - bench ``test=reset_core``: a short core reset during an open access
       ends it with apb_pslverr
   * - R20
     - Lags are undefined across beam gaps. If the drive history advances on
       each valid drive, the returns of the last five samples of a burst fall
       into lags 4 to 0 instead of 5.
     - serious
     - lags are defined in time: the history advances every cycle, empty
       lags contribute zero, and lag l of a monitor sample captured at t_m is
       the drive sample launched at t_m - 2l or t_m - 2l - 1
     - bench ``test=bursts``: a burst ending while the monitor continues,
       correlator sums against the model
   * - R21
     - With only the coarse gates, idle power was 36.8% of full load: the
       memory capture rows, pending and holding registers and the partitions'
       input data registers were clocked every cycle with nothing to load.
       Gating them by a registered valid would repeat R2.
     - serious
     - synthesis gates every bank of 8 bits or more that shares an enable;
       the capture rows load from a registered read flag; a partition input
       register is gated only by its own port valid, which opens the gate for
       the edge that loads it; the scan stage ties every gate's test enable to
       scan_en and allows at most two gates in series
     - bench ``test=bursts`` on the gated design; ``make scan-shift`` through
       every chain; ``make idle-power`` (22.7%, still open)

   * - R22
     - With R21 in place, idle power was still 22.7% of full load. The clock
       trunk of each partition ran on to the configuration loader and the
       accumulator controller, which idle between strobes and dumps. The
       top's beam register loaded every cycle, and synthesis inferred no gate
       in the top, so its pipes and bridge registers were clocked with
       nothing to load.
     - serious
     - the loader, the accumulator controller and the bridge's core side get
       coarse gates, open in reset and while they have work; the top's input
       data bits are gated by their port's own valid and each pipe stage by
       the valid beside it, all in the RTL; the memories and the bridge's
       synchronizers stay on the free clock
     - bench ``test=bursts`` and ``test=swap``; gate simulation from random
       starts; ``make scan-shift``; ``make idle-power``

   * - R23
     - A partition sized for 53% from cells measured in a narrower partition
       starts at the top of its 52% to 53% window. The repeaters of longer
       nets, hold buffers and any ECO then push the routed figure over 53%.
     - serious
     - the core is sized for 52.5% of the last routed cell area (route-3,
       510,652 um2), the middle of the window, and confirmed on a routed
       partition before the outline was kept
     - ``make check-outline`` on the routed partition, 52% to 53% with no
       tolerance (outline-4: 52.42%); ``make check-floorplan`` in CI
   * - R24
     - A 200 um strip cannot carry the nets across its worst horizontal cut
       beside the mixer (stage-2 words, two partitions' ``cfg_`` buses,
       monitor and dwell distribution, scan chains) with Metal2 taken by the
       mixer's pin access.
     - serious
     - the strip is sized from a per-layer cut table at about 70% use and
       made 340 um wide; the ``cfg_`` request copies and stage-3 butterflies
       sit beside their partitions, and the beam pins, beam register and
       mixer share one height; clock leaf buffers, repeaters and antenna
       diodes of fenced registers join the region, so that they do not
       gather at the mixer's edges
     - ``make cut-demand`` (cut-1: 636 nets, 287 um at 70%); the top's
       global route (route-11: no overflow; route-4 left 6 tracks,
       ``runs/top-overflow.rst``)
   * - R25
     - A die goal of 7.4 mm2 fixes the strip at 280 um or less before the cut
       study has sized it.
     - serious
     - the die goal is 7.8 mm2; the partition's width is derived for the
       smallest 3:2 die with a 340 um strip and 80 um bands
     - ``die_area_um2`` goals in the sign-off of both levels (so-full-4:
       1.482 mm2 and 7.77 mm2)
   * - R26
     - The bridge's four ``cfg_`` request copies (180 flops) do not fit in a
       60 um north band beside the APB slave, spill over ``u_part0`` and
       bring every request and answer wire back across the band's cut.
     - serious
     - each partition's request copy is placed beside it in the strip, the
       north band holds only the APB slave and its synchronizers, and the APB
       pins lie on the north edge over the strip
     - ``make check-floorplan`` (APB pins over the strip); the top's global
       route (no overflow in route-11)
   * - R27
     - The ECO's new gates between ``gain_sum`` and ``out_i``/``out_q`` are
       placed in free sites near their loads, and a fast short path through
       them could break hold at the fast corner, which has 0.058 ns left in
       the partition.
     - serious
     - the repair round on the edited database may buffer only the ECO's
       nets, with a hold margin of 0.05 ns; it found no hold miss
     - sign-off of ``mpa_part_eco1`` at the fast corner (release-1.1: hold
       +0.058 ns, unchanged path); ``make flat-timing`` on the ECO views
   * - R28
     - Nets whose pins changed are routed again and may run longer on one
       layer than before, which can break the antenna ratio in the
       partition's GDS.
     - moderate
     - the router cures antennas on the rerouted nets (one net took two
       jumpers in eco-1), and ``check_antennas`` ends each route
     - sign-off antenna check of ``mpa_part_eco1`` (release-1.1: clean)
   * - R29
     - The top's beam input register is 0.2999 ns from the mean clock
       arrival. Any change of the partition's timing views moves the top's
       mean and could push it past 0.3 ns.
     - serious
     - the ECO keeps the partition's clock tree and pins (frozen), and the
       0.3 ns limit is now judged by ``make flat-clocks`` at every corner
     - ``make flat-clocks`` on the ECO views (release-1.1); sign-off port
       skew of ``mpa_top_eco1``
   * - R30
     - The top is signed off with the partition's timing views. Views
       written with several corners loaded, or left over from release 1.0,
       would hide a hold miss at the top.
     - serious
     - each corner's view of the ECO partition is written in a session of
       its own from the ECO database, and ``mpa_top_eco1`` names the ECO's
       views; the top's own layout is held equal to release 1.0's
     - sign-off of ``mpa_top_eco1`` (release-1.1); ``make views-readback``
       against the ECO's sign-off runs; ``make eco1-top-unchanged``
   * - R31
     - The idle share of release 1.1 is 14.67% against 15% at the slow
       corner, a margin of 0.33 points, and glitch power is not counted,
       because the activity comes from a simulation without cell delays.
     - serious
     - release 2.0's power plan (:doc:`specification`, section Power) cuts
       idle power to about 9 mW and sets targets of 10.9 mW, 88.6 mW and
       12.5%; glitch power is still not counted, which the margin to 12.5%
       is kept for
     - ``make idle-power``, which judges all three targets at the slow
       corner (release-2.0)
   * - R32
     - The top's beam input register is 0.2999 ns from the top's mean
       clock arrival at the slow corner, against 0.3 ns, because its 192
       data bits hang behind one gate whose subtree runs the length of the
       west edge.
     - serious
     - 24 gates of 8 bits each, each with a one-buffer subtree; the partitions'
       clock pins are delayed at the top's tree until their registers are
       within 0.2 ns of the top's mean; limit 0.28 ns at every corner
     - ``make flat-clocks`` at 0.28 ns at every corner (release-2.0)
   * - R33
     - The memories draw more in idle (9.22 mW) than under the workload
       (7.15 mW), and nothing explains it.
     - moderate
     - both runs hold the same 70 dumps, and the idle window is 38% shorter;
       every idle dump adds zero. Quiet dumps and ``A_REN`` with ``A_MEN``
       remove nearly all of it (:doc:`specification`, section Quiet dumps)
     - memory figures and pin duties of ``make idle-power`` (power-10 for
       release 1.1, release-2.0)
   * - R34
     - With a touched window pending and both streams stopped, the
       correlator's gate is closed. ``CORR_EN`` written 0 and then 1 would
       leave the old sums in the integrators if nothing opened the gate,
       and the next window, marked clean, would be skipped with a non-zero
       snapshot.
     - serious
     - the plan now states the gate's enable: the wipe of a touched window
       opens it, and the window count and close run on the free clock
     - ``make unit-tests`` (``clean_snapshot``: 18 to 26 clears a seed with
       both streams stopped, checked against a reference model, and seen
       to fail with the wipe term taken out of the gate's enable); the
       assertion ``clean_snapshot_zero`` in every testbench run
   * - R35
     - The idle budget cannot hold if the monitor stream opens the
       correlator's gate: its snapshot alone would draw about 10 mW.
     - serious
     - the monitor stream alone never opens the gate (R34), which the plan
       now says; the budget is from measured runs
     - power-10 and release-2.0: the correlators take 1.01 and under 1 mW in
       idle
   * - R36
     - A quiet dump frees the memory's cycles. A ``cfg_`` write of the
       free bank in the cycle of the dump's last write, with a swap
       pending, would be made and acknowledged, and the swap would then arm
       and lose the word, where release 1.1 waits and fails the write.
     - serious
     - a quiet dump holds back ``cfg_`` accesses in exactly the cycles of a
       full dump's reads and writes
     - ``make unit-tests`` (``quiet_dump``: two controllers, quiet and full,
       compared every cycle; 24 to 29 accesses a seed meet a last write; it
       fails without the fix)
   * - R37
     - The memory saving of the plan exceeds the memories' draw, and 0.02 mW
       for twelve macros on a free clock looks impossible.
     - minor
     - the figures follow the macros' Liberty, whose clock energy is zero
       with ``A_MEN``, ``A_WEN`` and ``A_REN`` low; the savings are now
       split from measured runs, and the memory figure is noted as resting
       on independent pin duties
     - memory pin duties of ``make idle-power`` (release-2.0)
   * - R38
     - Sums and citations of the power table were off (93.35 against
       93.39, a share of 14.67%, the 300 ps limit ascribed to the
       requirement, a saving on trunks said to stay as they are).
     - minor
     - corrected from the runs' own figures
     - the tables of :doc:`specification`, section Power (power-10,
       release-2.0)
   * - R39
     - The open-in-reset rule covered only the coarse gates; a bank behind
       a gate placed in the top's RTL could keep an unknown value through
       reset.
     - minor
     - every gate placed in the RTL is open in its unit's reset or its bank
       resets asynchronously; the APB side's held request is never reset
       and is written before it is read
     - ``make four-state`` (release-2.0)
   * - R40
     - The partitions' internal clock latency moved by up to 0.34 ns
       between trial builds of the same RTL, and the top's tree, which
       aligns each partition's pin with the longest path of its timing
       view, left the partitions' drive registers up to 0.29 ns early
       against the top's mean.
     - serious
     - the top delays each partition's clock pin at its tree stage while
       the registers stay at least 0.2 ns early by that stage's estimate
       (:doc:`floorplan`)
     - ``make flat-clocks`` (release-2.0)
   * - R41
     - Release 2.0 has no spare cells, so any fix after tape-out needs a
       full mask set.
     - serious
     - spare clusters at both levels from release 2.1 on (:doc:`floorplan`,
       section Spare cells), proved by ECO 2 on metal masks alone
     - ``make spare-report`` (release-2.1), ``mpa_part_eco2`` (release-2.2)
   * - R42
     - The loader's gate enable with ``cfg_req`` held at 1 opens the gate in
       every cycle and changes no output, and no test failed on it.
     - minor
     - a unit bench counts the loader's gated clock edges while no
       ``cfg_`` request and no dwell strobe is open
     - ``make unit-tests`` (``loader_gate``, run unit-3)
   * - R43
     - The partition clock-pin delay stage of the top's tree placed no cell
       in release 2.0. It acted only where a partition's registers arrived
       more than 0.3 ns (its aim of 0.2 ns plus one buffer step) before the
       top's mean at the slow corner by the tree stage's estimate; release
       2.0 had at most 0.169 ns and layout-21 0.158 ns.
     - minor
     - the tree stage's estimate was too far off for the stage to act; in
       release 2.1's first layout (layout-21) a partition's drive register
       then arrived 0.359 ns before the top's mean. The stage moved to the
       global routes with an aim of 0.15 ns behind the mean by that
       estimate, and there adds one buffer to each partition (layout-22)
     - ``make flat-clocks`` (layout-22, release-2.1)
   * - R44
     - The partition's worst setup path ends at the answer register
       ``u_regs.cfg_rdata[9]``, 973 um from its pin, although the RTL
       comment places the answer registers beside the pins.
     - minor
     - :doc:`floorplan`, section Placement, states what holds them: the
       placer pulls them toward the read sources, and no fence or region
       ties them to the pins
     - ``make worst-paths`` (release-2.1)
   * - R45
     - Sizing the core for the spares and keeping release 2.0's outline
       give different floorplans; kept, the routed partition would sit
       within 0.1 point of the 53% limit.
     - serious
     - the core is resized for 18 clusters and the top redone on the new
       die (1,867.20 x 790.02 um, 7.754 mm2), stated in the plan
     - ``make check-outline`` (release-2.1)
   * - R46
     - The idle budget used the 10.9 mW limit, while the 12.5% share binds
       first (at most 1.87 mW of added cost), and it left out the tree
       branches to the spare flops.
     - serious
     - the whole cost, tree included, is measured by the idle and workload
       runs, with one flop a cluster as the fallback
     - ``make idle-power`` (release-2.1)
   * - R47
     - The distance budget counted one wire at nominal capacitance; a fix
       runs to the cluster and back, about 1.9 ns at 560 um at the slow
       corner.
     - minor
     - budget restated for two runs at slow extraction; the ECO record
       gives each changed register's slack
     - ``make spare-report``, ECO record (release-2.2)
   * - R48
     - Joining a used spare flop's ``RESET_B`` to the reset leaf beside it
       makes a ninth load on a leaf at the fanout limit, and at the top
       could join a ``pclk`` flop to the core reset.
     - serious
     - each spare flop joins its own domain's reset when it is placed,
       before repair
     - ``make spare-report``, sign-off ``electrical`` and ``crossings``
       (release-2.1)
   * - R49
     - A spare flop in a memory pin's cone must not reset asynchronously,
       and no constant 1 was at hand to hold its ``RESET_B``.
     - minor
     - one ``sg13g2_tiehi`` a cluster, and the rule stated in the plan
     - ``make spare-report`` (release-2.1)
   * - R50
     - ``make spare-report`` as planned would fail on every database after
       an ECO, whose spares lose their tie cells.
     - minor
     - spares in use are listed apart and judged for ``dont_touch`` only
     - ``make spare-report`` on the ECO (release-2.2)
   * - R51
     - Nothing kept an ECO metal-only: the route stage as built inserts
       diodes, repairs and places fill again.
     - serious
     - an ECO stage of its own that only reconnects spares and routes the
       changed nets, and a sign-off configuration that keeps
       ``base_layers``
     - ``mpa_part_eco2`` ``frozen`` (release-2.2)
   * - R52
     - Both flops of the north-band cluster were on ``pclk``, leaving no
       ``clk`` flop within a grid pitch of the top's registers there.
     - minor
     - that cluster has one flop on each clock
     - ``make spare-report`` (release-2.1)
   * - R53
     - The scan rule named only the synchronizers' first stages as
       unscanned flops; a used spare could not be told from a missed scan
       replacement.
     - minor
     - spare flops named as the second exception; a spare keeps its
       ``spare_`` name through an ECO
     - ``make scan-shift`` (release-2.1, release-2.2)
   * - R54
     - Figures of the plan disagreed with its own data (flop share, the
       top's cell count, the accumulator memory's share of its grid cell).
     - minor
     - restated from release 2.0's synthesis and layout-21
     - :doc:`floorplan` (layout-21)
   * - R55
     - The requirements ask that every cell serve the function; the spares
       serve none until an ECO.
     - minor
     - the specification gives the reason: they keep the function
       repairable and drive nothing until used
     - :doc:`specification`, section Floorplan
   * - R56
     - A spare constant 1 whose output is on no net is left out of the
       netlist that sign-off reads from the start layout, so an ECO that
       took it into use counted six cells added (eco2 record run).
     - minor
     - an ECO takes a constant 1 only from a spare whose output already has
       a net, so ECO 2 uses none; the next base is to give each spare
       constant an output net
     - ``mpa_part_eco2`` ``goals`` (release-2.2)
   * - R57
     - ECO 2's range tests of two 19-bit gain sums need 32 NOR2 against 3
       in a cluster; mapped on NOR2 alone they reached 723 um from their
       first places and took the partition's setup slack to +0.495 ns.
     - minor
     - an A21OI with A1 and A2 joined stands in for a NOR2: 13 of 16
       clusters, 539 um at most, setup +0.733 ns; a wider datapath fix
       would want more two-input NAND and NOR a cluster
     - ECO record ``runs/eco-2.rst`` (eco2-route-6, eco2-route-5)
   * - R58
     - The 148 spare flops are clocked every cycle: 1.8 mW at the slow
       corner in power-15, a fifth of the idle power, leaving 0.13 points of
       the 12.5% idle share, and the fast grade raises every clock figure by
       16%.
     - serious
     - each cluster's flops sit behind a spare clock gate that its flop 0
       holds shut after reset; an ECO opens it with a metal change
       (:doc:`floorplan`, section Spare cells)
     - ``make idle-power`` and ``make idle-power-f160`` (release-3.0)
   * - R59
     - A spare constant 1 whose output has no net can't be used without
       sign-off counting an added cell (R56).
     - minor
     - every spare constant 1 holds the first seven spare gate inputs of its
       cluster, so its output has a net
     - ``make spare-report`` (release-3.0)
   * - R60
     - ECO 2's four registers sit on spare flops off the scan chains.
     - minor
     - ECO 2 is merged into the RTL, where ``PCLIP`` and the clip flags are
       ordinary registers on the chains; spare flops stay off the chains,
       with the reason in :doc:`floorplan`, section Scan
     - ``make scan-shift`` (release-3.0)
   * - R61
     - The ``[frozen]`` reason of ``mpa_part_eco2`` said Metal5 was
       unchanged, and ECO 2 changed it.
     - minor
     - corrected in the file, ``runs/eco-2.rst`` and the README (52f5061)
       before the head dropped the ECO 2 levels
     - ``runs/eco-2.rst``
   * - R62
     - Partition hold at the fast corner was +0.022 ns on ``scan_in[7]``
       into ``u_loader.capture[2]``: the flow repairs to 0.1 ns and
       sign-off's extraction read 0.078 ns less on that port path.
     - serious
     - the layout mode gives every partition input 0.05 ns more hold
       requirement, so port paths are repaired to 0.15 ns and the rest to
       0.1 ns (:doc:`constraints`, section Speed grades)
     - ``mpa_part`` ``slack`` (release-3.0)
   * - R63
     - Releases 2.1 and 2.2 did not run the kit's stricter antenna deck,
       idle power at the fast corner, or current density of the ECO
       partition.
     - minor
     - the stricter deck on the top GDS with the partitions merged, idle
       power at the fast corner in both grades, and current density of
       release 2.2's ECO partition
     - ``make antenna-strict``, ``make idle-power-f160`` and
       ``make current-density`` in release-3.0; density-eco2
   * - R64
     - The layout mode at 6.250 ns still times ``scan_en`` at the core
       period with no input budget, so the top's placed slack in that mode
       reads -0.68 ns to -1.15 ns and can't judge the plan's acceptance.
     - minor
     - acceptance is judged in the func mode at 6.250 ns
       (``place_func_f160.rpt``); the layout mode still closes after the
       tree and route
     - ``make mpa_part-timing mpa_top-timing``: placed func slack at
       6.250 ns +0.205 ns (partition) and -0.015 ns (top), layout-31
   * - R65
     - A placement within 5% of the period (-0.3125 ns) also passes a
       layout that then fails at sign-off by 0.289 ns.
     - serious
     - the 5% rule only admits a layout to routing; the grade is released
       on sign-off of the routed layout at 6.250 ns, and the placed func
       slack of the released layout is recorded
     - ``mpa_part_f160``, ``mpa_top_f160`` ``slack`` (release-3.0)
   * - R66
     - Release 2.1's core leaves 4,674 um2 below the 53% edge, less than
       the plan's new registers, clock gates and repair at 6.250 ns; the
       die can't take another row.
     - serious
     - area found in the layout: the memories' constant pins share tie
       cells (about 3,900 um2), the scan enable gets a tree of its own
       before repair (about 1,100 um2), and the FIR partial sums keep only
       their live bits; synthesis at 7.272 ns was tried and cost area
     - ``make check-outline`` (release-3.0)
   * - R67
     - The plan leaves the gain sum of four halves, the correlator's
       ``stage_sum`` and ``stage_difference`` paths and the halved mix
       select fanout to repair without a figure.
     - minor
     - timing of the routed layout at 6.250 ns gives their slack; each meets
       with the other changes and the flow's repair
     - ``mpa_part_f160`` ``slack`` and ``make worst-paths`` (release-3.0)
   * - R68
     - The fast-grade levels include the locked limits, whose power goals
       would fail at 160 MHz.
     - none
     - the locked limit files hold no power goal; the power goals are in
       the level files, and the fast grade's are scaled by 160/137.5
     - ``signoff/mpa_part_f160.toml``, ``signoff/mpa_top_f160.toml``
   * - R69
     - The spare clock gate would be ``dont_touch`` from placement, which
       stops the tree builder, and its GATE and SCE pins are not on tie
       cells, so the spare report would fail every cluster.
     - minor
     - the gate is made ``dont_touch`` with the flops after the tree, and
       the spare report judges its pins as those of a shut gate
     - ``make spare-report`` (release-3.0)
   * - R70
     - The FIR's partial sums are registers that release 2.2 did not have,
       so the claim that the changed registers hold the old values is false
       for them, and sign-off's equivalence only compares 3.0's netlist
       with 3.0's RTL.
     - serious
     - a sequential equivalence run of release 3.0's partition netlist
       against the merged RTL of release 2.2's function, from the reset,
       with registers free; it ended INCONCLUSIVE in both directions, so
       the row stays open, and the lockstep bench ``retime_lockstep`` runs
       the retimed path equalizer and correlator beside release 2.2's on
       one random stimulus in its place
     - equiv-30 (INCONCLUSIVE), unit-4 and ``make unit-tests``
       (release-3.0); the second attempt is R80
   * - R71
     - Figures disagreed: the hold target, and the die of release 2.0
       against release 2.1's.
     - minor
     - one hold figure in :doc:`constraints` and the flow settings; the die
       of each release named as such in :doc:`floorplan`
     - :doc:`floorplan`, :doc:`constraints`
   * - R72
     - The answer registers' reason for the fence quoted a margin that the
       partition's own port rule does not give at 6.250 ns.
     - minor
     - restated from the fast grade's own timing of an unfenced layout
       (timing-23)
     - :doc:`floorplan`, section Partition pins
   * - R73
     - The plan kept release 3.0's capture rows for T512, but the 512x64
       memory reads in 6.42 to 6.56 ns at the slow corner (5.16 to 5.30 ns
       for the 256x64), so a read captured in the next cycle fails by about
       0.6 ns at 6.250 ns before any wire and has about 0.1 ns at 7.272 ns.
     - serious
     - the derivative reads every other cycle and takes the read data two
       cycles after the read edge, straight into the pending and answer
       registers; the constraints give the memory two cycles, and the
       assertion ``read_spacing`` forbids a read in the cycle between; the
       loader takes the strobe from the ports a cycle early so the taps
       are complete three cycles before the earliest copy
     - ``t512_lockstep`` and the locked bench on the derivative; placed and
       signed-off timing of ``mpa_part_t512`` and ``mpa_part_t512_f160``
       (release-3.1)
   * - R74
     - Strobe A, then strobe B four cycles later that replaces it, with a
       high-half write to B's word 2d waiting from A's t + 2: release 3.0
       lands the write at A's t + 2, before B's reads, and T512 with a busy
       port until A's t + 7 lands it after them, so path 0 filters dwell
       B with old taps.
     - serious
     - a waiting write is served in exactly release 3.0's cycle, ahead of
       the loader's reads, which slip
     - ``t512_lockstep``: the cycle of every write compared, pending and
       active configurations compared
   * - R75
     - Strobes accepted every three or four cycles keep T512's port busy,
       so a tap-memory access waits for the whole train where release 3.0
       answers in two cycles.
     - moderate
     - waiting reads go as soon as the port allows, and a read of a
       replaced load is dropped; a read answer comes at most two cycles
       after release 3.0's, or earlier
     - ``t512_lockstep``: trains of 50 strobes with an access inside
   * - R76
     - A write waiting in T512's extra busy cycles is lost to a core reset
       that release 3.0's loader met after the write had landed.
     - moderate
     - writes never wait longer than in release 3.0 (R74); a read that
       waits behind another read and meets a reset is lost, as
       :doc:`specification` states
     - ``t512_lockstep``: resets in loads and in accesses
   * - R77
     - The area estimate of the derivative's outline did not take off the
       registers it named, so an outline from it would miss the
       utilization window.
     - minor
     - the outline is sized from the routed cell area of the derivative's
       first layout (outline-t512), not from the estimate
     - ``make check-outline`` on the derivative (release-3.1)
   * - R78
     - The die formula and the stated base die disagree by 1.24 um in
       height, and the rounding rule is not stated.
     - minor
     - :doc:`floorplan` states the rule that the top's floorplan script
       applies: the core width rounded up to whole sites, the height from
       the aspect ratio rounded to the nearest whole row
     - ``make check-floorplan`` and ``make check-outline``
   * - R79
     - Run so-31's draw kept a mutant, bit 0 of the shifted high halves in
       the FIR's high partial sum inverted, that no one had traced, and the
       record said that the partial sums held only live bits.
     - minor
     - the mutant was run by hand (the locked bench's twelve runs and the
       unit benches pass on it) and proved equivalent to the RTL in both
       directions, since the shifted halves and the rounding constant are
       zero in bits 7 to 0 and only bits 33 to 8 of the sum are kept; the
       record of live bits in :doc:`constraints` is corrected (45 bits)
     - ``make fir-mutant-equiv`` (mutant-fir-1, mutant-fir-2; fails on a
       fault in a live bit, mutant-fir-4; ``runs/unit-proofs.rst``)
   * - R80
     - R70 rested on one attempt, the whole partition from reset, which
       ended inconclusive.
     - serious
     - a second attempt unit by unit, from reset with registers free and
       outputs compared in the same cycle: the correlator is proved equal
       to release 2.2's; the path equalizer was proved equal once, in
       1,051 s on about seven cores, and a repeat held to four cores ended
       undecided at its 20-minute budget, limited by release 2.2's 34-bit
       sum, which has no register partner in release 3.0; the lockstep
       bench ``retime_lockstep`` still runs in ``make unit-tests``
     - ``make retime-equiv`` (equiv-units-1: both units EQUIVALENT;
       equiv-units-2: correlator EQUIVALENT, path equalizer INCONCLUSIVE)
   * - R81
     - Release 3.0 moved 128 of the top's 589 pins and 180 of the
       partition's, and nothing recorded or checked pin positions between
       releases.
     - serious
     - every released level's pin positions are committed under ``pins/``,
       written from the routed DEF by ``scripts/pin_record.py``; ``make
       pin-check`` fails on any pin moved against the previous release, and
       on the derivative on any pin off the base's edge, layer or order
     - ``make pin-check`` (release-3.1), seen to fail on a moved pin and on
       a swapped pair
   * - R82
     - The top's farthest port register was 0.263 ns from the mean against
       0.28 ns, set by the tree builder's general result, with the dwell
       and monitor pipes' first gates 0.3 ns early.
     - moderate
     - at the derivative's top the gates that clock port registers are
       delayed after global route until their registers stand within
       0.05 ns before the top's mean (``flow/grt.tcl``); the base's tree is
       not rebuilt
     - ``make flat-clocks`` on the derivative (release-3.1)
   * - R83
     - The flat hold margin is +0.054 ns into the tap memory's
       ``A_ADDR[3]`` from ``u_loader.ram_addr[3]``, and the derivative
       changes that path.
     - minor
     - the derivative repairs hold into its memory's pins with the
       partition's margin of 0.1 ns; the run record gives its figure
     - release-3.1 (``runs/release-3.1.rst``)
