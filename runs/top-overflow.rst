Top global route without overflow
=================================

Run route-4 left the top's global route 6 tracks over the derated capacity
at the mixer's south edge, and the reset synchronizers of the APB slave were
still written inline rather than behind a wrapper. With both reset
synchronizers in ``reset_sync_cell`` (commit 1acd244) the top's layout moved
enough that its global route ended 12 tracks over, now along the mixer's
north edge, and the route stage refused it:

.. code-block:: text

   FLOW-ERROR: global route left an overflow of 12 tracks, 0 gcell edges short of tracks

Runs route-5 to route-11 found the causes and closed them. Every run is at
``THREADS=8``, and each changes only the top. The partition's routed DEF
stayed byte for byte that of route-4 throughout.

Cause
-----

Cell density around the mixer was counted from the global-route DEF of
route-5. Inside the mixer's region it was 0.52. In the 29 um below the
region it was 0.64 to 0.74, and 0.49 to 0.59 above it, against 0.11 to
0.20 elsewhere in the strip. The cells there belonged to no region: about
50 clock leaf buffers on each side, 62 to 88 repeaters, fan-out and slew
buffers, and 34 to 36 antenna diodes. Only 14 clock leaf buffers were
inside the mixer. Cells of no region are kept out of the regions, so the
tree's leaf buffers and repair's repeaters for the mixer's registers sat at
its edges, and their nets crossed the edge. Of the 184 nets on the ten
overflowing edges of route-5, 104 were repair-buffer nets and 35 clock
nets.

The diodes at the edges were those that stand in for the partitions'
antenna figures. They are created at a partition pin or at a gate fed by a
partition, joined no region, and were legalized out of the region beside
the pins, up to 150 um away. In route-8 one of them joined its net only
through Metal5, and the sign-off antenna check failed on it (route-8, the
same layout as route-7):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net296 on Metal4 at u_part1/scan_in[7] (ratio 303.35, at most 200.00)

The router's own check had passed the same net.

Fix
---

- At the top, a new cell within 30 um of a region joins it when everything
  it drives is in that region, clock nets included, and an antenna diode
  when the gates on its net are (``REGION_JOIN = loads``,
  ``flow/common.tcl``). Diodes from the antenna repair are joined too. The
  partition keeps the rule that every cell a new cell touches must be in
  the region, and its layout is unchanged.
- Without the 30 um reach (route-6), a slew buffer on ``scan_in[36]`` was
  pulled 3.3 mm into the bridge's region, and the port buffer before it
  drove 438.7 fF against the limit of 300 fF.
- Each diode at a partition joins its gate's region, or the region within
  30 um of its partition pin, and is legalized there (``flow/grt.tcl``).

The views are now extracted with the via resistances of the technology LEF
(20 ohms a cut on Via1 to Via4), where the platform's wire settings give a
tenth of that. The first attempt (commit 6087efc) read the values back from
the database, which already held the platform's, and changed nothing. Read
from the LEF file (commit f40ba30), they changed the partition's timing
views, which the top is built from, and the top's global route of route-10
ended 1 track over on a gcell column at x 172.8 um under a TopMetal1 strap.
The strap's via stack to the rails takes 7 of the column's 20 upright
tracks, and such columns held 2 of route-5's overflowing edges and 1 of
route-6's. The top's TopMetal1 straps now stand at 151.2 um, twice the
TopMetal2 pitch (``flow/pdn_mpa_top.tcl``), which raised the top's IR drop
from 0.133% to 0.197% against 1.5%.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - first route
     - final route
     - result
   * - route-4
     - 34d7e03
     - before
     - 1
     - 6
     - routed clean; so-full-4 passed
   * - route-5
     - 1acd244
     - reset synchronizers behind ``reset_sync_cell``
     - 7
     - 12
     - route stage refused
   * - route-5, region fill 0.45
     - 1acd244
     - regions sized for 45% fill
     - 14
     - 10
     - not pursued
   * - route-5, strip 350 um
     - 1acd244
     - west strip 350 um (die 2,284.32 x 3,424.68 um)
     - 13
     - 29
     - not pursued
   * - route-6
     - b9cb6fe
     - new cells join the region of their loads
     - 3
     - 3
     - routed clean; electrical failed on ``input1747/X``
   * - route-7
     - 6087efc
     - joins only within 30 um of the region
     - 2
     - 1
     - routed clean
   * - route-8
     - f51c201
     - none that reached the layout (via values read from the database)
     - 2
     - 1
     - routed clean; antenna failed on ``net296``
   * - route-9
     - bab4400
     - diodes join the region beside their pin
     - 2
     - 0
     - routed clean; antenna, electrical and slack pass
   * - route-10
     - f40ba30, straps at 75.6 um
     - partition views extracted with the LEF's via resistance
     - 5
     - 1
     - routed clean
   * - route-11
     - f40ba30
     - the top's TopMetal1 straps at 151.2 um
     - 2
     - 0
     - routed clean; antenna, grid, electrical, slack and IR pass

A global route with 100 rounds in place of 50, and one with
``-critical_nets_percentage 0``, were tried on the database of route-4. Both
ended 7 tracks over, as the default did on that database, because the
router ends its rounds once every edge has real tracks free. The region
fill and strip width were not pursued, because the overflow moved rather
than fell.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-11
   * - top global route, final overflow
     - 6 tracks
     - 0
   * - top setup slack, sign-off, slow corner
     - +0.803 ns (so-full-4)
     - +0.834 ns
   * - top hold slack, sign-off, fast corner
     - +0.077 ns (so-full-4)
     - +0.088 ns
   * - top IR drop
     - 0.133% (so-full-4)
     - 0.197%
   * - top cells (less fill)
     - 11,595
     - 11,523
   * - top cell area
     - 218,873 um2
     - 218,031 um2
   * - router violations
     - 0
     - 0

The route-11 sign-off figures are those of a partial run of the sign-off
command (antenna, grid, electrical, slack and IR) on its layout. The whole
runs are recorded in ``runs/signoff-runs.rst``. The flow's own report after
routing now times the layout mode, in which ``scan_en`` is free at the core
clock, with the LEF's via resistance, so its worst path (``scan_en`` into
``u_part3``, +0.347 ns) is not one that sign-off times in either mode.
