Release 3.0 run
===============

Release 3.0 is one new layout of both levels, on release 2.1's die and
outline, signed off at the standard grade (137.5 MHz) and the fast grade
(160 MHz). It merges ECO 2 into the sources, retimes the paths that failed
at 6.250 ns (``runs/speed-grade.rst``), and carries the corrected spare
cells. release-3.0 cloned commit 5fc232d into an empty folder beside the
locked limits, with ``build/`` an empty link to a cache folder and an empty
``HOME``, and ran ``make signoff`` there at the default thread counts
(``THREADS=8`` for the layout, 6 for the checks), beside CI run ci-15 for
its first half hour, and then ``make release`` on its databases.

``make signoff`` exited 0 after 62 min 47 s (3,767 s). It synthesized the
three levels, built both SG13G2 levels, wrote both grades' hand-off views,
ran the sign-off command on the four SG13G2 levels and the sky130
reference, and ran every project check and report; no step failed.
``make release`` then ran the release bars on the four levels, one
process a level side by side: mpa_part 12 min 41 s, mpa_part_f160 13 min 10 s, mpa_top 14 min 46 s and mpa_top_f160 14 min 43 s, each SIGNOFF PASS (30, 30, 31 and 31 checks).

Two tries came before it, and neither is counted:

- release-3.0-try1, at 68f50f1 beside CI run ci-14, was cut off when its
  machine was shut down, after SIGNOFF PASS on the four levels and 12 of
  the project checks; its build was lost with the machine.
- release-3.0-try2, at 383e7c2 (68f50f1 with the plan documents), ran
  ``make signoff`` to its end in 78 min 33 s. Every sign-off run and project
  check passed but ``make port-record``, which failed on the spare
  clusters' clock gates (``spare_0_1_slgcp_1_0`` and ``spare_0_3_slgcp_1_0``
  first): it knew clock gates only from the ``clock_gate`` wrapper and from
  synthesis. Commit 5fc232d counts them apart, in the routed netlists
  only; on try2's build the fixed check passed, and it fails on a renamed
  spare gate and on a spare-named gate in a synthesized netlist.

The routed DEFs and GDS files of both levels equal layout-31's byte for
byte (md5 ``6b4e0590`` and ``633ad1e2`` for the partition, ``f2252d30`` and
``98a173ea`` for the top), so the record runs rec-31 and the whole
partition runs so-31 describe the same layouts. The console output of each
sign-off run is in ``runs/signoff/release-3.0/``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_part_f160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mpa_top_f160: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 9 passed; not run: ...
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 4 passed (early run on the netlist); not run: ...
   scan-shift: PASS
   four-state: PASS (RTL in rtl)
   memory-checks: every run passed (test=clip_status the last)
   unit-tests: every bench and seed passed (retime_lockstep seed 3 the last)
   flat timing: PASS, flat clocks: PASS (standard grade)
   outline: PASS
   idle power: PASS (standard grade: 11.80%, 10.182 of 86.288 mW)
   sky130 timing: PASS on build/handoff/mpa_top_sky130/mpa_top_sky130.v
   spare report: pass
   flat timing: PASS, flat clocks: PASS (fast grade)
   idle power: PASS (fast grade: 12.18%, 11.806 of 96.925 mW)
   antenna-strict: PASS (0 violations in 31 rules on the top GDS, partitions merged)
   port-record: PASS
   current density: PASS (worst overall 0.381, mpa_top_f160 VSS Metal1)
   views-readback: PASS (standard grade), views-readback: PASS (fast grade)
   signoff: no step failed

The reports ``cut-demand``, ``unit-table`` and ``worst-paths`` ran and
printed their tables.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - fast grade 3.0
     - standard grade 3.0
     - release 2.2
   * - partition setup, hold
     - +0.117, +0.054 ns
     - +0.732, +0.054 ns
     - +0.733, +0.023 ns
   * - top setup, hold
     - +0.507, +0.104 ns
     - +1.289, +0.104 ns
     - +0.654, +0.089 ns
   * - flat setup, hold
     - +0.117, +0.054 ns
     - +1.139, +0.054 ns
     - +0.664, +0.088 ns
   * - flat skew, insertion; farthest port register
     - 0.514, 2.793 ns; 0.263 ns
     - the same tree
     - 0.345, 2.560 ns; 0.168 ns
   * - ``power_mw`` (typical), partition and top
     - 12.787 mW, 60.207 mW (goals 14.93, 68.22)
     - 11.542 mW, 54.315 mW (goals 12.83, 58.63)
     - 11.484 mW, 53.953 mW
   * - idle and workload standard cells, slow corner
     - 11.806 and 96.925 mW, 12.18% (typical 12.16%, fast 12.04%)
     - 10.182 and 86.288 mW, 11.80%
     - 10.503 and 85.271 mW, 12.32%
   * - partition utilization
     - 52.95%
     - the same layout
     - 52.64%
   * - partition IR drop
     - 0.051%
     - 0.044%
     - 0.055%
   * - current density, worst against the kit's limit
     - 0.119 (partition), 0.381 (top, VSS on Metal1 at ``fanout3030``)
     - 0.102, 0.339 (the same pin)
     - 0.135 on the ECO partition (density-eco2), 0.362 at the top (release-2.1; release 2.2 kept release 2.1's top)
   * - stricter antenna deck, top GDS with the partitions merged
     - 0 violations in 31 rules (the same GDS at both grades)
     - the same
     - not run
   * - mutants, general and control draws
     - 28 of 30, 18 of 20 (partition); 29 of 30, 18 of 20 (top)
     - the same runs
     - 28 of 30, 18 of 20; 29 of 30, 18 of 20

Not run, or not covered
-----------------------

- The retimed partition has no sequential equivalence proof against
  release 2.2's function: equiv-30 ended INCONCLUSIVE in both directions.
  The lockstep bench ``retime_lockstep`` of ``make unit-tests`` stands in
  (unit-4, and again in this run); sign-off's ``equiv`` and ``rtl`` compare
  release 3.0's netlists with release 3.0's RTL, 419 of the partition's
  12,349 compare points on 20,000 random cycles.
- The sky130 reference is synthesis-only: SIGNOFF PARTIAL by design, with
  its timing at 80 MHz an estimate (``make sky130-timing``).
- The DRC deck's density rules were not run; they are left to the chip's
  fill. The release bars' DRC did not run the kit's extra rules at any
  level, as the command notes for a release of over 10,000 cells; the
  sign-off runs of ``make signoff`` give no such note.
- Power rests on activity from runs without cell delays, so glitch power is
  not counted at either grade.
- The fast grade's binning is a test clock of 6.250 ns on the same part
  (``doc/integration.rst``); no test program was written or run.
- The read-back leaves out what the README lists under Hand-off views.
