sky130 reference timing at 80 MHz
=================================

The synthesized sky130 reference missed 80 MHz by 5.689 ns, which the view
read-back printed without judging it. Synthesis leaves asynchronous resets
and other wide nets to the layout's repair, and the reference has no layout.
Each partition's reset synchronizer drove about 2,800 reset pins through
one ``sky130_fd_sc_hd__buf_16`` (10.1 ns on that net). Recovery on those
pins failed at -5.689 ns, the same reset reached ``u_loader.ram_wdata`` at
-3.778 ns, and ``apb_psel`` missed on pclk by 0.769 ns through a
``nor4b_1`` with 9.3 ns of load.

``flow/buffer_sky130.tcl`` now runs the router's ``repair_design`` on the
unplaced netlist, with a fanout limit of 64 and 60% of the kit's 1.5 ns
slew limit held back, and writes ``build/mpa_top_sky130/buffered.v``. It
added 719 buffers on 247 nets and resized 151 cells. The netlists of the
SG13G2 levels are not touched. ``make sky130-timing`` times the handed-off
netlist and its func constraints at ss_100C_1v60, the corner of its
synthesis, with the memory's typical view, ideal clocks and no wires, and
fails on a negative setup or hold estimate. It was seen to fail on the
synthesized netlist ("MISS: the setup estimate is -5.689 ns", exit 1) and on
a missing netlist.

Tighter limits were tried first and were worse. With nothing placed, the
repair chains single-strength buffers, up to nine deep at a limit of 8:

.. list-table::
   :header-rows: 1

   * - fanout limit, slew margin
     - buffers
     - setup estimate (ns)
   * - 8, 0%
     - 9,479
     - +0.294
   * - 16, 0%
     - 2,960
     - +0.636
   * - 32, 0%
     - 1,069
     - +0.597
   * - 64, 0%
     - 661
     - +1.346
   * - 64, 60% (kept)
     - 719
     - +1.448

Slacks in ns, from ``make sky130-timing`` (run sky130-buffer-1):

.. list-table::
   :header-rows: 1

   * - check
     - synthesized netlist
     - buffered netlist
   * - clk setup
     - -3.778
     - +1.448
   * - clk recovery
     - -5.689
     - +9.669
   * - clk hold
     - +0.034
     - +0.034
   * - clk removal
     - +2.402
     - +0.510
   * - pclk setup
     - -0.769
     - +8.771
   * - pclk recovery
     - +17.274
     - +18.396
   * - pclk hold
     - +0.212
     - +0.212
   * - pclk removal
     - +0.783
     - +0.195
   * - cells (``size``)
     - 89,240
     - 89,959

The worst path is now an adder chain in ``u_mix12`` that crosses no
repaired net::

    setup estimate 1.448 ns, hold estimate 0.034 ns (clk 80.0 MHz, pclk 50.0 MHz; ideal clocks, no wires; ...)
    sky130 timing: PASS

The sign-off scope on the buffered netlist (lock, design, bench, size,
gatesim, equiv, rtl, structure, crossings) passed 9 of 9, and its early run
passed. The figures are estimates: there are no wires, the memory has a
typical view only, and the repair's own timing used the kit's wire-load
model. The memories' address pins stay at 0.08 to 0.09 ns of slew against
their 0.04 ns input limit, which this scope does not judge and which only a
layout could mend. ``equiv`` now compares the database with the same
buffered netlist, so the comparison with the RTL rests on the ``rtl`` check,
in which 1,904 of 52,227 compare points rest on random cycles.
