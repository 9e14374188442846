Synthesis sizing and the choice of TAPS
=======================================

The partition was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF, so no wire-load model was used, at each allowed TAPS value.
TAPS 4 is the RTL as first written (commit 515e0c5); 3, 5 and 6 come from
copies of the sizing package in the build folder. Slack is the synthesis
estimate after its own buffering.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - logic cells
     - registers
     - area (um2)
     - slack (ns)
   * - 3
     - 29,050
     - 27,978
     - 3,699
     - 660,217
     - +0.11
   * - 4
     - 32,166
     - 31,079
     - 3,925
     - 697,688
     - +0.066
   * - 5
     - 35,413
     - 34,288
     - 4,153
     - 737,409
     - +0.15
   * - 6
     - 38,520
     - 37,318
     - 4,379
     - 776,854
     - +0.10

TAPS 3 comes nearest the 16,000 cells a partition that the specification
estimates, so TAPS is 3 (commit beb333c). One tap
adds about 3,100 to 3,400 cells, not the 2,000 that the plan's review assumed,
because every tap is a 16 x 16 multiplier shared by I and Q in each of two
paths. Even at TAPS 3 the partition is 1.75 times the estimate. The hierarchy
of a TAPS 4 trial shows where the cells are: each path equalizer about 9,100,
the correlator 8,700 (1,423 registers for 32 integrators, their snapshot and
the drive history), the accumulator controller 2,800 and the configuration
loader 2,000. Flops are 12% of the cells, not the fifth that the plan assumed,
and the average cell is 14.3 um2 before scan.

The locked planned size of the partition is 32,000 cells, twice the
requirement's estimate. Against that figure TAPS 4 would be nearest. The
requirement governs, so TAPS stays at 3 and the difference is listed in
``signoff/pending``.

Fractional-delay error
----------------------

``model/fractional_delay.py`` designs Lagrange taps for delays of 0 to 1
sample around the filter's centre, quantizes them to the 16-bit taps, and
gives the worst errors over 0 to 0.25 of the sample rate:

.. list-table::
   :header-rows: 1

   * - TAPS
     - delay error (samples)
     - gain error (dB)
   * - 3
     - 0.126
     - 0.90
   * - 4
     - 0.018
     - 1.07
   * - 5
     - 0.045
     - 0.42
   * - 6
     - 0.008
     - 0.44

At TAPS 3 a path's delay is accurate to 0.126 sample and its gain to 0.9 dB
over a quarter of the sample rate. Software that needs a wider band must
narrow it by the choice of taps; the hardware cannot.
