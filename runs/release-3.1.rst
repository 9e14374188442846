Release 3.1 run
===============

Release 3.1 adds the derivative T512 beside release 3.0: each partition's
two 256x64 tap memories become one 512x64 memory, on a smaller partition and
die, with release 3.0's function, ports, register map and port timing
(``doc/specification.rst``, section Derivative T512). release-3.1 cloned
commit 1b134f8 into an empty folder beside the locked limits, with
``build/`` an empty link to a cache folder and an empty ``HOME``, ran
``make signoff`` there at the default thread counts (``THREADS=8`` for the
layouts, 6 for the checks), and then ``make release`` on its databases.

``make signoff`` synthesized the four SG13G2 levels' netlists and the sky130
reference, built the base's and the derivative's layouts and both grades'
hand-off views, ran the sign-off command on the eight SG13G2 levels and the
sky130 reference, and ran every project check of the base and of the
derivative. Every step passed but one, and the target exited 1 after
2 h 32 min 39 s (9,159 s), with ``signoff: failed: idle-power-t512``: the derivative's ``idle-power`` step was killed by hand while
it ran, by a command meant for a second, redundant run of the derivative's
checks on the same build (checks-t512-early), whose processes carried
similar command lines. The step was then run alone on the same build with
the same settings (``make checks-t512 T512_LAYOUT_CHECKS=idle-power
T512_RUN_CHECKS=``, run idle-power-t512-rerun), and passed in 12 min 35 s
with the figures of checks-t512-1. So release 3.1 has no single pass of
``make signoff`` with every step passing; every check passed in it or in
that rerun, and the cause of the failure is the kill, not the design.

``make release`` then ran the release bars on the eight levels, a level or
a pair of levels to a process, side by side, with the base's levels started
when their sign-off runs had ended: mpa_part and mpa_top 26 min 38 s,
mpa_part_f160 and mpa_top_f160 26 min 35 s, mpa_part_t512 10 min 57 s,
mpa_part_t512_f160 and mpa_top_t512_f160 20 min 55 s, mpa_top_t512
9 min 25 s, each level SIGNOFF PASS (30 checks a partition, 31 a top). CI
run ci-16 (``.ci/run`` in a clean clone of d87a478, which differs from
1b134f8 in documents and records alone) passed in 16 min 3 s beside it.

A first try, release-3.1-try1 at 2d5d728, ran the derivative's two sign-off
lanes and its checks beside the base's three, six lanes at once. The
machine ran out of memory after 38 minutes and killed the sign-off run of
``mpa_part_t512_f160``, so ``mpa_top_t512_f160`` failed on the missing
partition report; it was stopped. Commit 1b134f8 runs the derivative's
levels after the base's in the same lanes, three lanes at a time as in
release 3.0.

The routed DEFs and GDS files of the base equal release 3.0's byte for byte
(md5 ``6b4e0590`` and ``633ad1e2`` for the partition, ``f2252d30`` and
``98a173ea`` for the top), and its synthesized netlists equal release
3.0's, the sky130 reference's included. The derivative's DEFs and GDS files
equal those of layout-t512-2, on which the record runs rec-t512 and the
checks of checks-t512-1 ran (md5 ``f2ef3927`` and ``b2e8cd9a`` for the
partition, ``f120aec1`` and ``dc54720f`` for the top). The console output
of each sign-off run is in ``runs/signoff/release-3.1/``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_part_f160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mpa_top_f160: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mpa_part_t512: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_part_t512_f160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpa_top_t512: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mpa_top_t512_f160: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 9 passed; not run: ...
   SIGNOFF PARTIAL mpa_top_sky130 (not signed off): 4 passed (early run on the netlist); not run: ...
   scan-shift: PASS; four-state: PASS (RTL in rtl)
   memory-checks: every run passed, base and derivative
   unit-tests: every bench and seed passed (t512_lockstep and t512_gate among them)
   fir-mutant-equiv: EQUIVALENT both ways; retime-equiv-correlator: EQUIVALENT
   flat timing, flat clocks: PASS at both grades, base and derivative
   outline: PASS (base 52.95%, derivative 52.24%)
   pin_record: release check of both base levels against pins/release-3.0: pass
   pin_record: derivative check of both T512 levels against pins/release-3.0: pass
   sky130-t512-stops: elaboration stopped at t512_tap_memory_not_built_for_sky130
   idle power: PASS (base, both grades); PASS (derivative, 160 MHz)
   idle-power-t512: killed by hand in the run (failed); run alone after it: PASS,
     11.19%, 9.649 of 86.208 mW (idle-power-t512-rerun)
   spare report: pass (base and derivative)
   antenna, stricter deck on build/mpa_top/final.gds: 0 violations in 31 rules
   antenna, stricter deck on build/mpa_top_t512/final.gds: 0 violations in 31 rules
   port-record: PASS (base and derivative); current density: PASS (both)
   views-readback: PASS at both grades, base and derivative
   sky130 timing: PASS on build/handoff/mpa_top_sky130/mpa_top_sky130.v
   signoff: failed: idle-power-t512
   make release: SIGNOFF PASS on all eight SG13G2 levels

The derivative
--------------

The derivative's plan was read before its RTL (review rows R73 to R78).
Its first finding changed the plan: the 512x64 memory reads in 6.42 to
6.56 ns at the slow corner, so the loader reads every other cycle and takes
each word two cycles after the read edge, under a two-cycle exception that
the assertion ``read_spacing`` guards; the exceptions check notes it as
needing the project's assertion. The lockstep bench then found two faults
in the first RTL (t512-bench-1): a strobe right after a read of the load it
replaced slipped its own load to t + 12, and a read waited three cycles in
a train of strobes. The loader now drops a replaced load's read and serves
waiting reads as soon as the port allows (t512-bench-2).

.. list-table::
   :header-rows: 1

   * - figure
     - T512, 160 MHz
     - T512, 137.5 MHz
     - release 3.0, 160 MHz
     - release 3.0, 137.5 MHz
   * - setup, partition and top
     - +0.231, +0.161 ns
     - +1.002, +1.183 ns
     - +0.117, +0.507 ns
     - +0.732, +1.289 ns
   * - hold, partition and top
     - +0.068, +0.105 ns
     - the same
     - +0.054, +0.104 ns
     - the same
   * - flat setup and hold
     - +0.163, +0.068 ns
     - +1.185, +0.068 ns
     - +0.117, +0.054 ns
     - +1.139, +0.054 ns
   * - skew, insertion, farthest port register (slow)
     - 0.439, 2.825, 0.231 ns
     - the same
     - 0.514, 2.793, 0.263 ns
     - the same
   * - idle share, idle and workload standard cells (slow)
     - 11.55%, 11.185 and 96.808 mW
     - 11.19%, 9.649 and 86.208 mW
     - 12.18%, 11.806 and 96.925 mW
     - 11.80%, 10.182 and 86.288 mW
   * - ``power_mw``, partition (memories) and top
     - 12.624 (0.207), 59.495 mW
     - 11.405 (0.195), 53.717 mW
     - 12.787, 60.207 mW
     - 11.542, 54.315 mW
   * - IR drop, partition and top
     - 0.052%, 0.497%
     - 0.045%, 0.438%
     - 0.051%, 0.328%
     - 0.044%, 0.290%
   * - current density, partition and top
     - 0.111, 0.512
     - 0.096, 0.447
     - 0.119, 0.381
     - 0.102, 0.339
   * - utilization, partition die, die
     - 52.24%, 1.390 mm2, 7.347 mm2
     - the same layout
     - 52.95%, 1.475 mm2, 7.754 mm2
     - the same layout

Placed timing of ``mpa_part_t512`` at 6.250 ns, slow corner, with scan
flops, clock gates, 5% OCV and the setup uncertainty, was +0.221 ns before
any route (layout-t512-2), against the acceptance of -0.313 ns.

Hold into the new memory's pins is +0.114 ns at the fast corner, from
``u_loader.ram_wdata[63]`` to ``A_DIN[63]``, with the partition's hold
repair margin of 0.1 ns (hold-t512, a timing session on the hand-off
netlist, SPEF and func constraints):

.. code-block:: text

   u_loader.u_ram.u_macro/A_DIN[63] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.101    1.215    0.114 (MET)
   u_loader.u_ram.u_macro/A_DIN[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)     1.096    1.216    0.120 (MET)

The derivative's top plans the clock arrival of its port registers after
global route (``flow/grt.tcl``, ``PORT_CLOCK_AIM`` of 0.05 ns): every gate
that clocks top port registers stood within its aim by the global routes'
estimate, the farthest the monitor input's gate at -0.148 ns, so the step
added no delay cell. The flat figure is 0.231 ns, set by a partition's
drive register (``u_part1/drive_data[35]``), against release 3.0's
0.263 ns.

Margins thinner than release 3.0's
----------------------------------

- Top setup at 160 MHz, +0.161 ns against +0.507 ns, and the flat setup at
  160 MHz: the one-period path from ``u_core_reset_sync.sync_q`` to
  ``u_part0``'s reset synchronizer, across the smaller die to the
  partition farthest from the core reset synchronizer. The same path has
  +0.822 ns into ``u_part1``.
- Top IR drop and current density, 0.438% and 0.447 at 137.5 MHz, 0.497%
  and 0.512 at 160 MHz: the west-edge clock buffers
  (``clkbuf_4_1__f__00137_``) on a die 2.7% narrower; limits 1.5% and 1.
- Utilization, 52.24%: the outline was sized for 52.5% from the first
  layout's routed area (outline-t512), and the final RTL routes 3,409 um2
  less; the window is 52% to 53%.
- The top's control mutants, 17 of 20: the loader's survivor is caught by
  ``t512_lockstep`` and ``t512_gate``, and the others are release 2.0's
  known survivors.

Not covered
-----------

- The derivative's levels take release 3.0's scan chains and scan-shift
  check only through the sign-off command's own checks; ``make scan-shift``
  and ``make four-state`` run on the base alone.
- The path equalizer's proof against release 2.2 (R80) is not in ``make
  signoff``; a third try under this run's load was stopped unfinished.
- DRC density rules are left to the chip's fill, and ``make release`` leaves
  out the kit's extra DRC rules for a release of over 10,000 cells.

Layouts
-------

.. image:: mpa_part_t512_route.png

.. image:: mpa_top_t512_route.png
