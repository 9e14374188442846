Power recovery of release 2.0
=============================

Release 2.0 keeps release 1.1's function and lowers its standard-cell power.
The plan, with the expected saving of each change, is in the specification's
section Clock gating (subsections Quiet dumps and Power). This record gives
the runs that measured and decided it. Every power figure is from
``make idle-power``: the locked testbench's workload and idle runs on the
final netlists, with parasitics, at the slow corner (1.08 V, 125 C), where
the targets are judged, and at the typical corner beside it. Memories are
reported beside the standard cells and left out of them. The activity comes
from a zero-delay simulation, so glitch power is counted in neither release.

Release 1.1, measured by unit and class (power-10, power-13)
----------------------------------------------------------

Run power-10 measured release 1.1's final netlists (the ECO partition and
top, rebuilt from commit 4072d33) with the idle-power script split by unit
and class; its tables are in the specification's section Power. Run power-13
repeated it with release 2.0's limits in the script, on release 1.1's
netlists rebuilt again from 4072d33 at eight threads (the ECO partition
routes 509,750 um2 in 32,151 cells, as in release-1.1). The figures equal
power-10's, and the check fails on all three targets, as it must on this
input:

.. code-block:: text

   idle over workload, standard cells, slow_1p08V_125C: 14.67% (limit 12.5%)
   idle over workload, standard cells, typ_1p20V_25C: 14.56% (not judged)
   idle standard cells, slow_1p08V_125C: 13.704 mW (limit 10.9 mW)
   workload standard cells, slow_1p08V_125C: 93.387 mW (limit 88.6 mW)
   MISS: idle standard-cell power at slow_1p08V_125C is 14.67% of full load (limit 12.5%)
   MISS: idle standard-cell power at slow_1p08V_125C is 13.704 mW (limit 10.9 mW)
   MISS: workload standard-cell power at slow_1p08V_125C is 93.387 mW (limit 88.6 mW)
   idle power: FAIL

First trial of the plan (power-11)
---------------------------------

A trial build with the changes of the plan, on release 1.1's partition core
and with the beam input register still behind 8 gates, gave 83.05 mW under
the workload and 8.84 mW in idle (10.64%) at the slow corner, with the
memories at 3.06 and 0.02 mW. The correlators fell from 31.52 to 24.94 mW
under the workload, the path equalizers by 3.3 mW, and the accumulator
controllers from 4.13 to 0.23 mW in idle. Those figures set the expected
savings of the specification's table. The trial's own files were not kept,
and only these figures are recorded. It decided that the plan meets all
three power targets with margin, so no further power change was made; the
work that followed was layout.

Layout trials (outline-20, top-beside-1)
----------------------------------------

The RTL of release 2.0 routes a little less cell area than release 1.1's,
which put the partition under its 52% utilization floor on release 1.1's
core. A trial layout of the final RTL at four threads (outline-20) routed
501,104 um2 of cells, from which the core is now sized (``flow/flow.mk``,
:doc:`../doc/floorplan`, section Partition outline): 1,841.28 x 763.56 um,
a partition of 1,861.44 x 786.24 um and a die of 2,264.16 x 3,394.44 um.

On the smaller die the top's global route overflowed beside the partitions,
where the columns of each partition's ``cfg_`` request copy and stage-3
butterfly were only as tall as the partition's pins. Columns at least 440,
480 and 520 um tall, in trial layouts at four threads, left 0, 6 and 0
tracks of overflow. With the beam input register on 24 gates, at the flow's
eight threads (run top-beside-1), 440 um left 0 tracks and 520 um left 4,
so 440 um is kept (``FLOW_TOP_BESIDE_HEIGHT``). The trial at 520 um with the
beam register on 8 gates had left the beam register +0.221 ns from the top's
mean at the slow corner; the split into 24 gates, each driving 8 bits
through a single buffer that the tree builder places behind it, was made
for the 0.28 ns target.

The top's hold repair margin is now 0.12 ns (release 1.1: 0.05 ns). The
trial builds signed off the top at +0.050 ns of hold, thinner than release
1.1's +0.088 ns, because the paths into the partitions start nearer their
hold limit when the partitions' registers sit closer to the top's mean.

Release 2.0 (layout-20, power-12)
--------------------------------

Run layout-20 built both levels at eight threads from the committed flow
(commit eca25f4): the partition routes 502,288 um2 in 30,960 cells (52.57%),
setup +0.645 ns and hold +0.067 ns at the router's extraction, and the top's
global route ends with no overflow. A copy of the same tree built in another
folder gave the same top DEF byte for byte. Run power-12 measured its final
netlists:

.. code-block:: text

   idle over workload, standard cells, slow_1p08V_125C: 10.52% (limit 12.5%)
   idle over workload, standard cells, typ_1p20V_25C: 10.44% (not judged)
   idle standard cells, slow_1p08V_125C: 8.709 mW (limit 10.9 mW)
   workload standard cells, slow_1p08V_125C: 82.791 mW (limit 88.6 mW)
   idle power: PASS

.. list-table:: By class, slow corner (mW)
   :header-rows: 1

   * - run
     - release
     - clock
     - sequential
     - combinational
     - leakage
     - standard cells
     - memories
   * - workload
     - 1.1 (power-13)
     - 18.104
     - 48.791
     - 26.494
     - 0.129
     - 93.387
     - 7.146
   * - workload
     - 2.0 (power-12)
     - 17.355
     - 40.017
     - 25.421
     - 0.127
     - 82.791
     - 3.061
   * - idle
     - 1.1 (power-13)
     - 6.002
     - 6.329
     - 1.376
     - 0.120
     - 13.704
     - 9.220
   * - idle
     - 2.0 (power-12)
     - 4.232
     - 3.724
     - 0.756
     - 0.119
     - 8.709
     - 0.019

.. list-table:: Typical corner (1.20 V, 25 C), standard cells and memories (mW)
   :header-rows: 1

   * - release
     - workload
     - idle
     - share
     - memories, workload and idle
   * - 1.1 (power-13)
     - 113.390
     - 16.515
     - 14.56%
     - 7.378, 10.653
   * - 2.0 (power-12)
     - 99.431
     - 10.385
     - 10.44%
     - 2.836, 0.010

.. list-table:: By unit, slow corner, the four partitions together and the top (mW)
   :header-rows: 1

   * - unit
     - workload 1.1
     - workload 2.0
     - idle 1.1
     - idle 2.0
   * - ``u_corr`` (correlators)
     - 31.520
     - 24.996
     - 1.012
     - 0.709
   * - ``u_path0`` and ``u_path1`` (path equalizers)
     - 41.248
     - 37.260
     - 0.501
     - 0.087
   * - ``u_acc`` (accumulator controllers)
     - 3.761
     - 3.659
     - 4.132
     - 0.243
   * - ``u_loader``, ``u_regs``, ``u_reset_sync`` and the partitions' own
       registers
     - 3.223
     - 3.259
     - 1.381
     - 1.371
   * - partitions' clock trunks
     - 2.715
     - 2.200
     - 2.715
     - 2.200
   * - partitions' scan and other
     - 0.038
     - 0.012
     - 0.002
     - 0.002
   * - top: beam input register
     - 0.844
     - 0.898
     - 0.012
     - 0.047
   * - top: bridge
     - 1.306
     - 1.286
     - 0.333
     - 0.251
   * - top: mixer and its gate
     - 5.891
     - 6.181
     - 0.075
     - 0.076
   * - top: monitor and dwell units
     - 1.677
     - 1.659
     - 2.472
     - 2.436
   * - top: clock trunk
     - 0.918
     - 1.067
     - 0.918
     - 1.067
   * - top: reset synchronizer, scan and other
     - 0.248
     - 0.317
     - 0.152
     - 0.224

The rows add up to the standard-cell totals of the breakdown
(``breakdown.txt`` of each run), which are within 0.01 mW of the totals of
the power report quoted above.

Where the saving came from, against the plan's expected savings: the
correlators' inferred gates (snapshot once a window, integrators every
second cycle) saved 6.5 mW under the workload, the paths' 4.0 mW, and the
quiet dumps 3.9 mW of the accumulator controllers' idle power. The
partitions' trunks lost 0.5 mW in both runs with the valid pipes off them.
The beam input register's 24 gates cost 0.05 mW under the workload and
0.035 mW in idle. The top's trunk takes 0.15 mW more and the subtree of
the mixer's gate 0.28 mW more under the workload, in a tree that now also
drives the 24 gates and reaches columns spread over a taller strip; these
were not recovered.

The memories: release 1.1's idle run drew more than its workload run
because both hold the same 70 dumps over an idle window 38% shorter, and
every idle dump read and wrote all 32 words to add zeros. In release 2.0 the
idle run's dumps are all quiet, so the accumulator memories see no access
(``A_MEN`` duty 0.00), and ``A_REN`` now follows ``A_MEN``, which took the
tap memories' read-mode clock energy away (``A_REN`` duty from 1.00 to 0.00
in the tap memories under the workload). The memory figures rest on the
Liberty's conditions weighted by independent pin duties and are estimates.

Other margins of layout-20 against release 1.1, from ``make flat-clocks``,
``make flat-timing`` and ``make check-outline`` on its hand-off views:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0 (layout-20)
   * - flat setup, hold
     - +0.736, +0.069 ns
     - +0.736, +0.088 ns
   * - flat skew and insertion at slow
     - 0.557, 2.729 ns
     - 0.449, 2.779 ns
   * - port register farthest from its level's mean, slow, typical, fast
     - +0.2999, 0.171, 0.094 ns (beam input)
     - -0.2275, -0.1234, -0.0630 ns (``u_part0/drive_data[11]``)
   * - partition utilization
     - 52.43%
     - 52.57%
   * - partition, die
     - 1.482, 7.769 mm2
     - 1.464, 7.686 mm2

Insertion at the slow corner is 0.05 ns longer than release 1.1's, leaving
2.32 ns to the limit of 5.1 ns: the latest register is the mixer's
``u_mix12.add_q[3][1]`` behind ``u_mixer_gate``, and the top's registers'
mean arrival after routing moved from 2.319 to 2.472 ns
(``reports/route_tree.rpt``), while the spread of all registers fell by
0.108 ns. The tree builder balanced the top's sinks later than in release
1.1; the cause inside the builder was not isolated. The port register
farthest from its level's mean is now a partition's drive register, which
the top's port budgets count as one of its own, early by 0.2275 ns.

Sign-off of layout-20 (so-20)
-----------------------------

The sign-off command gave SIGNOFF PASS on both levels, with the goals of
release 2.0 and the figures recorded (``--record``): ``mpa_part`` with 29
checks and ``mpa_top`` with 30 (levels and goals included). The sky130
reference passed its scope and its early run, and every project check
passed on layout-20's databases and views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0 (so-20)
   * - partition setup, hold
     - +0.736, +0.058 ns
     - +0.678, +0.067 ns
   * - top setup, hold
     - +0.834, +0.088 ns
     - +0.751, +0.097 ns
   * - sign-off ``power_mw``, partition (standard cells), top
     - 13.518 (12.573), 61.799 mW
     - 10.816 (10.621), 51.381 mW
   * - IR drop, partition, top
     - 0.060%, 0.197%
     - 0.037%, 0.373%
   * - current density, worst
     - 0.287 of the limit
     - 0.340 of the limit
   * - mutants, partition (all, control), top
     - 27/30, 20/20; 29/30, 20/20
     - 27/30, 18/20; 29/30, 18/20
   * - coverage, partition, top (lines, branches)
     - 100/100, 98.5/98.5
     - 100/100, 98.6/98.5
   * - sky130 estimate at 80 MHz, setup, hold
     - +1.448, +0.034 ns
     - +1.181, +0.034 ns

Margins thinner than release 1.1's, and why:

- Partition setup, +0.678 against +0.736 ns. The worst path is now a port
  path, the register block's answer register ``u_regs.cfg_rdata[9]`` to
  the output ``cfg_rdata[9]``. The register was placed at x = 973 um, near
  the units that it reads, 973 um from its pin on the west edge, and the
  answer takes 1.01 ns through two inverters and the output buffer. The
  partition's worst internal path is no worse than release 1.1's.
- Top setup, +0.751 against +0.834 ns. The worst path is inside the
  mixer, ``u_mix12.pre1_q[1]`` to ``u_mix12.word_q[5][13]``. The launching
  register sits on a late branch of the mixer's gated subtree (a
  ``sg13g2_buf_4`` driving 149 fF at a slew of 0.25 ns), 0.455 ns after the
  capturing register, 0.27 ns after reconvergence pessimism. The same
  branch holds the latest register of the die, so flat insertion is
  0.05 ns longer too (2.779 against 2.729 ns, limit 5.1 ns), while the
  spread of all registers fell from 0.557 to 0.449 ns.
- IR drop at the top, 0.373% against 0.197% (limit 1.5%), and current
  density, 0.340 against 0.287 of the kit's limit. The drop peaks where
  it did in release 1.1, on the west edge at y = 1,950 um, where the clock
  tree's root buffers, the mixer's gate and the beam input register's
  gates stand together (``ir/VDD.voltage.csv`` of both runs; release
  1.1's top was run again with ``--only ir`` for this, run ir-21). Release
  2.0 puts the beam register's 24 gates and a buffer behind each there, in
  place of one gate and its subtree, and the peak rose from 2.36 to
  4.48 mV. The worst current density is on the Metal1 supply pin of a
  clock leaf buffer in the same spot.
- Mutants in control logic, 18 of 20 at both levels (release 1.1: 20 of
  20), above the 70% bar. The draws changed with the RTL. The partition's
  two survivors are in ``doc/testbench.rst`` (section Survivors of release
  2.0's control draw). The top's draw differs and its survivors are listed
  in ``runs/release-2.0.rst``.
- The sky130 reference's setup estimate, +1.181 against +1.448 ns at
  80 MHz (not in release 1.1's margin table), on ``u_part3.mix_valid_q``
  to ``u_part3.u_path0.fir_low[1][13]``; the estimate has ideal clocks and
  no wires, and the cause of the change was not isolated.

