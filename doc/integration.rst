Integration
===========

``mpa_top`` is the die of Aljezur-MPA in IHP SG13G2, 2,274.24 x 3,409.56 um.
It holds four placements of the hardened partition ``mpa_part`` in a stack
along its east edge, and its own logic (beam input register, mixer, dwell
unit, monitor distribution and APB bridge) in a west strip and two bands.
The chip that carries it adds the pad ring and the power grid. The partition
can also be placed alone in another top. The ports and registers are
specified in :doc:`interface`, the constraints are derived in
:doc:`constraints` and the floorplan in :doc:`floorplan`.

This page describes release 3.0, one layout signed off in two speed
grades: the standard grade at 137.5 MHz and the fast grade at 160 MHz. The
outline, pins and partition origins are from its layout (run layout-31);
the first sections list what changed for the chip at each release. The
later sections keep release 2.0's clock, timing and power tables (run
layout-20), and say so; ``README.md`` gives release 3.0's figures with their
runs. ``runs/runs.csv`` gives the commit of each run.

Derivative T512 against release 3.0
-----------------------------------

T512 is a cost-down derivative of release 3.0 and a new footprint: the same
function, ports, register map, ``ID`` value and port timing, signed off in
both grades, with one 512x64 tap memory per partition in place of two
256x64 ones, so the chip holds eight SRAMs instead of twelve
(:doc:`specification`, section Derivative T512). Software sees nothing new:
the tap memories keep their addresses, a tap-memory write is answered in
the same core cycle as in release 3.0 and a read at most two core cycles
later or earlier, which the asynchronous APB crossing hides. Its views are
under ``build/handoff-t512/`` (standard grade) and
``build/handoff-t512-f160/`` (fast grade), with the cell names ``mpa_part``
and ``mpa_top`` of release 3.0, so a chip takes one part's views or the
other's, never both.

.. list-table::
   :header-rows: 1

   * - item
     - T512
     - release 3.0
   * - die, ``mpa_top``
     - 2,213.76 x 3,318.84 um (7.347 mm2)
     - 2,274.24 x 3,409.56 um (7.754 mm2)
   * - partition, ``mpa_part``
     - 1,811.04 x 767.34 um (1.390 mm2)
     - 1,867.20 x 790.02 um (1.475 mm2)
   * - partition origins (R0), ``u_part0`` to ``u_part3``
     - x 362.40 um; y 2,464.56, 1,674.54, 884.52 and 94.50 um
     - x 366.72 um; y 2,532.60, 1,719.90, 907.20 and 94.50 um
   * - channels
     - 22.68 um
     - 22.68 um
   * - memories a partition
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``u_loader.u_ram.u_macro``) at
       the north edge's west end, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
       (``u_acc.u_ram.u_macro``) as in release 3.0
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and one
       ``RM_IHPSG13_1P_64x64_c2_bm_bist``

Power at each grade and corner, the whole top with its four partitions,
from the locked bench's workload and idle runs on the derivative's final
netlists (``make checks-t512``, its steps ``idle-power`` and
``idle-power-f160``, run release-3.1). The memories' figures are beside the
standard cells'; the idle share is judged at the slow corner only.

.. list-table::
   :header-rows: 1

   * - grade, corner
     - workload, standard cells
     - idle, standard cells
     - idle share
     - memories, workload and idle (release 3.0)
   * - standard, slow (1.08 V, 125 C)
     - 86.208 mW
     - 9.649 mW
     - 11.19%
     - 3.062 mW, 0.022 mW (3.061, 0.019)
   * - standard, typical (1.20 V, 25 C)
     - 103.455 mW
     - 11.487 mW
     - 11.10%
     - 2.837 mW, 0.014 mW (2.836, 0.010)
   * - standard, fast (1.32 V, -40 C)
     - 126.167 mW
     - 13.809 mW
     - 10.94%
     - 3.686 mW, 0.025 mW (3.684, 0.017)
   * - fast, slow
     - 96.808 mW
     - 11.185 mW
     - 11.55%
     - 3.322 mW, 0.024 mW (3.321, 0.020)
   * - fast, typical
     - 116.188 mW
     - 13.334 mW
     - 11.48%
     - 3.090 mW, 0.016 mW (3.089, 0.011)
   * - fast, fast
     - 141.689 mW
     - 16.024 mW
     - 11.31%
     - 4.019 mW, 0.028 mW (4.017, 0.020)

The four 512x64 tap memories take 0.014 mW of the workload's memory power
at the slow corner of the standard grade (0.004 mW of it dynamic) and the
accumulator memories the rest, since the tap memories are read only on
strobes and accesses. In the idle run, whose strobes and accesses go on,
the tap memories take 0.021 mW. Sign-off's ``power_mw`` (typical corner, its own workload) is
11.405 mW a partition (memories 0.195 mW) and 53.717 mW for the top at the
standard grade, and 12.624 mW (0.207 mW) and 59.495 mW at the fast grade.

Every signal pin of both levels keeps release 3.0's edge, layer and order
along its edge; positions are release 3.0's scaled by the ratio of the dies
along the edge, since the floorplans place them from release 3.0's pin
records (``pins/release-3.0/``). ``make pin-check`` with
``PIN_CHECK_MODE=derivative`` holds them to that, and the derivative's own
positions are recorded in ``pins/release-3.1/``. The power grid, supply pins
and blockages follow release 3.0's rules on the smaller outlines.

Release 3.0 against release 2.2
-------------------------------

Release 3.0 has release 2.2's function (``PCLIP`` at 0x1810 is now in the
sources), ports, registers, constraints and port budgets, on release 2.1's
outline and die. For the chip:

- Grades: the part is binned by its core clock. The standard grade runs
  ``clk`` at 7.272 ns (137.5 MHz) and the fast grade at 6.250 ns (160 MHz);
  ``pclk`` stays at 20 ns and the scan shift at 40 ns in both. A part is
  tested for the fast grade with ``clk`` at 6.250 ns and for the standard
  grade at 7.272 ns, under the conditions of the slow corner; sign-off
  times the func mode at both periods and the shift mode at 40 ns, and
  gives no tester guard band. Latency stays 14 clocks and throughput two
  clocks a sample, so the fast grade's sample rate is 80 MS/s a path.
- Views: every view is new. The standard grade's are under
  ``build/handoff/`` and the fast grade's under ``build/handoff-f160/``; the
  two differ only in each level's ``_func.sdc``, whose core period is the
  grade's. The Liberty views hold no period and serve both grades.
- Pins: sides, layers and the order of the ordered buses are as before, but
  places moved with the new netlist: 180 of the partition's 249 signal pins
  and 128 of the top's 589 (section Outline and pins, regenerated from
  layout-31). The top's ``clk`` pin is where release 2.1 put it (y
  1,704.78 um), and ``pclk`` moved from x 196.32 um to 194.40 um.
- Clocks: the top's tree is built without regard to its data paths. Flat
  skew is 0.514 ns and insertion 2.793 ns at the slow corner, and the
  farthest port register is 0.263 ns from its level's mean (release 2.2:
  0.345 ns, 2.560 ns and 0.168 ns); both grades share the tree.
- Spare cells: each cluster's flops are behind a spare clock gate that is
  shut after reset (:doc:`floorplan`, section Spare cells), and each
  cluster's spare constant 1 drives spare inputs.
- Power at each grade and corner, the whole top with its four partitions,
  from the locked bench's workload and idle runs on the final netlists
  (``make idle-power`` and ``make idle-power-f160``, run release-3.0).
  Standard cells are given with the memories' own figure beside them; the
  idle share is judged at the slow corner only:

  .. list-table::
     :header-rows: 1

     * - grade, corner
       - workload, standard cells
       - idle, standard cells
       - idle share
       - memories, workload and idle
     * - standard, slow (1.08 V, 125 C)
       - 86.288 mW
       - 10.182 mW
       - 11.80%
       - 3.061 mW, 0.019 mW
     * - standard, typical (1.20 V, 25 C)
       - 103.572 mW
       - 12.189 mW
       - 11.77%
       - 2.836 mW, 0.010 mW
     * - standard, fast (1.32 V, -40 C)
       - 126.325 mW
       - 14.726 mW
       - 11.66%
       - 3.684 mW, 0.017 mW
     * - fast, slow
       - 96.925 mW
       - 11.806 mW
       - 12.18%
       - 3.321 mW, 0.020 mW
     * - fast, typical
       - 116.354 mW
       - 14.150 mW
       - 12.16%
       - 3.089 mW, 0.011 mW
     * - fast, fast
       - 141.910 mW
       - 17.090 mW
       - 12.04%
       - 4.017 mW, 0.020 mW

  Sign-off's ``power_mw`` (typical corner, its own workload) is 11.542 mW
  a partition and 54.315 mW for the top at the standard grade, and
  12.787 mW and 60.207 mW at the fast grade (release-3.0).

Releases 2.1 and 2.2 against release 2.0
----------------------------------------

Release 2.1 has release 2.0's function, ports, registers, constraints and
port budgets. For the chip:

- Every view is new, written from release 2.1's layout, under the same file
  names. Each partition carries 336 spare gates and flops with 96 tie cells
  in 16 clusters, and the top 210 with 60 in 10 clusters
  (:doc:`floorplan`, section Spare cells). They drive nothing; the netlists
  list them as cells named ``spare_*``.
- Outlines: the partition's core is sized for the spares, so the partition
  is 1,867.20 x 790.02 um (release 2.0: 1,861.44 x 786.24 um) and the die
  2,274.24 x 3,409.56 um (release 2.0: 2,264.16 x 3,394.44 um). Pin sides,
  layers and order are as before; the places moved with the outline
  (section Outline and pins). The top's ``clk`` pin is at y 1,704.78 um
  (release 2.0: 1,697.22 um) and ``pclk`` at x 196.32 um (191.52 um).
- Clocks: each partition's ``clk`` pin at the top is delayed by one
  ``sg13g2_buf_4`` (cells ``u_part*_clk_delay``), so that the partitions'
  drive registers arrive at the top's mean. The farthest port register from
  its level's mean is 0.168 ns at the slow corner (release 2.0: 0.2275 ns);
  flat skew 0.345 ns and insertion 2.560 ns (0.449 and 2.779 ns).
- Power: the 148 spare flops are clocked in every cycle. Idle standard-cell
  power at the slow corner is 10.499 mW of 84.871 mW under the workload,
  12.37% (release 2.0: 8.709 of 82.791 mW, 10.52%), and at the typical
  corner 12.597 of 101.961 mW, 12.35% (release 2.0: 10.44%), run power-15
  (``make idle-power`` on layout-22; the fast corner was not run). The
  spare flops and their tree branches are most of the rise. Sign-off's
  ``power_mw`` (typical) is 11.430 mW a partition and 53.736 mW for the top
  (release 2.0: 10.816 and 51.381 mW).

Release 2.2 changes the partition alone, on release 2.1's masks:

- Function: ``PCLIP`` at 0x1810 (:doc:`interface` of the ECO's copy,
  ``build/eco2/src/doc``); 0x1810 leaves the unlisted set, so it no longer
  answers with ``pslverr``. Every other behaviour is release 2.1's.
- Masks: Metal1 to Metal5 and Via1 to Via4 of the partition change.
  TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer (wells,
  diffusion, poly, contacts, implants) are release 2.1's, and no cell is
  added, removed, moved or resized (``runs/eco-2.rst``).
- Views: the partition's GDS, LEF, netlist, Liberty and SPEF are new; its
  LEF abstract, pins and outline are unchanged. The top's own layout and
  GDS top cell are release 2.1's (``make eco-top-unchanged``), so the top is
  re-timed with the new partition views and its GDS merges the new
  partition.

A receiver takes the metal-only update by replacing the partition's GDS
and views from ``build/handoff-eco2/mpa_part`` and the top's from
``build/handoff-eco2/mpa_top``, and by ordering new masks for the layers
above only; base-layer masks and wafers held before Metal1 stay usable. The
top's netlist gains no port; the chip's timing is read again with the new
partition Liberty and SPEF.

Release 2.0 against release 1.1
-------------------------------

Release 2.0 has release 1.1's function, ports, registers, constraints and
port budgets. For the chip:

- Every view is new: GDS, LEF, netlists, Liberty, SPEF and SDC of both
  levels, written from release 2.0's layout. The files keep their names. The
  partition's netlist has 26,191 cells after synthesis (release 1.1:
  27,438) and more clock gates (165 in each correlator and 31 to 32 in each
  path equalizer, where release 1.1 had one in each).
- Outlines: the partition is 1,861.44 x 786.24 um (release 1.1:
  1,875.84 x 790.02 um) and the die 2,264.16 x 3,394.44 um (release 1.1:
  2,276.16 x 3,413.34 um). Pin sides, layers and pin order are as before;
  every pin's place moved with the outline (section Outline and pins, whose
  tables are regenerated in release 2.1). The top's ``clk`` pin was at y 1,697.22 um
  (release 1.1: 1,706.88 um) and ``pclk`` at x 191.52 um (195.36 um).
- Supply pins: the same nets, layers, widths and pitches, over the new
  outline (section Power).
- Clocks: the farthest port register from its level's mean is now
  0.2275 ns at the slow corner (release 1.1: 0.2999 ns), a partition's drive
  register; the beam input register is 0.19 ns late by the router's
  extraction. Insertion at the slow corner is 2.779 ns (2.729 ns) and the
  spread 0.449 ns (0.557 ns). See section Clocks.
- Power, standard cells, from the locked testbench's runs on the final
  netlists (``make idle-power``, run power-14 on layout-20's netlists, the three corners in one run):

  .. list-table::
     :header-rows: 1

     * - corner
       - workload 2.0
       - idle 2.0
       - workload 1.1
       - idle 1.1
       - memories 2.0, workload and idle
       - memories 1.1
     * - slow, 1.08 V, 125 C
       - 82.791 mW
       - 8.709 mW
       - 93.387 mW
       - 13.704 mW
       - 3.061, 0.019 mW
       - 7.146, 9.220 mW
     * - typical, 1.20 V, 25 C
       - 99.431 mW
       - 10.385 mW
       - 113.390 mW
       - 16.515 mW
       - 2.836, 0.010 mW
       - 7.378, 10.653 mW
     * - fast, 1.32 V, -40 C
       - 121.312 mW
       - 12.559 mW
       - not measured
       - not measured
       - 3.684, 0.017 mW
       - not measured

  Release 1.1's figures are from run power-13 on its rebuilt netlists; its
  fast corner was not run. The sign-off command's own power run, on its
  own workload at the typical corner, gives 10.816 mW for the partition
  (0.196 mW of it memories) and 51.381 mW for the top with the partitions
  counted at that figure (so-20; release 1.1: 13.518 and 61.799 mW). The memories' figures rest on the Liberty's conditions
  weighted by independent pin duties and are estimates; the memories' idle
  draw fell because a window with no drive sample no longer reads and writes
  the accumulator memory, and ``A_REN`` now follows ``A_MEN``
  (:doc:`specification`, section Quiet dumps).

Hand-off views
--------------

``make views`` collects the views of each level in ``build/handoff/LEVEL/``.
For ``mpa_part`` and ``mpa_top`` LEVEL is the level's name and CORNER is one
of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - file
     - contents
     - corner or mode
   * - ``LEVEL.gds``
     - layout, with the cells, the memories and, at the top, the partitions
       merged in
     -
   * - ``LEVEL.lef``
     - abstract with the outline, the pins and their antenna figures, and the
       obstructions
     -
   * - ``LEVEL_slow_1p08V_125C.lib``
     - timing view
     - slow, 1.08 V, 125 C
   * - ``LEVEL_typ_1p20V_25C.lib``
     - timing view
     - typical, 1.20 V, 25 C
   * - ``LEVEL_fast_1p32V_m40C.lib``
     - timing view
     - fast, 1.32 V, -40 C (memories at -55 C)
   * - ``LEVEL_CORNER.spef``
     - parasitics of the routed level
     - the corner of the same name
   * - ``LEVEL.v``
     - gate netlist of the routed level
     -
   * - ``LEVEL_func.sdc``
     - constraints
     - ``func``
   * - ``LEVEL_shift.sdc``
     - constraints
     - ``shift``
   * - ``mpa_top_sky130.v``
     - synthesized netlist of the sky130 reference, with its high-fanout nets
       buffered
     -
   * - ``mpa_top_sky130_func.sdc``
     - constraints of the sky130 reference
     - ``func``, 12.5 ns

Release 1.1 (functional ECO 1, :doc:`specification`, section Path
equalizer) changes the partition's drive clamp and nothing at the top. ``make views``
also writes its views in ``build/handoff-eco1/LEVEL/``, with the same file
names, because the chip takes the ECO partition as the same cell
``mpa_part``. These are the current views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view in ``build/handoff-eco1/``
     - against release 1.0
   * - ``mpa_part.gds``, ``mpa_part.v``, ``mpa_part_CORNER.lib``,
       ``mpa_part_CORNER.spef``
     - changed: 167 cells added and 166 removed in the drive clamp's cones,
       nets rerouted around them
   * - ``mpa_part.lef``, ``mpa_part_MODE.sdc``
     - equal: outline, pins, pin order, obstructions and constraints
   * - ``mpa_top.gds``
     - the top cell equal, with the ECO partition merged in
   * - ``mpa_top.lef``, ``mpa_top.v``, ``mpa_top_MODE.sdc``
     - equal
   * - ``mpa_top_CORNER.spef``
     - equal apart from the date line
   * - ``mpa_top_CORNER.lib``
     - written again over the ECO partition's timing views

The partition's clock tree, pins and unchanged cells did not move
(``signoff/mpa_part_eco1.toml``, section frozen), so a chip that placed
release 1.0 replaces the partition's GDS, netlist, Liberty and SPEF and
keeps its floorplan.

Each corner's SPEF is extracted from the routed DEF by the extractor and
rules that sign-off runs. These are the kit's nominal rules with capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, and the via
resistance of the technology LEF. Each corner's timing view is written in a
session of its own from the routed database, with the level's constraints
less ``set_driving_cell``, so that no corner borrows another's delays and no
arc carries the driver of a port. That session reads the constraints in the
layout flow's mode, which has the func clocks with ``test_mode`` at 0 and
``scan_en`` free. It times the level over the router's own extraction, with
the same rules and via resistance, which gives more wire capacitance than the
SPEF (3.6% in the partition and 0.6% at the top, typical corner, route-11).
The arcs of the timing views are therefore a little slow (:doc:`floorplan`,
section Layout and views). No timing view is written for the shift mode,
which is given by the netlist, the SPEF and ``LEVEL_shift.sdc``. The kit has
no memory view at -40 C, and the partition's fast view times its memories at
1.32 V and -55 C (``FLOW_MEMORY_CORNER`` in ``flow/flow.mk``). The top's
views are written over the partition's views of the same corner and describe
the whole die. They carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``.

Each ``LEVEL_MODE.sdc`` is the level's constraint file read in one mode on
the routed level, with its parasitics at all three corners, and written back
as plain SDC. The port budgets in it name the register that was chosen as
the reference near the mean clock arrival, the units are stated, and no
other file is sourced. The sky130 reference's file is read on its
buffered netlist.

The netlists hold the fill cells and antenna diodes and have no supply
ports. In ``mpa_top.v`` the partitions are instances of ``mpa_part``, whose
netlist is ``mpa_part.v``. The sky130 reference is synthesis-only (below).

Read back
~~~~~~~~~

``make views-readback`` reads the hand-off views back with the tools that
take them. Run views-20 read those of layout-20 (run views-2 had read
release 1.0's).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - views
     - read back
   * - ``LEVEL.gds``, both levels
     - in KLayout, with the top cell's name and its outline held against the
       abstract
   * - ``LEVEL.lef``, both levels
     - by the layout tool, with the count of signal ports and the size.
       ``mpa_part.lef`` is also read by the top's own flow.
   * - ``mpa_top`` timing views, all three corners
     - in static timing against the abstract's pins, with the clocks and the
       clock, setup, hold and clock-to-output arcs
   * - ``mpa_part`` timing views, slow and fast
     - by the top's flow, and as the partition's model in the top's timing
       sessions
   * - ``mpa_part.v`` with its slow SPEF and both per-mode SDCs
     - in static timing, with setup and hold at the slow corner
   * - ``mpa_top.v`` with its slow and fast SPEFs and both per-mode SDCs
     - in static timing, with setup at the slow corner and hold at the fast
       one
   * - ``mpa_top_sky130.v`` with ``mpa_top_sky130_func.sdc``
     - in static timing, with ideal clocks

Every SDC must be self-contained. Every timing session must find no
unconstrained endpoint. Those on the routed levels must also find every
driver annotated and a worst slack within 50 ps of that of the sign-off run
on the same GDS. In views-20 every check passed, and the netlists with their
SPEFs and SDCs matched so-20 to 2 ps.

.. list-table:: Read back against sign-off (ns, views-20 and so-20)
   :header-rows: 1

   * - level
     - mode
     - corner
     - check
     - views
     - sign-off
   * - ``mpa_part``
     - func
     - slow
     - setup
     - 0.6776
     - 0.6781
   * - ``mpa_part``
     - func
     - slow
     - hold
     - 0.2733
     - 0.2738
   * - ``mpa_top``
     - func
     - slow
     - setup
     - 0.7509
     - 0.7509
   * - ``mpa_top``
     - func
     - fast
     - hold
     - 0.0970
     - 0.0970
   * - ``mpa_top``
     - shift
     - slow
     - setup
     - 16.6428
     - 16.6448

The read-back leaves out the typical SPEFs (only ``make idle-power`` and
``make flat-clocks`` read them), the partition's typical timing view (only
the top's views session at the typical corner reads it), the partition's
fast SPEF, the partition's timing views against its own abstract, any SDC at
the typical corner, and the GDS content beyond the top cell and its outline.
The partition's hold is not checked at the fast corner.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - core margin
     - signal pin layers
   * - ``mpa_part``
     - 1,867.20 x 790.02 um (1.475 mm2)
     - 10.08 um east and west, 11.34 um north and south
     - Metal3 on the west and east edges
   * - ``mpa_top``
     - 2,274.24 x 3,409.56 um (7.754 mm2)
     - 10.08 um east and west, 11.34 um north and south
     - Metal3 on the west and east edges, Metal2 on the north and south
       edges

Signal pins are rectangles of 0.72 x 0.20 um that touch the die edge, with
the long side across it. The partitions stand in the top with their origins
at these points, all in R0, with a keep-out of 10 um around each and
channels of 22.68 um between them.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - paths
   * - ``u_part0``
     - 366.72, 2,532.60
     - 0, 1
   * - ``u_part1``
     - 366.72, 1,719.90
     - 2, 3
   * - ``u_part2``
     - 366.72, 907.20
     - 4, 5
   * - ``u_part3``
     - 366.72, 94.50
     - 6, 7

The tables below and the supply pin tables are generated by
``scripts/pin_table.py`` from the routed DEFs of run layout-31, with this
command:

.. code-block:: text

   python3 scripts/pin_table.py build/mpa_part/route.def build/mpa_top/route.def

West and east edges are read from north to south, north and south edges from
west to east. A bus's bit order is given as its indices in that reading
direction. Where it is "unordered", the pin placer set the order by wire
length inside the place given, and it can move with the next layout.

The signal pins of each released level are committed in
``pins/release-N/LEVEL.csv``, written by ``scripts/pin_record.py`` from the
level's routed DEF (``make pin-record PIN_RELEASE=N``). A row gives a pin's
edge, layer, centre in um and rank along its edge, counted in the reading
direction above. The first line names the DEF and its SHA-256. Supply pins
are not recorded.

Any change of a pin re-routes the chip, so ``make pin-check`` compares the
routed DEFs of ``mpa_part`` and ``mpa_top`` with release 3.0's files and
fails on every pin that moved, appeared, vanished or changed edge or layer.
It is one of the project checks of ``make signoff``. A derivative keeps the
base's edge, layer and order of every pin and may move them along the edge.
It is checked against the base's files with:

.. code-block:: text

   make pin-check PIN_CHECK_MODE=derivative \
      PIN_CHECK_DEF="build/mpa_part_t512/route.def build/mpa_top_t512/route.def"

The script exits with 1 on a breach and with 2 when a DEF or pin file cannot
be read, for example a missing file, a line it cannot parse or a pin without
a placement.

.. list-table:: ``mpa_part`` signal pins
   :header-rows: 1
   :widths: 8 22 10 22 38

   * - edge
     - ports
     - layer
     - place (um)
     - bit order
   * - west
     - ``mix_data[63:0]``
     - Metal3
     - y 616.14 to 469.14
     - unordered
   * - west
     - ``mix_switch``
     - Metal3
     - y 605.22
     -
   * - west
     - ``mix_valid``
     - Metal3
     - y 550.62
     -
   * - west
     - ``dwell_index[6:0]``
     - Metal3
     - y 523.74 to 516.18
     - unordered
   * - west
     - ``dwell_strobe``
     - Metal3
     - y 522.06
     -
   * - west
     - ``scan_en``
     - Metal3
     - y 410.34
     -
   * - west
     - ``clk``
     - Metal3
     - y 395.22
     -
   * - west
     - ``cfg_addr[10:0]``
     - Metal3
     - y 384.30 to 311.22
     - unordered
   * - west
     - ``cfg_wdata[31:0]``
     - Metal3
     - y 382.62 to 294.42
     - unordered
   * - west
     - ``cfg_rdata[31:0]``
     - Metal3
     - y 380.94 to 323.82
     - unordered
   * - west
     - ``cfg_ack``
     - Metal3
     - y 345.66
     -
   * - west
     - ``cfg_req``
     - Metal3
     - y 343.98
     -
   * - west
     - ``cfg_err``
     - Metal3
     - y 322.98
     -
   * - west
     - ``cfg_write``
     - Metal3
     - y 310.38
     -
   * - west
     - ``monitor_data[23:0]``
     - Metal3
     - y 249.90 to 212.94
     - unordered
   * - west
     - ``test_mode``
     - Metal3
     - y 244.86
     -
   * - west
     - ``rst_n``
     - Metal3
     - y 244.02
     -
   * - west
     - ``monitor_valid``
     - Metal3
     - y 216.30
     -
   * - west
     - ``scan_out[7:0]``
     - Metal3
     - y 90.30 to 20.16
     - 7 to 0
   * - west
     - ``scan_in[7:0]``
     - Metal3
     - y 86.52 to 16.38
     - 7 to 0
   * - east
     - ``drive_valid``
     - Metal3
     - y 638.82
     -
   * - east
     - ``drive_data[47:0]``
     - Metal3
     - y 627.48 to 97.02
     - 0 to 47

In the partition, ``clk`` is at the middle of the west edge and the scan
ports sit in pairs at its south end, each ``scan_in[k]`` just below its
``scan_out[k]``. The drive bus leaves the east edge in path order between
the tap and accumulator memories, ``drive_valid`` at the north end.

.. list-table:: ``mpa_top`` signal pins
   :header-rows: 1
   :widths: 8 22 10 22 38

   * - edge
     - ports
     - layer
     - place (um)
     - bit order
   * - west
     - ``beam_data[191:0]``
     - Metal3
     - y 1949.22 to 1460.34
     - 0 to 23 interleaved with 96 to 119, then 48 to 71 interleaved with 144 to 167, then 24 to 47 interleaved with 120 to 143, then 72 to 95 interleaved with 168 to 191
   * - west
     - ``beam_valid``
     - Metal3
     - y 1709.82
     -
   * - west
     - ``clk``
     - Metal3
     - y 1704.78
     -
   * - west
     - ``rst_n``
     - Metal3
     - y 1699.74
     -
   * - north
     - ``apb_penable``
     - Metal2
     - x 11.04
     -
   * - north
     - ``presetn``
     - Metal2
     - x 156.00
     -
   * - north
     - ``apb_pready``
     - Metal2
     - x 174.24
     -
   * - north
     - ``apb_psel``
     - Metal2
     - x 175.20
     -
   * - north
     - ``apb_pslverr``
     - Metal2
     - x 179.04
     -
   * - north
     - ``apb_prdata[31:0]``
     - Metal2
     - x 186.72 to 239.52
     - unordered
   * - north
     - ``apb_pwrite``
     - Metal2
     - x 191.52
     -
   * - north
     - ``pclk``
     - Metal2
     - x 194.40
     -
   * - north
     - ``apb_pwdata[31:0]``
     - Metal2
     - x 202.08 to 273.12
     - unordered
   * - north
     - ``apb_paddr[15:0]``
     - Metal2
     - x 207.84 to 252.96
     - unordered
   * - east
     - ``drive_valid[3:0]``
     - Metal3
     - y 3171.42 to 733.32
     - 0 to 3
   * - east
     - ``drive_data[191:0]``
     - Metal3
     - y 3160.08 to 191.52
     - 0 to 191
   * - south
     - ``scan_en``
     - Metal2
     - x 146.40
     -
   * - south
     - ``dwell_index[6:0]``
     - Metal2
     - x 154.08 to 172.32
     - unordered
   * - south
     - ``dwell_strobe``
     - Metal2
     - x 176.16
     -
   * - south
     - ``monitor_data[23:0]``
     - Metal2
     - x 191.52 to 237.60
     - unordered
   * - south
     - ``scan_in[36:0]``
     - Metal2
     - x 192.48 to 381.60
     - unordered
   * - south
     - ``scan_out[36:0]``
     - Metal2
     - x 193.44 to 396.96
     - unordered
   * - south
     - ``monitor_valid``
     - Metal2
     - x 208.80
     -
   * - south
     - ``test_mode``
     - Metal2
     - x 285.60
     -

At the top, ``beam_data`` enters in the order of the mixer's stage-1 pairs
(beams 0 and 4, 2 and 6, then 1 and 5, 3 and 7), the two words of a pair
interleaved bit by bit, with ``beam_valid``, ``clk`` and ``rst_n`` at the
middle of the bus. Each ``drive_valid[Q]`` and the 48 bits of ``drive_data``
that partition Q drives lie level with the partition pins behind them, and
the bus leaves in path order from the north. On the south edge the top's
own chains (ports 32 to 36) lie at x 214.56 to 223.20 um, each
``scan_in[k]`` next to its ``scan_out[k]``. The partitions' chains (ports 0
to 31) lie at x 329.76 to 390.24 um, with the 32 ``scan_in`` ports in the
middle and the ``scan_out`` ports in two groups of 16 on either side, each
15.36 um from its ``scan_in[k]``. Their order has no fixed pattern.

Power
-----

There is one supply, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V to 1.32 V
over the corners). Inside the partition the memories' ``VDD!`` and
``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS``. In the supply
pin tables, centres are across the straps and extents along them.

.. list-table:: ``mpa_part`` supply pins
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - pitch (um)
     - centres (um)
     - extent (um)
   * - ``VDD``
     - TopMetal1
     - 24
     - 2.20
     - 75.60
     - x 61.48 to 1800.28
     - y 11.12 to 779.31
   * - ``VSS``
     - TopMetal1
     - 25
     - 2.20
     - 75.60
     - x 23.68 to 1838.08
     - y 10.71 to 778.90

.. list-table:: ``mpa_top`` supply pins
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - pitch (um)
     - centres (um)
     - extent (um)
   * - ``VDD``
     - TopMetal2
     - 45
     - 2.20
     - 75.60
     - y 62.74 to 3389.14
     - x 10.08 to 2264.16
   * - ``VSS``
     - TopMetal2
     - 45
     - 2.20
     - 75.60
     - y 24.94 to 3351.34
     - x 10.08 to 2264.16

In the partition, Metal1 rails follow the rows, and TopMetal1 straps 2.2 um
wide run north to south over them, ``VSS`` and ``VDD`` alternating every
37.8 um. These straps are the partition's supply pins. Over each memory,
Metal5 straps 2.0 um wide at a pitch of 12 um cross the memory's Metal4
supply pins and meet the TopMetal1 straps (``flow/pdn_mpa_part.tcl``).

The top has Metal1 rails, TopMetal1 straps north to south outside the
partitions and TopMetal2 straps east to west over the whole core, all 2.2 um
wide. The TopMetal2 straps of each net are 75.6 um apart and the TopMetal1
straps 151.2 um apart (:doc:`floorplan`, section Top power grid). Vias join
the TopMetal2 straps to the top's TopMetal1 straps and to the partitions'
TopMetal1 pins wherever the same net crosses. The TopMetal2 straps are the
top's supply pins (``flow/pdn_mpa_top.tcl``).

The top's abstract gives each supply net as 45 rectangles on TopMetal2, 2.2
um wide and running from x = 10.08 um to x = 2,254.08 um, with no other
supply shape. Its obstruction covers every layer from Metal1 to TopMetal2
over the whole outline (0 to 2,264.16 um by 0 to 3,394.44 um), so it also
covers the pin straps and the 10.08 um margins at their ends. TopMetal2 is
the kit's highest metal, and TopMetal1 below it is closed. The chip's grid
can therefore reach a strap only on TopMetal2, at one of its ends, and no
wire of the chip can cross ``mpa_top``. The straps lie at ``VSS`` y = 24.94
+ 75.6 n um (n = 0 to 44) and ``VDD`` y = 62.74 + 75.6 n um (n = 0 to 43)
and y = 3,334.00 um above the die's south edge. An extension from a strap's end to the die edge crosses the
margin, which holds no TopMetal1 or TopMetal2 of the top in the routed DEF
of layout-20 but lies under the abstract's obstruction. The chip's grid tool
must therefore be allowed to draw these extensions over the obstruction. The
beam router abuts the west edge, and the straps can be fed there only where
the router leaves TopMetal2 free.

The specification's static drop of 3% a rail is shared as 1.5% in the
partition and 1.5% at the top, and the chip's grid, pad ring and package
come on top of it. so-20 measured 0.037% in the partition and 0.373%
(4.48 mV) at the top, at 1.2 V with each supply ideal along the whole length
of each pin strap (release 1.1: 0.060% and 0.197%). The top's peak is on
the west edge at y = 1,950 um, where the clock root, the mixer's gate and
the beam input register's 24 gates stand together. The top's figure counts
each partition as one load of 10.82 mW, from the partition's run, and is an
estimate on that account. Fed only at its two ends, a strap adds the drop
along itself. A strap is 2,244 um of TopMetal2, 2.2 um wide, at 0.0145 ohm
a square (14.8 ohm), and carries a 45th of the 42.8 mA that the 51.38 mW of
so-20's grid run draws at 1.2 V. With that current spread evenly along it,
the drop at its middle is I R / 8 = 1.8 mV, or 0.15% (estimate). Fed from
one end only it is I R / 2, or 0.59%. Added to the 0.373% of the grid run,
these give 0.52% and 0.96% (estimates), both within the top's 1.5%. The
current density of both nets at both levels is at most 0.340 of the kit's
DC limit, at the Metal1 supply pin of a clock leaf buffer at the top's west
edge (density-20, on the grid runs of so-20; release 1.1: 0.287).

Blockages
---------

.. list-table::
   :header-rows: 1

   * - layer
     - ``mpa_part`` abstract
     - ``mpa_top`` abstract
   * - Metal1 to Metal5
     - closed over the outline
     - closed over the outline
   * - TopMetal1
     - closed, except the supply straps
     - closed over the outline
   * - TopMetal2
     - open
     - closed over the outline, the supply straps included

Nothing routes over ``mpa_top``. Over ``mpa_part`` only TopMetal2 is open,
and ``mpa_top`` uses it there for supply straps alone. The partition's
signals route up to Metal5 and the top's up to TopMetal1. A top that places
``mpa_part`` keeps 10 um clear around it, as ``mpa_top`` does, where its
rows are cut. For the antenna check of the level above, both abstracts
give the gate area and the largest cumulative ratios of every input pin
(except ``apb_penable`` of ``mpa_top``, which drives nothing), the
diffusion area of every output pin, and the partial metal areas of the
level's own wires where they reach a pin (175 of 247 signal pins of
``mpa_part``, 348 of 587 of ``mpa_top``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 26 18 14 32

   * - clock
     - pin
     - func
     - shift
     - reaches
   * - ``clk``
     - west edge, y 1,704.78 um, Metal3
     - 7.272 ns (137.5 MHz)
     - 40 ns (25 MHz)
     - 16,800 registers, 14,844 of them in the partitions, and the 12
       memories (layout-20)
   * - ``pclk``
     - north edge, x 196.32 um, Metal2
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns (25 MHz)
     - 100 registers on the APB side of the bridge (layout-20)

In the shift mode the same two ports carry the shift clocks. The two clocks
need no phase relation, because no chain mixes them and the paths between
them are bounded to one ``clk`` period in each mode with the hold check cut.
The scan shift testbench runs them in phase. Inside the top a trunk runs
from ``clk`` along the west strip to each partition's ``clk`` pin at the
middle of its west edge (y 393.12 um in the partition). The tree reads each
partition's internal latency from its timing view and reaches the partition
pins early by that much. The partitions' registers then arrive with the
top's (:doc:`floorplan`, section Clock tree).

.. list-table:: Clock arrivals, func mode (ns, ``make flat-clocks`` on layout-20)
   :header-rows: 1

   * - clock
     - corner
     - earliest register
     - insertion
     - spread
     - memories
   * - ``clk``
     - slow
     - 2.330
     - 2.779
     - 0.449
     - 2.261 to 2.389
   * - ``clk``
     - typical
     - 1.465
     - 1.738
     - 0.273
     - 1.425 to 1.495
   * - ``clk``
     - fast
     - 0.952
     - 1.137
     - 0.186
     - 0.948 to 0.988
   * - ``pclk``
     - slow
     - 0.641
     - 0.680
     - 0.038
     -
   * - ``pclk``
     - typical
     - 0.397
     - 0.421
     - 0.024
     -
   * - ``pclk``
     - fast
     - 0.262
     - 0.278
     - 0.016
     -

``make flat-clocks`` times the hand-off netlists of both levels as one
design, with each level's SPEF of the corner (the partition's read into each
instance), one corner a session, with propagated clocks, the top's
constraints and their 5% late derate. Times count from the ideal edge at the
input of the ``sg13g2_buf_4`` that the constraints place on each clock port,
whose share the chip's tree replaces. Insertion is the latest arrival at any
register, and spread is the latest less the earliest over every register of
the clock, not only over those that exchange data. Memory clock pins are
listed apart. The latest ``clk`` register is the mixer's
``u_mix12.add_q[3][1]``, behind ``u_mixer_gate``, at every corner. The
earliest is ``u_part0/drive_data[11]`` at the slow corner and
``u_monitor.u_pipe_part0.g_stage[2].data[13]`` at the typical and fast ones.
The latest ``pclk`` register is ``u_bridge.u_apb_slave.apb_prdata[23]``. The
specification's limits are 5.1 ns of insertion and 0.7 ns of skew at the
slow corner. Release 1.1 (run clocks-6) had 2.729 ns and 0.557 ns.

``make flat-clocks`` also holds every register on a port path to 0.28 ns of
the mean clock arrival of its level, at every corner (0.3 ns in release 1.x) (:doc:`specification`,
section Sizes and margins). A register is on a port path when a path from an
input with a budget ends at it or a path to an output starts at it. At the
top the mean is taken over the top's own registers, as sign-off takes it
with the partitions read as macros, and the registers behind the top's ports
include each partition's drive and scan registers. In a partition the mean
is taken over that instance's registers. Memories are left out of every mean.

.. list-table:: Port registers from the mean clock arrival (ns, ``clk``, layout-20)
   :header-rows: 1

   * - corner
     - level
     - mean
     - farthest
     - register
   * - slow
     - ``mpa_top``
     - 2.447
     - -0.2275
     - ``u_part0/drive_data[11]``
   * - typical
     - ``mpa_top``
     - 1.525
     - -0.1234
     - ``u_part0/drive_data[11]``
   * - fast
     - ``mpa_top``
     - 0.996
     - -0.0630
     - ``u_part0/drive_data[11]``
   * - slow
     - ``mpa_part``
     - 2.361
     - -0.1073
     - ``u_part2/drive_data[11]``
   * - typical
     - ``mpa_part``
     - 1.513
     - -0.0636
     - ``u_part1/drive_data[11]``
   * - fast
     - ``mpa_part``
     - 0.996
     - -0.0380
     - ``u_part1/drive_data[11]``

The ``pclk`` registers lie within 0.03 ns of their mean. Release 1.1's
farthest register was the beam input register, +0.2999 ns at the slow
corner. Against a mean over every register of the die (2.379 ns at the slow
corner) the beam input register ``u_beam_input.sample_data[126]`` is
0.257 ns late (release 1.1: 0.412 ns); this figure is printed and not
judged. The hand-off constraints name reference registers at the top's own
mean, and the budgets count from that mean.

The port budgets below count from the mean clock arrival at the registers,
which lies between the earliest and the latest arrival above. The chip's
tree should therefore bring the registers that launch into and capture from
``mpa_top``'s ports to that mean, not to the clock pin.

``make flat-timing`` times the same netlists and SPEFs as one design in both
modes at the slow and fast corners. On layout-20 it gave the worst slacks
below (release 1.1: setup +0.736 ns, hold +0.069 ns). The worst setup slack
of a path between the top and a partition is 0.860 ns (func mode, slow
corner), and the worst hold slack of such a path 0.158 ns (fast corner).

.. list-table:: Flat timing (ns, layout-20)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - 0.736
     - 0.284
   * - func
     - fast
     - 2.452
     - 0.088
   * - shift
     - slow
     - 16.645
     - 0.284
   * - shift
     - fast
     - 18.652
     - 0.088

Port budgets
------------

The budgets are those of ``constraints/mpa_top.sdc``. Each counts from the
clock arrival at a reference register near the mean (``at_mean_arrival``),
which the per-mode SDC names. The minimum delay is 0 on all ports. Both
clocks have an uncertainty of 0.22 ns for setup and 0.05 ns for hold, and
cell and net delays are derated by 5% each way. T is the period of the
port's clock in the mode.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 18 26

   * - ports
     - clock
     - func (ns)
     - shift (ns)
     - driver or load
   * - ``beam_valid``, ``beam_data``
     - ``clk``
     - input 2.6
     - input 2.6
     - ``sg13g2_buf_4``
   * - ``monitor_valid``, ``monitor_data``, ``dwell_strobe``,
       ``dwell_index``
     - ``clk``
     - input 3.3
     - input 3.3
     - ``sg13g2_buf_4``
   * - ``drive_valid``, ``drive_data``
     - ``clk``
     - output 3.6
     - output 3.6
     - 20 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - input 8
     - input 8
     - ``sg13g2_buf_4``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output 8
     - output 8
     - 10 fF
   * - ``scan_in[35:0]``
     - ``clk``
     - input 2.182 (0.3 T)
     - input 12 (0.3 T)
     - ``sg13g2_buf_4``
   * - ``scan_in[36]``
     - ``pclk``
     - input 6 (0.3 T)
     - input 12 (0.3 T)
     - ``sg13g2_buf_4``
   * - ``scan_out[35:0]``
     - ``clk``
     - output 3.636 (0.5 T)
     - output 20 (0.5 T)
     - 10 fF
   * - ``scan_out[36]``
     - ``pclk``
     - output 10 (0.5 T)
     - output 20 (0.5 T)
     - 10 fF
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1
     - ``sg13g2_buf_4``
   * - ``rst_n``
     - ``clk``
     - max delay 7.272
     - max delay 40
     - ``sg13g2_buf_4``
   * - ``presetn``
     - ``pclk``
     - max delay 20
     - max delay 40
     - ``sg13g2_buf_4``
   * - ``clk``, ``pclk``
     -
     -
     -
     - ``sg13g2_buf_4``

Every register on a port path must arrive within 0.3 ns of the mean
(:doc:`specification`, section Sizes and margins), and within 0.28 ns from
release 2.0. On layout-20 the farthest is a partition's drive register,
``u_part0/drive_data[11]``, 0.2275 ns early at the slow corner (2.220 ns
against a mean of 2.447 ns), and ``make flat-clocks`` checks every such
register at every corner on every layout. In release 1.1 it was the beam
input register, 0.2999 ns late.
An input delay is the time after the reference edge by which the input has
settled at the pin, and an output delay is the time that the outside takes
from the pin to its capture. The functional ports keep their func budgets
in the shift mode. ``rst_n`` and ``presetn`` are bounded by ``set_max_delay
-ignore_clock_latency`` to one period of their clock and have no hold check.
Because ``scan_en`` is held by case analysis in both modes, its transitions
are not signed off. The layout flow timed it from the port with no input
delay at the func period.

A top that places ``mpa_part`` must meet the partition's boundary budgets of
``constraints/mpa_part.sdc``. Inputs arrive and outputs leave within 0.3 T
of the partition's mean clock arrival (input delay 2.182 ns and output delay
5.090 ns in func, 12 ns and 28 ns in shift), ``rst_n`` included, with 20 fF
on the drive bus and 10 fF on the other outputs (:doc:`constraints`, section
Partition boundary).

Resets
------

Both resets are active low and asynchronous at the pins. Their outcome at
the ports, alone and together and with an access open, is given in
:doc:`interface`, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - reset
     - synchronization
     - low for at least
     - while in reset
   * - ``rst_n``
     - asserted and released through two ``clk`` registers at the top
       (``sync_cell`` ``u_core_reset_sync``) and two more in each partition
       (``sync_cell`` ``u_reset_sync``); counting the first ``clk`` edge
       that samples ``rst_n`` low as edge 1, the top is in reset from edge 2
       and the partitions from edge 4; counting the first edge that samples
       it high as edge 1, the top captures inputs again from edge 3 and the
       partitions leave reset at edge 4
     - three cycles of a running ``clk``
     - ``drive_valid`` and ``drive_data`` are zero, beam, monitor and dwell
       inputs are ignored, and an APB access that starts completes with
       ``apb_pslverr``
   * - ``presetn``
     - asserted at once, released through two ``pclk`` registers
       (``reset_sync_cell`` ``u_bridge.u_apb_slave.u_reset_sync``)
     - no minimum is specified
     - ``apb_pready`` is low, and the core domain runs on

A shorter ``rst_n`` pulse resets either the whole core domain or none of it.
The APB side sees the core reset through a second ``reset_sync_cell``
(``u_bridge.u_apb_slave.u_core_reset_sync``), which flags it at once and
clears the flag through two ``pclk`` registers. After a core reset every
path drives zeros until the first dwell switch, and an APB access whose
setup phase starts five or more ``pclk`` cycles after ``rst_n`` rises is
served normally. After ``presetn`` a transfer may start in the first
``pclk`` cycle. With ``test_mode`` high the synchronizers of ``rst_n`` and
``presetn`` are bypassed.

Scan
----

Mux-D scan flops replace all flops except the first stage (``meta_q``) of
each ``sync_cell`` and ``reset_sync_cell``. Each chain shifts on one clock,
and the clock gates' test enable is ``scan_en``, which keeps the chains
clocked while they shift. Chain lengths are those that the layout flow
stitched in layout-20. The shift simulation (``make scan-shift``) traced and
shifted all 8 chains of the partition and all 37 of the top on the placed
levels of layout-20 (run scan-20).

.. list-table::
   :header-rows: 1

   * - top ports
     - chains
     - clock
     - flops a chain
   * - ``scan_in[8Q+k]``, ``scan_out[8Q+k]``, Q = 0 to 3, k = 0 to 7
     - chain k of ``u_partQ`` (its ports ``scan_in[k]``, ``scan_out[k]``)
     - ``clk``
     - 463 or 464
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top's four ``clk`` chains
     - ``clk``
     - 488 or 489
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top's ``pclk`` chain
     - ``pclk``
     - 96

To shift, ``test_mode`` and ``scan_en`` are held at 1, ``rst_n`` and
``presetn`` are held high, and ``clk`` and ``pclk`` run at 25 MHz (40 ns),
the shift mode of the constraints. A load of the longest chain takes 489
cycles (19.56 us). ``scan_en`` reaches the scan flops through a buffer tree
of fan-out 8.

Register access
---------------

The payload computer reaches the registers and memories over APB3 on
``pclk``, with 16-bit byte addresses and 32-bit data. The map is given in
full in :doc:`interface`, section Address map.

.. list-table::
   :header-rows: 1

   * - byte address
     - contents
   * - 0x0000 to 0x00FF
     - top registers (``ID``, ``CONTROL``, ``OVERRUN``, ``DWELL_STATUS``,
       ``DWELL_IGNORED``)
   * - 0x8000 + Q x 0x2000 + 0x0000 to 0x0FFF
     - partition Q, tap memories of paths 2Q and 2Q+1
   * - 0x8000 + Q x 0x2000 + 0x1000 to 0x11FF
     - partition Q, accumulator memory
   * - 0x8000 + Q x 0x2000 + 0x1800 to 0x18FF
     - partition Q registers

An unaligned or unmapped access completes with ``apb_pslverr`` and has no
effect. The bridge carries one access at a time across to ``clk``. It starts
on ``apb_psel`` and does not read ``apb_penable``, because it never answers in
the cycle in which a transfer starts, so every answer falls in an access
phase. An access that the core side serves takes at least seven ``pclk``
cycles. One that is refused because of a core reset can end with
``apb_pslverr`` from the second cycle. ``apb_pready`` is high for the
completing cycle only, and ``apb_prdata`` is zero outside it.

Not covered by sign-off
-----------------------

Both levels of layout-20 gave SIGNOFF PASS in so-20, the partition with
29 checks and the top with 30, the levels and goals included. Beyond the
sign-off command, the kit's stricter antenna deck was run on the top's final
GDS with the partitions merged and found no marker in 31 rules (release
2.0: antenna-strict-3, 19 min 53 s and 2.6 GB; releases 1.0 and 1.1:
antenna-strict-1 and -2). These items were not checked, or rest on a model that is
coarser than the layout.

- The DRC deck's density rules were not run, and neither GDS contains metal
  fill. Fill is left to the chip, inside the die outline as well, and the
  SPEF files count no fill capacitance.
- The top's DRC and LVS took ``mpa_part`` as a black box, which passed both
  in the partition's run. No DRC of the merged die was run flat.
- The static IR drop assumes ideal supplies along the pin straps, and the
  top's figure counts each partition as one load (estimate). No dynamic drop
  was analyzed.
- Power figures rest on activity from a run without cell delays, so glitch
  power is not counted. The idle and full-load figures of ``make idle-power``
  count the standard cells; the memories beside them rest on the Liberty's
  conditions weighted by independent pin duties (estimates).
- The sign-off command holds port registers to 0.5 ns of the mean clock
  arrival. ``make flat-clocks`` judges release 2.0's 0.28 ns (the
  specification's limit is 0.3 ns) on the hand-off views (Clocks).
- Only the shift mode is timed for test. A capture cycle with ``test_mode``
  high was not timed as a separate mode, and no test patterns or fault
  coverage are delivered.
- The partition's fast corner times its memories at -55 C beside cells at
  -40 C (Hand-off views).
- The timing views are written over the router's extraction, which gives
  3.6% more wire capacitance than the hand-off SPEF in the partition and
  0.6% more at the top, so their arcs are a little slow (Hand-off views).
- The sky130 reference is synthesis-only and not laid out. Its constraints
  and netlist were judged without wires (SIGNOFF PARTIAL by design). Its
  high-fanout nets are buffered on the unplaced netlist, and its timing at
  80 MHz (``make sky130-timing``) is an estimate with ideal clocks and no
  wires, because its memory has a typical view only
  (``runs/sky130-buffer.rst``).
