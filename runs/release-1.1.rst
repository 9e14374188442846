Release 1.1 run
===============

Release 1.1 is commit 4072d33: release 1.0 with functional ECO 1
(``runs/eco-1.rst``) and the buffered sky130 reference
(``runs/sky130-buffer.rst``). release-1.1 cloned it into an empty folder,
with ``build/`` an empty link to a cache folder and an empty ``HOME``, and
ran ``make signoff`` and then ``make release`` there at ``THREADS=8``.
``make signoff`` rebuilt release 1.0 from the RTL to GDS, built the ECO's
patched sources, synthesis and layout on release 1.0's routed partition,
wrote the hand-off views of both releases, ran the sign-off command on the
four SG13G2 configurations and the sky130 reference's scope, and ran every
project check and report on the layouts of both releases. It exited 0 after
81 min 0 s. ``make release`` then ran the sign-off command with the
release bars on the four configurations, on the same databases, and exited
0 after 28 min 21 s. Every configuration passed every check there, the
lock and the record included. At a release of over 10,000 cells the command
leaves out the kit's extra DRC rules, which the runs of ``make signoff`` had
included and passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_part_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mpa_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 9 passed; not run: coverage, mutants, ...
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 4 passed; not applicable: placement; not run: design, ...
   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults                  (--release)
   SIGNOFF PASS mpa_part_eco1: 31 passed; not applicable: rebuilt, levels, faults            (--release)
   SIGNOFF PASS mpa_top_eco1: 32 passed; not applicable: rebuilt, faults                     (--release)

Every run compared the lock, and every SG13G2 run compared its recorded
figures (``runs/signoff.csv``). CI (``.ci/run``) passed on a separate clean
clone of the same commit with an empty ``HOME`` in 19 min 39 s, run beside
this one at a lower priority. The sky130 reference is synthesis-only, so
its verdicts are PARTIAL by design; its scope passed on the buffered
netlist, with 89,959 cells.

Release 1.0 repeated
--------------------

The release 1.0 levels rebuilt in this run gave release-1's figures: setup
+0.7362 ns and hold +0.0576 ns in the partition, +0.8339 ns and +0.0876 ns at
the top, 27,514 and 7,337 cells after synthesis, idle power 14.68%, flat
timing +0.736 and +0.069 ns, skew 0.557 ns and insertion 2.729 ns, and
utilization 52.42%.

Margins before and after the ECO
--------------------------------

.. list-table::
   :header-rows: 1

   * - margin
     - release 1.0
     - release 1.1
   * - partition setup, slow (sign-off)
     - +0.7362 ns
     - +0.7359 ns
   * - partition hold, fast (sign-off)
     - +0.05763 ns
     - +0.05762 ns
   * - top setup and hold (sign-off)
     - +0.8339 ns, +0.0876 ns
     - +0.8339 ns, +0.0876 ns
   * - flat setup and hold (``make flat-timing``)
     - +0.736 ns, +0.069 ns
     - +0.736 ns, +0.069 ns
   * - idle over full load, slow (limit 15%)
     - 14.68%
     - 14.67%
   * - IR drop, partition and top (limit 1.5% a level)
     - 0.0599%, 0.197%
     - 0.0596%, 0.197%
   * - current density, worst share of the DC limit
     - 0.287
     - 0.287
   * - partition utilization, routed (52% to 53%)
     - 52.42%
     - 52.43%
   * - beam port register from the top's mean clock (limit 0.3 ns)
     - +0.2999 ns
     - +0.2999 ns
   * - skew and insertion, slow (flat)
     - 0.557 ns, 2.729 ns
     - 0.558 ns, 2.729 ns
   * - partition wire length
     - 1,562,924 um
     - 1,568,925 um

The ECO's own figures: 167 cells added, 166 removed, none resized or moved,
443 nets with other wires, pins, pin order, outline and clock tree
unchanged (``mpa_part_eco1``, frozen); the top's ports, netlist, clock tree
and logic unchanged (``mpa_top_eco1``, frozen), and its DEF and the top
cell of its GDS equal release 1.0's (``make eco1-top-unchanged``).

Port registers from the mean clock
----------------------------------

``make flat-clocks`` now judges the specification's 0.3 ns between each port
register's clock and the mean arrival of its level at every corner, on both
releases. Both gave the same figures (``mpa_top``: +0.2999 ns slow, +0.1708
ns typical, +0.0935 ns fast, all at the beam input register; ``mpa_part``:
0.0899 ns at worst). The check was first run on release 1.0's views (run
clocks-7), where the slow figure equalled the sign-off report's to 0.1 fs,
and was seen to fail on a copy of the sessions with one arrival moved by
0.45 ns, on a session file cut short, on a missing file and on sessions with
no register marked as a port register.

Not covered
-----------

The DRC deck's density rules were not run, and no fill is laid. The kit's
stricter antenna deck is not part of ``make signoff``; run antenna-strict-2
took it over release 1.1's top GDS, which equals this run's byte for byte,
and it found no marker (24 min). Release 1.0's testbench on the ECO
netlist (``make eco1-bench-r10``) is not part of ``make signoff``; its one
recorded run is in ``runs/eco-1.rst``.
