Release 1.0 run
===============

Release 1.0 is commit c344225. release-1 cloned it into an empty folder,
with ``build/`` an empty link to a cache folder and an empty ``HOME``, and
ran ``make signoff`` and then ``make release`` there at ``THREADS=8``.
``make signoff`` rebuilt all three levels from the RTL, laid out both
SG13G2 levels to GDS, wrote the hand-off views, ran the sign-off command on
every level, and ran every project check and report. It exited 0 after
59 min 27 s. ``make release`` then ran the sign-off command with the
release bars on both SG13G2 levels, on the same databases, and exited 0
after 13 min 25 s. Both levels passed every check there, the lock and the
record included. At a release of over 10,000 cells the command leaves out
the kit's extra DRC rules, which the runs of ``make signoff`` had included
and passed.

The lock was compared in the sky130 runs and in the release-bar runs. The
two SG13G2 runs of ``make signoff`` started before the clone could see the
locked limits, and printed ``N/A lock``. ``signoff lock`` at the same commit
passed (``LOCK PASS``, 0 of 3 locked files missing or changed).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 9 passed; not run: coverage, mutants, ...
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 4 passed; not applicable: placement; not run: design, ...
   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults              (--release)

The sky130 reference is synthesis-only, so its verdicts are PARTIAL by
design. Its scope (lock, design, bench, size, structure, crossings, equiv,
gatesim and rtl on an unplaced database, and sdc, constrained and
exceptions in an early run) passes, with 89,240 synthesized cells; 1,904 of
52,227 compare points of the rtl check rest on 20,000 random cycles.

Figures
-------

Every figure equals that of so-full-5 and of the project checks on route-11
(``runs/runs.csv``), because the flow repeats exactly at a fixed thread
count and the GDS carries no date.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mpa_part``
     - ``mpa_top``
   * - setup slack, slow corner
     - +0.736 ns
     - +0.834 ns
   * - hold slack, fast corner
     - +0.058 ns
     - +0.088 ns
   * - IR drop
     - 0.060%
     - 0.197%
   * - port registers from the mean clock (limit 0.3 ns)
     - 0.113 ns
     - 0.2999 ns
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 98.5%, 98.5%
   * - die
     - 1.482 mm2 (at most 1.52)
     - 7.769 mm2 (at most 7.8)
   * - cells after synthesis
     - 27,514
     - 7,337

.. code-block:: text

   mpa_part: SCAN SHIFT PASS 8 chains
   mpa_top: SCAN SHIFT PASS 37 chains
   FOUR STATE PASS 2425 samples, 240 and 242 drives
   memory-checks: test=collisions passed              (and the nine other runs)
   func   slow_1p08V_125C        0.736     0.144        0.860       0.492
   func   fast_1p32V_m40C        2.515     0.069        2.515       0.143
   func   slow_1p08V_125C    clk        16764    14808     2.729    2.172  0.557      0.504
   partition utilization 52.42% (window 52.0% to 53.0%)
   idle over workload, standard cells, slow_1p08V_125C: 14.68% (limit 15%)
   idle over workload, standard cells, typ_1p20V_25C: 14.57% (not judged)
   worst overall: 0.287 at mpa_top VDD Metal1 ..., pin rebuffer3282/VDD
   views-readback: PASS
   port-record: PASS

``make check-floorplan`` is not part of ``make signoff``. It was run
afterwards on the same databases and passed at both levels (partition
chains of 462 and 463 flops, top chains of 488 and 489 on ``clk`` and 96 on
``pclk``).

Not covered
-----------

The DRC deck's density rules were not run, since fill is left to the chip.
The kit's stricter antenna deck is not part of ``make signoff``; it was run
once on the top's GDS of route-11, with the partitions merged in, and found
no marker (antenna-strict-1). The sign-off command's own limit for port
registers is 0.5 ns, so the specification's 0.3 ns is read from its report
rather than judged by it. The beam input register at 0.2999 ns leaves 0.1
ps, and any new layout of the top must be checked against it.
