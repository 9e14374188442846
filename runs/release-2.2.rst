Release 2.2 run
===============

Release 2.2 is release 2.1 with ECO 2 (``PCLIP``, the drive clip status)
made on metal masks alone (``runs/eco-2.rst``). release-2.2 cloned commit
aa2f9b7 into an empty folder, with ``build/`` an empty link to a cache
folder and an empty ``HOME``, and ran ``make signoff`` there at the default
thread counts. ``make signoff`` synthesized all three levels and the ECO's
RTL, built both SG13G2 levels and then ECO 2 on the rebuilt partition, wrote
the hand-off views of both, ran the sign-off command on the four SG13G2
configurations and the sky130 reference, and ran every project check on the
base and, through ``make eco-checks``, on the ECO. A first try at 4279327
was stopped when release-2.1 showed the read-back fault fixed in aa2f9b7.

The base levels rebuilt release 2.1's layouts byte for byte (layout-22).

ECO partition
-------------

``mpa_part_eco2`` passed every check but ``record``: the record runs of the
ECO levels (so-eco2) had been partial and had not written
``timed_endpoints``. Commit c16bd6f adds that figure for both ECO levels
from runs on the same layouts. Its other checks, from release-2.2's run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  frozen       9 of 9 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  lvs          11 of 11 items passed, 891 s
   PASS  drc          3 of 3 items passed, 2407 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 255, with no bound
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL mpa_part_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table:: ECO partition against release 2.1's
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - setup, hold
     - +0.733, +0.023 ns
     - +0.730, +0.022 ns
   * - ``power_mw`` (standard cells)
     - 11.484 mW (11.289 mW)
     - 11.430 mW (11.235 mW)
   * - IR drop
     - 0.055%
     - 0.057%
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (``frozen`` keeps base layers, pins, pin order, outline,
       clock tree and the top metals)
     -
   * - nets with other wires
     - 255
     -
   * - mutants (all, control), coverage (lines, branches)
     - 28/30, 18/20; 100/100
     - 27/30, 18/20; 100/100
   * - cells after synthesis of the RTL
     - 26,141
     - 26,191
   * - compare points on random cycles (``rtl``)
     - 457 of 12,070
     - 459 of 12,058

ECO top
-------

``mpa_top_eco2`` passed every check but ``levels``, which reads the ECO
partition's failed run, and ``record``, for the same missing figure:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  frozen       4 of 4 items passed, 71 s
   PASS  slack        45 of 45 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 179 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  lvs          10 of 10 items passed, 806 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  drc          3 of 3 items passed, 2067 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mpa_part: build/signoff/mpa_part_eco2/report.json says FAIL
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL mpa_top_eco2 (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

Its figures: setup +0.654 ns, hold +0.089 ns, ``power_mw`` 53.953 mW, IR drop
0.252%, mutants 29/30 and 18/20, coverage 98.6/98.5; no top cell added,
removed or resized, and ``make eco-top-unchanged`` compares the DEF and the
GDS top cell with release 2.1's.

Base levels
-----------

``mpa_part`` and ``mpa_top`` gave SIGNOFF PASS (30 and 31 checks, lock,
goals and record compared) on release 2.1's layouts, as in release-2.1.

After the record fix
--------------------

With ``timed_endpoints`` recorded (c16bd6f), the ECO levels were signed
off again on the working build, whose ECO partition and top DEFs equal
release-2.2's byte for byte:

.. code-block:: text

   SIGNOFF PASS mpa_part_eco2: 31 passed; not applicable: rebuilt, levels, faults              (so-eco2-2)
   SIGNOFF PASS mpa_part_eco2: 31 passed; not applicable: rebuilt, levels, faults   (--release, release-2.2-eco)
   SIGNOFF PASS mpa_top_eco2: 32 passed; not applicable: rebuilt, faults            (--release, release-2.2-eco)

The release bars of the base levels are release-2.1's ``make release`` on
the same layouts (PASS, 30 and 31 checks). The console output of every run
is in ``runs/signoff/release-2.2/``.

ECO checks
----------

``make eco-checks`` in release-2.2's run, on the ECO's RTL, netlists and
views, had passed these when this record was written: ``scan-shift`` (8 +
37 chains; the four spare flops that ECO 2 uses are off the chains),
``four-state`` on the ECO's RTL, ``memory-checks`` (12 runs, ``clip_status``
among them), ``unit-tests`` (``clip_clear`` and the base's benches, three
seeds each), ``flat-timing`` (setup +0.664 ns, hold +0.088 ns),
``flat-clocks``, ``check-outline`` and ``idle-power`` on the ECO's
netlists (idle 10.503 of 85.271 mW at the slow corner, 12.32%; typical
12.31%). The checks after it (current density, read-back, spare report,
worst paths, the port and unit tables, ``eco-top-unchanged``) were still
running, so their results are not recorded here. ``eco-top-unchanged`` passed on
the same layouts in the working build.

Not covered
-----------

- ``make signoff`` at aa2f9b7 did not pass in one run: its ECO levels
  failed on the missing record figure alone, and were signed off again
  after the fix as above, not in a new clean run.
- The fast corner's idle power, the kit's stricter antenna deck and the
  density rules were not run.
