Whole sign-off runs
===================

so-full-1
---------

The partition's first whole run failed two checks:

.. code-block:: text

   FAIL gatesim  0 of 18 items passed
        %Error: cfg_master.sv:267: Assertion failed in
        mpa_tb.dut.u_bridge.u_cfg_master.g_port[2].a_req_one_open
   ERROR rtl     read_slang: ... rtl/check_arm.sv:15:5: error: simple if-else
        pattern expected in modeling an asynchronous load on a flip-flop

Gate simulation starts from random states and from all ones, and the top's
assertions judged that state before the synchronized reset had acted. Each
unit's assertions now wait for a pattern that only a clocked reset loads
(``check_arm``), which the RTL check could read once written in the if-else
form. The partition's next run gave SIGNOFF PASS. The top's first whole run
then failed gate simulation from random starts 2 and 3 on
``u_u_part1.paths_in_step``: in that start the partition's reset net began at
0, so the simulator saw no edge of it, and the registers behind the closed
coarse gates kept their random values. The coarse gates now open while their
reset is asserted (commit 23d9ecd). Its ``levels`` check also failed, since
the RTL had changed since the partition's run. DRC, LVS and every other check
passed on the 9.5 mm2 die (DRC took 1,245 s).

so-full-2 and so-full-3
-----------------------

so-full-2 ran on the design with inferred clock gates and so-full-3 on the
final design with coarse gates on the loader, accumulator controller and
bridge. Both levels gave SIGNOFF PASS in both.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup (ns)
     - hold (ns)
     - IR drop
     - synthesized cells
     - verdict
   * - so-full-2
     - mpa_part
     - +0.504
     - +0.084
     - 0.061%
     - 27,524
     - PASS
   * - so-full-2
     - mpa_top
     - +0.627
     - +0.084
     -
     - 8,045
     - PASS
   * - so-full-3
     - mpa_part
     - +0.495
     - +0.092
     - 0.057%
     - 27,514
     - PASS
   * - so-full-3
     - mpa_top
     - +0.648
     - +0.077
     - 0.098%
     - 7,337
     - PASS

The IR drop is static, fed at each level's block pins on TopMetal1 and
TopMetal2; the top's figure counts each partition with the power of its own
run. Density rules were not checked by the DRC deck, and the stricter
antenna deck of the kit was not run on the top's GDS. Excerpts of the
reports are in ``runs/signoff/``.

Known weaknesses
----------------

The mutant bars pass in so-full-3 (26 of 30 overall, 19 of 20 in control
logic), and five mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``apb_slave.sv:173`` response_error stuck at 0 before apb_prdata
     - unreachable: every error answer already carries zero data
   * - ``apb_slave.sv:135`` link_ready after one cycle in place of three
     - the three-cycle count guards against synchronizer skew, which a
       zero-delay simulation never shows
   * - ``acc_ctrl.sv:249`` bit 23 of a window count stuck at 1
     - a long counter that no short run reaches
   * - ``mpa_top.sv:72`` test_mode stuck at 0 in the core reset bypass
     - with the clock running, the synchronizer resets the core two cycles
       later anyway; only the assertion arming sees the difference
   * - ``mpa_part.sv:61`` u_part1.cfg_wdata_q[10] inverted
     - not understood: apb_map writes random, all-ones and all-zeros words
       into partition 1's tap memories and reads them back, and the mutant's
       run still passes; in the mutated netlist the inversion sits only on
       some readers of the register

A mutant that dropped the memory enable from the accumulator controller's
gate enable would change only power, and no test watches memory activity
after a dump. Synthesis infers no clock gate at the top ("0 clock gates ...
51 with a late or untimed enable") for a reason not found, so the top's gates
are written in its RTL. The idle-power margin is 0.8 points.

The table above is as so-full-3 left it. The survivors and their tests
since then are below.

so-full-4
---------

so-full-4 ran on the new outline (``runs/outline-change.rst``), with the
collisions run and the new reset, link and window checks in the testbench.
Both levels gave SIGNOFF PASS, the partition at commit 74bb758 and the top,
levels included, at commit c636b89. Both die-area goals are met.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - IR drop
     - die
     - mutants
     - DRC time
     - verdict
   * - mpa_part
     - +0.736
     - +0.058
     - 0.060%
     - 1.482 mm2 (at most 1.52)
     - 27 of 30, 20 of 20
     - 1,253 s
     - PASS
   * - mpa_top
     - +0.803
     - +0.077
     - 0.133%
     - 7.769 mm2 (at most 7.8)
     - 29 of 30, 20 of 20
     - 661 s
     - PASS

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS mpa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs were made with ``--record``, so ``record`` was not compared and
``runs/signoff.csv`` holds their figures. A first pass of the partition on
the same layout, with the testbench of so-full-3, failed only ``record``,
because the figures had moved with the outline. The first pass of the top
passed every check up to DRC, whose extra rules had run for an hour on a
loaded machine when the run was stopped to leave memory for so-full-4. In
so-full-4 the top's DRC took 661 s.

The survivors of so-full-3 now have these tests (``doc/testbench.rst``):

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by, or why it stays
   * - ``cfg_loader.sv:116`` ``~fetch_second`` stuck at 1
     - ``test=collisions``
   * - ``mpa_part.sv:61`` u_part1.cfg_wdata_q[10] inverted
     - ``test=collisions``: the inverted bit feeds its own hold path, so it
       is wrong only in odd cycles after the load, and only a request held
       back by a strobe or a dump stores it
   * - ``acc_ctrl.sv:278`` hold_low never reset
     - ``test=reset_core``: a low half written before a core reset reads zero
   * - ``mpa_top.sv:72`` test_mode stuck at 0 in the reset bypass
     - ``test=reset_core``: with test_mode high the drive outputs clear half
       a cycle after rst_n falls
   * - ``apb_slave.sv:135`` link_ready after one cycle
     - ``test=reset_apb``: no access after presetn completes before the 16th
       pclk edge
   * - ``acc_ctrl.sv:249`` bit 23 of a window count
     - every run that checks the accumulator, now over all 32 bits
   * - ``correlator.sv:44`` history_busy never reset
     - argued equivalent: it loads zero at the first edge in reset, and until
       then only a gate enable that the reset already holds open reads it
   * - ``apb_slave.sv:173`` the error-data gate
     - argued equivalent: every error answer already carries zero data
   * - ``acc_ctrl.sv:144`` the accumulator memory enabled in every cycle
     - ``make memory-checks`` (a checker bound into the RTL); the sign-off
       bench cannot see it, since it judges only ports
   * - ``cfg_loader.sv:67`` the loader's gate closed in reset
     - ``make memory-checks``, at the power-up reset only

In so-full-4 the partition's draw leaves three survivors and the top's one
(``apb_slave.sv:173``). Synthesis still infers no clock gate at the top. The
idle margin at the slow corner is 0.25 points (power-5).

so-full-5
---------

so-full-5 ran on route-11 (commit f40ba30), after the reset synchronizers
of the APB slave moved behind ``reset_sync_cell`` and the top was laid out
again (``runs/top-overflow.rst``). The partition's layout is byte for byte
that of route-4, and its figures are those of so-full-4. Both runs were
made with ``--record``.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - IR drop
     - port registers from the mean
     - mutants
     - verdict
   * - mpa_part
     - +0.736
     - +0.058
     - 0.060%
     - 0.113 ns
     - 27 of 30, 20 of 20
     - PASS
   * - mpa_top
     - +0.834
     - +0.088
     - 0.197%
     - 0.2999 ns (at most 0.3)
     - 29 of 30, 20 of 20
     - PASS

.. code-block:: text

   SIGNOFF PASS mpa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lvs          10 of 10 items passed, 374 s
           note: black boxes, not checked inside: mpa_part (passed in .../signoff/mpa_part/report.json)
   PASS  drc          3 of 3 items passed, 677 s
   SIGNOFF PASS mpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

On the way to route-11, partial runs of the command failed twice and were
answered in the flow: ``electrical`` on route-6 (``input1747/X`` drove
438.7 fF against 300 fF) and ``antenna`` on route-8 (``net296`` at
``u_part1/scan_in[7]``, a Metal4 ratio of 303.35 against 200). A whole run
of the top on a rebuilt partition GDS first ended with ``ERROR lvs ...
nothing shows that this macro is clean``, because the GDS carried the time
of writing and no longer matched the partition's sign-off run; the GDS is
now written without dates.

The top's survivor is the error-data gate of the APB slave
(``apb_slave.sv:166`` after the change), argued equivalent in
``doc/testbench.rst``. The margin of the beam port register to the 0.3 ns
limit is 0.1 ps, and the idle ratio is 14.68% (power-6).
