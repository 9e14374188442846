First pass to GDS
=================

Run route-1 (commit 2624bc0) took both levels from placement through the
clock tree, global and detailed routing, antenna repair, fill and the GDS
merge, and wrote the partition's views from its routed database. Figures are
the flow's own at the slow corner with slow and fast Liberty loaded together.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - worst hold (ns)
     - overflow
     - router violations
     - cell area (um2)
     - cells
   * - mpa_part
     - cts
     - +0.775
     - +0.100
     -
     -
     - 515,337
     - 33,221
   * - mpa_part
     - grt
     - +0.712
     - +0.093
     - 0
     -
     - 517,989
     - 33,590
   * - mpa_part
     - route
     - +0.750
     - +0.089
     -
     - 0
     - 517,995
     - 33,591
   * - mpa_top
     - cts
     - +0.415
     - +0.050
     -
     -
     - 214,651
     - 11,120
   * - mpa_top
     - grt
     - +0.712
     - +0.054
     - 0
     -
     - 220,486
     - 12,141
   * - mpa_top
     - route
     - +0.707
     - +0.050
     -
     - 0
     - 220,486
     - 12,141

Clock tree
----------

In the partition the three coarse gates were moved to the centre of the
registers that each drives and are reached at 0.36 to 0.49 ns. Registers
arrive at 1.152 to 1.318 ns at the slow corner, and no port register is
behind a gate. The top's trunk reaches the partitions' clock pins at 0.550 to
0.561 ns; with the partition's own 1.26 ns from its routed view, partition
registers arrive within 16 ps of the top's mean at both corners. Flat
insertion is about 1.9 ns against the 5.1 ns limit. A first tree with a
buffer forced every 150 um gave paths of 21 to 38 cells and 4.3 ns of
latency at the top, so that setting was dropped.

Sign-off on the routed levels
-----------------------------

The first ``signoff run --only slack,electrical,clocks`` on the partition
failed one item:

.. code-block:: text

   FAIL electrical port_buffers: 112 ports meet logic with no buffer or pad
        between: cfg_rdata[16] ...

Placement now buffers every switching port. At the top this needed a column
of rows east of the partitions for the drive bus's port buffers, the nets
from each partition pin to its port buffer held from later repair (hold
buffers had landed in the channels and the global route overflowed by
10,694 tracks), and the bridge's per-partition request registers released
from the north band. The second runs passed:

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - port skew (ps)
     - clock skew (ps)
     - clock slew (ps)
   * - mpa_part
     - +0.666
     - +0.077
     - 55
     - 119
     - 58
   * - mpa_top
     - +0.644
     - +0.048
     - 52
     -
     - 73

Open after this run: the top's grid warned that about ten TopMetal1 to
TopMetal2 vias at the edge of ``u_part1`` were not placed; the stricter
antenna deck was not run on the top's GDS; the detailed router may start
with up to 10 tracks of overflow over the derated capacity, which this run
did not use.
