Release 2.1 run
===============

Release 2.1 is release 2.0's function with spare cells at both levels
(``doc/floorplan.rst``, section Spare cells). Its layouts are layout-22's.
release-2.1 cloned commit 0f7011c into an empty folder, with ``build/`` an
empty link to a cache folder and an empty ``HOME``, and ran ``make
signoff`` and then ``make release`` there at the default thread counts
(``THREADS=8`` for the layout, 6 for the checks). The machine also carried
the first try of release 2.2's run and CI for most of it.

``make signoff`` rebuilt every level and exited 2 after 107 min 49 s, with
one step failed, ``views-readback``. Every sign-off run passed, with the
lock, goals and recorded figures compared, and every other project check
and report passed. The read-back's timing session had looked up the net of
each spare cell's open output, got a NULL net and warned, and the check
fails on any warning. The fix (commit aa2f9b7) counts a driver pin on no
net as dangling, like a driver whose net has no load. ``make
views-readback`` at aa2f9b7 on this run's databases then passed
(readback-21). A first rerun in the clone ran the old script by mistake,
since the clone did not yet hold aa2f9b7, and failed the same way. Commit aa2f9b7 changes no design file, and the base levels
of release-2.2's ``make signoff`` at aa2f9b7 rebuild the same layouts (see
``runs/release-2.2.rst``). ``make release`` ran at 0f7011c on the same
databases, and passed its bars on both levels, the lock and record
included; it exited 0 after 42 min 11 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 9 passed; not run: coverage, mutants, ...
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 4 passed; not applicable: placement; not run: design, ...
   signoff: failed: views-readback
   views-readback: PASS   (readback-21, aa2f9b7, same databases)
   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

The routed DEFs of both levels equal layout-22's byte for byte, so every
figure below equals so-21's, power-15's and spare-report-3's. The console
output of each sign-off run is in ``runs/signoff/release-2.1/``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - partition setup, hold
     - +0.730, +0.022 ns
     - +0.678, +0.067 ns
   * - top setup, hold
     - +0.654, +0.099 ns
     - +0.751, +0.097 ns
   * - ``power_mw`` (typical), partition and top
     - 11.430 mW (standard cells 11.235 mW), 53.736 mW
     - 10.816 mW (10.621 mW), 51.381 mW
   * - goals (``power_mw`` at most 12.83 and 58.63 mW, standard cells at
       most 11.93 mW)
     - met
     - met
   * - IR drop, partition and top
     - 0.057%, 0.252%
     - 0.037%, 0.373%
   * - mutants, partition (all, control) and top
     - 27/30, 18/20; 29/30, 18/20
     - the same
   * - coverage, partition and top
     - 100/100, 98.6/98.5
     - the same
   * - partition, die
     - 1,867.20 x 790.02 um (1.475 mm2), 2,274.24 x 3,409.56 um (7.754 mm2)
     - 1.464 mm2, 7.686 mm2
   * - sky130 reference
     - 89,464 cells, bench 15 of 15, gatesim 22 of 22, setup +1.181 ns,
       hold +0.034 ns
     - the same

.. code-block:: text

   idle over workload, standard cells, slow_1p08V_125C: 12.37% (limit 12.5%)
   idle over workload, standard cells, typ_1p20V_25C: 12.35% (not judged)
   idle standard cells, slow_1p08V_125C: 10.499 mW (limit 10.9 mW)
   workload standard cells, slow_1p08V_125C: 84.871 mW (limit 88.6 mW)
   idle power: PASS
   partition utilization 52.64% (window 52.0% to 53.0%)
   slow_1p08V_125C    clk    mpa_top         490  2.277  -0.1681  u_part3/drive_data[17]$_DFFE_PP0P_/CLK
   func   slow_1p08V_125C    clk        16947    14972     2.560    2.215  0.345      0.312
   worst overall: 0.362 at mpa_top VSS Metal1 (33.790, 1954.260) to (33.835, 1953.935), width 0.260 um, pin clkbuf_11_3__f_clk/VSS
   spares: 336 gates and flops with 96 tie cells, 1.37% of the level's 31458 cells and 1.04% of its 509159 um2
   spares: 210 gates and flops with 60 tie cells, 2.37% of the level's 11413 cells and 1.52% of its 218835 um2

Flat timing: setup +0.664 ns and hold +0.088 ns. Scan shift passes through
the 8 + 37 chains, four-state and the memory checks pass, and the unit
benches pass on three seeds each, ``loader_gate`` included.

Worst paths
-----------

.. code-block:: text

   mpa_part setup: +0.730 ns, mix_valid_q$_DFF_PP0_ to u_path0.fir_high[2][23]$_DFF_P_, slow_1p08V_125C, func
   mpa_part hold: +0.022 ns, scan_in[7] to u_loader.capture[2]$_DFFE_PP0P_, fast_1p32V_m40C, func
   mpa_top setup: +0.654 ns, u_part1 to scan_out[14], slow_1p08V_125C, func
   mpa_top hold: +0.099 ns, scan_in[30] to u_part3, fast_1p32V_m40C, func

Margins thinner than release 2.0's, with their causes, are listed in the
README (section Targets and results): the idle share and idle power (the
spare flops on the free clock), partition hold (the scan input path into a
loader capture register, read 0.024 ns lower by sign-off than by the flow),
top setup (one delay buffer at each partition's clock pin), partition IR
drop (not traced) and current density (the top's west-edge clock buffer).

Not covered
-----------

- The fast corner's idle power was not run.
- The kit's stricter antenna deck was not run on release 2.1's GDS.
- The density rules were not run (fill is left to the chip).
