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
