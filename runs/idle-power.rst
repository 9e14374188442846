Idle power
==========

``make idle-power`` runs the testbench's idle run (beams off, monitor
streaming, dwell strobes continuing, APB idle) and its workload run on the
routed netlists, with cell models from the kit's Liberty, and reports the
standard-cell power of each over its steady window. The activity of each run
is read at the slow corner (1.08 V, 125 C), where the limit of 15% is judged,
and at the typical corner beside it, each with its own Liberty and SPEFs.
Memories are left out of both figures. Runs up to power-3 were measured at
the typical corner alone.

power-1
-------

On the first routed design (commit 41730b6) idle power was 36.8% of full
load:

.. code-block:: text

   idle over workload, standard cells: 36.8% (limit 15%)
   idle 55.7 mW: each partition 13.9 mW (clock buffers 3.6, configuration
   loader 3.06, accumulator controller 2.52, memories 2.66); the top about
   10.9 mW

The only clock gates were the three coarse ones in each partition and the
mixer's. The loader's and accumulator's capture rows took the memory's read
data every cycle, and pending, holding, write-data and window registers were
clocked every cycle with nothing to load.

power-2
-------

Synthesis now gates every bank of 8 bits or more that shares an enable, on
``sg13g2_slgcp_1``, outside the units behind a coarse gate; the scan stage
ties each gate's test enable to ``scan_en``. The capture rows load only in the
cycle after a read of their memory, from a registered read flag, and the
partition's request fields load on ``cfg_req``. The partition has 134 inferred
gates, and 191 of its 3,702 registers remain on the ungated trunk. The first
build of the top then overflowed its global route by 12 tracks beside the
partitions (``capacity:20 usage:22``), which a stage-3 column twice as wide
cured (4 tracks, no router violation).

.. list-table::
   :header-rows: 1

   * - run
     - workload (mW)
     - idle (mW)
     - idle share
   * - power-1
     - 151.5
     - 55.7
     - 36.8%
   * - power-2
     - 125.2
     - 28.4
     - 22.7%

In power-2 each partition's standard cells take about 4.3 mW in idle, half
of it the clock trunk up to the 137 gates that sit on it (2.0 mW); the top's
own take about 11 mW: clock tree 3.2, monitor pipes 2.7 (moving monitor data,
which the idle run requires), APB bridge 2.2, beam input register 1.1, dwell
unit 0.8. Synthesis inferred no gate at the top ("0 clock gates ... no gate
for 49 bits in small sets and 51 with a late or untimed enable"). The target
was still missed.

The workload figure fell with the gates too, so the share is computed
against the gated design's own full load.

power-3
-------

Gating moved toward the roots (commits dbf1325 to d10f569): coarse gates on
the configuration loader and the accumulator controller in each partition,
and on the bridge's core side at the top, each open while its reset is
asserted and while its unit has work; the top's beam, monitor and dwell input
data and the distribution pipes load through gates of their own valid. The
first build showed the accumulator's gate closing with the memory's enable
and write still set after a dump, so the memory rewrote one word every cycle
(``u_acc.ram_cs`` high for 97% of the idle run, the memory at 5.49 mW in
place of 2.49); the enable now keeps the gate open for the edge after the
last write.

.. list-table::
   :header-rows: 1

   * - run
     - workload (mW)
     - idle (mW)
     - idle share
   * - power-2
     - 125.2
     - 28.4
     - 22.7%
   * - power-3
     - 114.6
     - 16.3
     - 14.2%

.. code-block:: text

   idle over workload, standard cells: 14.2% (limit 15%)
   idle power: PASS

What is left in idle: each partition's clock trunk (1.09 mW), its
accumulator controller (0.62 mW, open about half the time because the
correlator still dumps while the monitor streams), the top's tree
(1.82 mW) and the four monitor pipes (1.62 mW), whose data moves every second
cycle. The margin is 0.8 points. Memories are left out of both figures; in
idle they take 10.7 mW. A mutant that dropped the memory enable from the
accumulator gate's enable would change only power, and no test watches it.

power-4
-------

The requirement's targets hold at the slow corner, so the check is now judged
there (commit 54fdc78). The netlists are those of power-3, from the last
full build. Switching activity does not depend on the corner, so each run is
simulated once and its SAIF is read with each corner's Liberty and SPEFs. The
simulation now takes the clock gate's model from ``tests/models``, the one
that the scan-shift check also reads, and the typical figures equal
power-3's to the microwatt.

.. code-block:: text

   slow_1p08V_125C (1.08 V, 125 C):
     workload: ... standard cells 94.470 mW (clock 18.777, sequential 48.917,
       combinational 26.778, leakage 0.129), memories 7.146 mW left out
     idle: ... standard cells 13.530 mW (clock 5.797, sequential 6.256,
       combinational 1.479, leakage 0.120), memories 9.220 mW left out
   idle over workload, standard cells, slow_1p08V_125C: 14.32% (limit 15%)
   idle over workload, standard cells, typ_1p20V_25C: 14.21% (not judged)
   idle power: PASS

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - workload (mW)
     - idle (mW)
     - idle share
   * - power-3
     - typical
     - 114.62
     - 16.28
     - 14.2%
   * - power-4
     - typical
     - 114.62
     - 16.28
     - 14.21%
   * - power-4
     - slow
     - 94.47
     - 13.53
     - 14.32%

At 1.08 V the dynamic power of both runs falls to 0.82 of its typical value,
and without leakage the share is 14.21% at the slow corner against 14.18% at
the typical one. Leakage does not fall with activity, and at 125 C it is
0.12 mW in idle (0.03 mW at 25 C), so it adds 0.11 points to the share at the
slow corner and 0.03 at the typical one. The margin at the slow corner is
0.68 points.

The check was seen to fail on bad input twice: with the partition's slow SPEF
missing it stops before the simulation (``MISS: ...
mpa_part_slow_1p08V_125C.spef does not exist``), and with the limit lowered to
14.25% in a copy of the script it fails at the slow corner although the
typical figure is under it. The activity comes from a zero-delay simulation,
so glitch power is counted at neither corner.
