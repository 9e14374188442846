Trial placement at both levels
==============================

Runs place-1 and place-2 took the synthesized netlists at TAPS 3 through
floorplan, flop swap to scan twins, power grid and timing-driven placement
with the chains stitched by location. Timing is at the slow corner with
ideal clocks, 5% derates and 0.22 ns setup uncertainty, scan flops and clock
gates in.

place-1
-------

The partition met setup with 0.936 ns to spare. Its worst paths are the gain
sums of the path equalizers (``u_path0.left_low[8]`` to
``u_path0.gain_sum[32]``, 36 cells). Its hold misses (-0.62 ns) are the
memories' 1.04 ns input hold, left for repair after the clock tree.

The top missed by 0.476 ns in the flow's own mode, which leaves scan_en and
test_mode free so that hold repair sees the shift paths:

.. code-block:: text

   test_mode -> top reset bypass -> u_part0/rst_n      -0.476  (9 cells)
   scan_en   -> u_beam_input.*/SCE                     -0.264  (12-cell tree)

Both are test-only paths timed at the func period. test_mode only bypasses
the reset synchronizers while the resets are held, and scan_en is static in
func and moves at the shift period. The partition's view also asked 3.44 ns
at ``cfg_req``, because ``cfg_req`` was the load enable of 44 input registers.

Fixes: the flow's own mode holds test_mode at 0 and gives scan_en no input
budget at the func period (commit 3f980b5), and the partition's cfg input
registers load every cycle, since the top holds the fields until the next
request (commit 5d03b41).

Three floorplan choices also came from reading paths in this run: beam pins
packed around mid-height of the west edge (spread along the edge, the beam
register to stage 1 missed by 0.7 ns), compact band regions for the dwell
and monitor input registers and their logic, and the partition's scan ports
at the south end of its west edge.

place-2
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow (tracks)
     - cell area (um2)
     - cells
   * - mpa_part
     - place-1
     - +0.936
     - 0
     - -0.623
     -
     - 496,928
     - 31,715
   * - mpa_part
     - place-2
     - +1.002
     - 0
     - -0.645
     - 6
     - 494,836
     - 31,758
   * - mpa_top
     - place-1
     - -0.476
     - -4.06
     - +0.197
     -
     - 207,689
     - 10,565
   * - mpa_top
     - place-2
     - +0.586
     - 0
     - +0.197
     - 9
     - 204,748
     - 10,391

Overflow is from a trial global route after rip-up. The partition's core is
1,589.28 x 850.50 um at 54.1% utilization, and the top's die is
2,522.40 x 3,783.78 um with 22.68 um channels. Hold, the clock tree and
routing were not run here. The pictures are ``mpa_part_place.png`` and
``mpa_top_place.png``.
