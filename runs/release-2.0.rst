Release 2.0 run
===============

Release 2.0 is commit 5e7d501: release 1.1's function with the power
recovery of ``runs/power-recovery.rst``. release-2.0 cloned it into an
empty folder, with ``build/`` an empty link to a cache folder and an empty
``HOME``, and ran ``make signoff`` and then ``make release`` there at the
default thread counts (``THREADS=8`` for the layout, 6 for the checks).
``make signoff`` synthesized all three levels, built both SG13G2 levels from
the RTL to GDS, wrote the hand-off views, ran the sign-off command on
``mpa_part``, ``mpa_top`` and the sky130 reference's scope and early run, and
ran every project check and report. It exited 0 after 76 min 45 s.
``make release`` then ran the sign-off command with the release bars on both
SG13G2 levels, on the same databases, and exited 0 after 22 min 38 s. Every level passed every check there, the lock
and the record included. At a release of over 10,000 cells the command
leaves out the kit's extra DRC rules, which the runs of ``make signoff`` had
included and passed.

A first try at commit 7a98ea3 was stopped after its partition run (SIGNOFF
PASS, 30 checks, record compared), because CI had failed on that commit in
its reset-structure check (ci-10). Commit 5e7d501 changes only that check,
which ``make signoff`` does not run, and docs and records; the try's routed
DEFs equalled layout-20's byte for byte, as did this run's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 9 passed; not run: coverage, mutants, ...
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 4 passed; not applicable: placement; not run: design, ...
   signoff: no step failed
   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

Every run compared the lock, and every SG13G2 run compared its recorded
figures (``runs/signoff.csv``, written by so-20). The sky130 reference is
synthesis-only, so its verdicts are PARTIAL by design. The console output of
each sign-off run is in ``runs/signoff/release-2.0/``.

Figures
-------

The routed DEFs of both levels equal those of layout-20 byte for byte, and
every figure below equals so-20's and the project checks' on layout-20.

Sign-off (release 1.1 from release-1.1 beside):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1
   * - partition setup, hold
     - +0.678, +0.067 ns
     - +0.736, +0.058 ns
   * - top setup, hold
     - +0.751, +0.097 ns
     - +0.834, +0.088 ns
   * - ``power_mw`` (typical, sign-off's workload), partition and top
     - 10.816 mW (standard cells 10.621 mW), 51.381 mW
     - 13.518 mW (12.573 mW), 61.799 mW
   * - goals: ``power_mw`` at most 12.83 and 58.63 mW, partition standard
       cells at most 11.93 mW, dies at most 1.52 and 7.8 mm2
     - all met
     - not set
   * - IR drop, partition and top
     - 0.037%, 0.373%
     - 0.060%, 0.197%
   * - mutants, partition (all, control) and top
     - 27/30, 18/20; 29/30, 18/20
     - 27/30, 20/20; 29/30, 20/20
   * - coverage, lines and branches, partition and top
     - 100/100, 98.6/98.5
     - 100/100, 98.5/98.5
   * - cells after synthesis, partition and top
     - 26,191, 7,262
     - 27,438, 7,337
   * - partition, die
     - 1,861.44 x 786.24 um (1.464 mm2), 2,264.16 x 3,394.44 um (7.686 mm2)
     - 1.482 mm2, 7.769 mm2
   * - sky130 reference, cells, bench, gatesim, estimate at 80 MHz
     - 89,464, 15 of 15, 22 of 22, setup +1.181 ns, hold +0.034 ns
     - 89,959, 13 of 13, 18 of 18, +1.448 ns, +0.034 ns

Power (``make idle-power``, slow corner unless named):

.. code-block:: text

   idle over workload, standard cells, slow_1p08V_125C: 10.52% (limit 12.5%)
   idle over workload, standard cells, typ_1p20V_25C: 10.44% (not judged)
   idle standard cells, slow_1p08V_125C: 8.709 mW (limit 10.9 mW)
   workload standard cells, slow_1p08V_125C: 82.791 mW (limit 88.6 mW)
   idle power: PASS

The memories drew 3.061 mW under the workload and 0.019 mW in idle at the
slow corner (release 1.1: 7.146 and 9.220 mW). The split by unit and class
is in ``runs/power-recovery.rst``; this run's breakdown equals power-12's.

Margins of the other checks: flat setup +0.736 ns and hold +0.088 ns; flat
skew 0.449 ns and insertion 2.779 ns at the slow corner; port registers at
most 0.2275 ns from their level's mean (slow), 0.123 ns (typical) and
0.063 ns (fast), against 0.28 ns; utilization 52.57%; channels 22.68 um;
current density 0.340 of the kit's limit. Margins thinner than release
1.1's have their causes in ``runs/power-recovery.rst``, section Sign-off of
layout-20.

Worst paths
-----------

.. code-block:: text

   mpa_part setup: +0.678 ns, u_regs.cfg_rdata[9]$_DFFE_PP0P_ to cfg_rdata[9], slow_1p08V_125C, func
   mpa_part hold: +0.067 ns, scan_in[7] to u_loader.capture[1]$_DFFE_PP0P_, fast_1p32V_m40C, func
   mpa_top setup: +0.751 ns, u_mix12.pre1_q[1]$_DFF_P_ to u_mix12.word_q[5][13]$_DFF_P_, slow_1p08V_125C, func
   mpa_top hold: +0.097 ns, u_dwell.u_pipe_part0.valid[2]$_DFF_PP0_ to u_bridge.u_cfg_master.response_rdata[24]$_DFFE_PP_, fast_1p32V_m40C, func

Project checks
--------------

Every project check of ``make signoff`` passed: ``scan-shift`` (8 chains
of the partition and 37 of the top), ``four-state``, ``memory-checks``
(eleven runs), ``unit-tests`` (two benches, three seeds each),
``flat-timing``, ``flat-clocks``, ``check-outline``, ``idle-power``,
``current-density``, ``views-readback`` (every view, slacks within 2 ps of
the sign-off runs) and ``sky130-timing``, with the reports
``worst-paths``, ``cut-demand`` (637 nets, 288 um of strip), ``unit-table``
and ``port-record``. The reset-structure check of ``make ci`` passed in CI run
ci-11 (``.ci/run`` on a clean clone of 55a745f, which changes only docs and
records after 5e7d501, with an empty ``HOME``: passed in 15 min 30 s).

Not covered
-----------

- The kit's stricter antenna deck is not part of ``make signoff``; it ran
  on layout-20's top GDS, which equals this run's (antenna-strict-3, no
  marker).
- The DRC deck's density rules were not run; fill is left to the chip.
- Glitch power is not counted; the memories' power figures are estimates
  from independent pin duties.
- The command's equivalence rests some compare points on random cycles
  (458 of 12,058 in the partition, 25 of 7,022 at the top).
