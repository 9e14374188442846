Fast grade: paths fixed at 6.250 ns
===================================

Release 2.2's routed layouts, timed by sign-off at 6.250 ns (run m625-1),
missed on 108 partition endpoints and 3 top endpoints. The grade was closed
by retiming the partition's RTL at the causes that the reports named, by
placing the answer registers beside their pins, and by letting the flow
close at 6.250 ns. The plan is in ``doc/constraints.rst``, section Speed
grades. Every layout below keeps release 2.1's outline and die.

Paths
-----

.. list-table:: Failing groups of m625-1 and what fixed them
   :header-rows: 1
   :widths: 30 8 10 30 22

   * - from, to
     - count
     - worst ns
     - fix
     - at 6.250 ns in layout-31
   * - ``mix_valid_q``, ``mix_switch_q`` to the FIR products
     - 27
     - -0.289
     - a copy of both input registers for each path (``rtl/mpa_part.sv``)
     - met; the group leaves the worst list
   * - ``valid_at`` to the gain products and ``gain_sum``
     - 23
     - -0.216
     - three select registers beside ``valid_at`` (``rtl/path_eq.sv``)
     - the worst path of the partition, +0.117 ns, from ``fir_out``
       through the gain product
   * - correlator history to ``snapshot`` and ``integrator``
     - 48
     - -0.216
     - lag marks and signs registered one edge early
       (``rtl/correlator.sv``)
     - met
   * - FIR and gain sums
     - 9
     - -0.109
     - the FIR sum as two partial sums in cycle 7 (``rtl/path_eq.sv``); the
       gain sum left to repair
     - met
   * - ``u_acc.armed_c2`` to ``ram_wdata``
     - 1
     - -0.032
     - left to repair
     - met
   * - top: ``u_mix12.pre1_q`` to ``word_q[5]``
     - 3
     - -0.207
     - left to repair
     - met; the top's worst path at 6.250 ns is +0.507 ns in the bridge

Timing of the fast grade at sign-off, layout-31: partition setup +0.117 ns
(``u_path0.fir_out[5]`` to ``u_path0.right_high[21]``), top setup
+0.507 ns, hold +0.054 ns and +0.104 ns (rec-31). The standard grade is the
same layout at 7.272 ns: +0.732 ns and +1.289 ns.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 13 13

   * - run
     - change
     - utilization
     - flow setup at 6.250 ns
     - note
   * - layout-23
     - the retimed RTL, synthesis at 6.250 ns, hold margin 0.15 ns
     - 53.9%
     - +0.112 ns
     - over the window
   * - layout-24
     - answer registers fenced at the west edge, FIR partial sums trimmed to
       their live bits
     - 53.5%
     - +0.216 ns
     -
   * - layout-25
     - memory constant pins share ties within 30 um; hold margin 0.1 ns
       with 0.05 ns more on input ports in the layout mode
     - 53.04%
     - +0.198 ns
     - sign-off +0.148 ns, hold +0.072 ns (timing-25)
   * - layout-26
     - ties shared within 100 um
     - 53.03%
     - +0.132 ns
     -
   * - layout-27
     - synthesis at 7.272 ns
     - 53.3%
     - +0.220 ns
     - not taken
   * - layout-28
     - ``scan_en`` without setup in the layout mode
     - 53.2%
     - +0.132 ns
     - not taken: a 30-level enable tree
   * - layout-29, -30
     - a scan-enable tree of 601 buffers before repair
     - 52.95%
     - +0.211 ns
     - the top's tree spread its registers over 0.88 ns
   * - layout-31
     - the top's tree built without regard to its data paths
     - 52.95%
     - +0.211 ns
     - released

Answer registers. In layout-23 the answer register ``u_regs.cfg_rdata[28]``
stood at (1,079.5, 268.4) um, about 1 mm from its pin, and its port path
set the standard grade's partition setup at +0.446 ns (+0.139 ns at
6.250 ns), while the paths that load the answer registers kept 1.69 ns at
6.250 ns (timing-23). Fenced into 59 x 76 um of rows beside the pins from
layout-24 on, the port paths left the worst list.

Hold. With a margin of 0.15 ns on every path (layout-23) the partition's
sign-off hold was +0.073 ns; the same figure came with the margin at 0.1 ns
and input ports 0.05 ns stricter in the layout mode (layout-25, +0.072 ns),
with 2,000 um2 fewer hold buffers and delay cells. The released layout has
+0.054 ns, on ``u_loader.ram_addr[3]`` into the tap memory.

Area. The retimed RTL added 97 flops to the partition (3,808 against
3,711), and the repair at 6.250 ns and the hold target added more, so
layout-23 stood at 53.9%. Sharing tie cells among neighbouring constant
pins of the memories took 616 tie cells to 81 (about 3,900 um2), and a
scan-enable tree built by bisection before repair replaced 756 buffers that
placement had put on the net with 601, which repair took to 821 rather than
881. Synthesis at the standard grade's period saved 5,200 um2 in the
netlist and cost more in repair (layout-27).

Top clock tree. At 6.250 ns the top's tree builder spread the top's
register arrivals over 0.88 ns (layout-30): flat skew 0.864 ns failed its
limit of 0.7 ns. Asking the builder not to spend skew on purpose changed
nothing; building the tree without regard to the data paths gave a spread
of 0.50 ns, flat skew 0.514 ns and the farthest port register 0.263 ns from
its level's mean (top-exp-3, then layout-31).

Equivalence. The retimed netlist was compared with release 2.2's function
(the RTL that merged ECO 2, commit efb9e07) by the equivalence checker from
the reset with registers free: no relation was found within the budget in
either direction, and the settled mode left 545 registers without a
partner (equiv-30). The lockstep unit bench ``retime_lockstep`` runs the
retimed units beside release 2.2's and passes on three seeds (unit-4).
