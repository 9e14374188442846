Unit proofs
===========

FIR mutant of so-31
-------------------

The partition's general draw in so-31 left a survivor that release-3.0's
draw did not hold: bit 0 of the shifted high halves in the FIR's high
partial sum inverted (``rtl/path_eq.sv``). It had not been traced.

The shifted high halves and the rounding constant are zero in bits 7 to 0,
and only bits 33 to 8 of the high total are registered. The fault sets bit 0
of each shifted half, so the low byte of the total holds at most 3 (one for
each tap) and never carries into bit 8. The mutant therefore has the same
registers and outputs as the RTL, and no test can catch it.

The mutation was made by hand in a copy of the RTL (``build/mutant-fir-1``),
as ``((SUM_WIDTH'(fir_high[k]) <<< 8) ^ SUM_WIDTH'(1))`` on every tap.
``make fir-mutant-equiv`` makes the same copy with ``sed`` and proves the
mutated ``path_eq`` against ``rtl/path_eq.sv`` in both directions, each
direction with registers free and from any start state of the candidate.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - what ran
     - result
   * - mutant-fir-1
     - ``make memory-checks`` and ``make unit-tests`` with
       ``MEMORY_CHECKS_RTL`` and ``UNIT_TESTS_RTL`` at the copy
     - every run passed: the locked bench's 12 runs with 12 of 12 checkers
       reporting (18 s), and 5 unit benches on 3 seeds each (15 of 15)
   * - mutant-fir-2
     - ``make fir-mutant-equiv``
     - equivalent in both directions, 1.5 s each
   * - mutant-fir-3
     - ``make fir-mutant-equiv FIR_MUTANT_TERM='k == 0'``, the fault on
       tap 0 alone
     - equivalent in both directions, 1.1 s and 1.3 s
   * - mutant-fir-4
     - ``make fir-mutant-equiv FIR_MUTANT_TERM=256``, the fault on bit 8
     - not equivalent in the first direction (7.0 s), 40 points that
       differ, and the target failed

The unit synthesized from the RTL and from the mutant has the same size,
7,399 cells with 564 registers. Its netlist shows what is live in the
partial sums: ``fir_high_sum`` keeps all 26 bits, and ``fir_low_sum``
keeps bits 26 to 8, 19 of 27. The low eight bits of ``fir_low_sum`` are
never read, because the high partial sum adds zero there and nothing
carries out of them. ``doc/constraints.rst`` gave the registered widths
(26 and 27) as the live bits, and now gives the live bits (26 and 19).

Not covered: the so-31 draw's own mutated netlist is not kept, so the tap on
which it planted the fault is not known. The proofs cover the fault on every
tap and on tap 0 alone, and the argument above holds for any set of taps.

Retimed units against release 2.2
----------------------------------

Release 3.0 registers the path equalizer's FIR sum as two partial sums and
the correlator's lag marks and signs one edge early. Neither change adds a
stage, so the outputs of each unit should equal release 2.2's in the same
cycle. The one earlier attempt, equiv-30, compared the whole partition from
the reset and ended inconclusive in both directions. This attempt takes one
unit at a time. Release 2.2's unit (``tests/units/reference``) is the
golden, and release 3.0's unit, synthesized alone, is the candidate. Both
start from two clocks with ``rst_n`` at 0, registers are free, so the
checker finds its own relation between them, ``scan_en`` is left free, and
every output is compared in every cycle, with no latency offset. A first
job proves the synthesized unit equal to its own RTL from any start state,
and ``cmp`` confirms that the second job reads the same netlist. ``make retime-equiv`` runs both jobs for both
units, each with a budget of 1,200 s.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - run
     - unit
     - result
     - time
   * - equiv-30
     - partition
     - inconclusive in both directions, 545 registers without a partner
       in the settled mode
     - budget of 3,600 s
   * - equiv-units-1
     - ``path_eq``
     - equivalent
     - 1,051 s, 7,177 s of processor time, not pinned
   * - equiv-units-1
     - ``correlator``
     - equivalent, 642 outputs
     - 7.2 s on four cores
   * - equiv-units-2
     - ``path_eq``
     - inconclusive: the budget ran out, no relation found for release
       2.2's ``fir_sum``
     - 1,195 s on four cores, load average about 10
   * - equiv-units-2
     - ``correlator``
     - equivalent, and its netlist equal to its RTL
     - 6.5 s and 1.9 s on four cores
   * - equiv-units-2
     - ``path_eq`` netlist against its RTL
     - equivalent
     - 1.5 s

The correlator is proved in seconds. A copy whose lag signs load from entry 5+2l
alone fails the same job (81 points differ, 70 s).

The path equalizer was proved once, in equiv-units-1, by the same command
that ``make retime-equiv-path_eq`` runs as its second job, and the netlist
it read is byte for byte the one proved equal to the RTL in equiv-units-2.
That run was not pinned, and the checker used about seven cores for its
four threads. Pinned to four cores on a loaded machine, equiv-units-2 ended
inconclusive at the end of its budget. What limits the proof is release
2.2's 34-bit ``fir_sum``: it has no register partner in release 3.0, whose
partial sums relate to it only through an adder, and the checker lists its
bits among the registers without a partner until it finds that relation.
The hint ladder, which reads release 3.0's synthesis only, ran out of its
share of the budget in every run. The proof therefore stands, but it does
not repeat within 20 minutes on four cores, and ``make retime-equiv`` can
end inconclusive on a busy machine.

Not covered: the clock gates are the kit's cells, compared at their pins.
The select copies in ``rtl/mpa_part.sv`` lie outside both units, so the
partition as a whole is still compared with release 2.2 only by equiv-30 and
the lockstep bench.
