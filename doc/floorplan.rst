Floorplan
=========

The partition ``mpa_part`` is placed first and written out as an abstract and
a timing view for each corner. The top ``mpa_top`` then places four copies of
that abstract in a stack along its east edge. The scripts in ``flow/`` size
and lay out both levels from the synthesized netlists. They find every macro,
register group and port by name or by connection, so the same scripts follow
the netlist as it changes. The sizes and figures below are those of the run
of ``make layout views`` on the netlists synthesized with TAPS = 3 (29,080
cells in the partition and 8,047 of the top's own).

Partition outline
-----------------

The core is sized so that the cells and the three memories fill 53% of it.
The cell area is taken from the netlist, and the scan flops that replace the
plain ones after the floorplan are counted in already, from the area of each
flop's scan twin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - cells of the netlist
     - 413,885 um2
   * - growth from scan flops
     - 53,721 um2
   * - memories (2 x 784.48 x 118.78 + 784.48 x 64.36)
     - 236,850 um2
   * - core at 53%
     - 1,327,686 um2

Both tap memories sit side by side along the north edge, so they set the
width of the core: two memory widths and two keep-outs of 10 um, rounded up
to whole sites, give 1,589.28 um. The height follows from the area and is
rounded up to whole rows, 222 rows or 839.16 um. A margin of about 10 um
(a whole number of sites and rows) gives a die of 1,609.44 x 861.84 um.
After routing, with port, repair, clock and antenna cells, the utilization is
56.05% (run outline-3), 3.05 points over the sizing target.

Memories
--------

Every memory pin lies on the bottom edge of the macro in its R0 orientation.

.. list-table::
   :header-rows: 1

   * - memory
     - place
     - orientation
     - pins face
   * - tap memory of path 2Q (``u_loader.u_ram0``)
     - north edge, west end
     - R0
     - south
   * - tap memory of path 2Q+1 (``u_loader.u_ram1``)
     - north edge, east end
     - R0
     - south
   * - accumulator memory (``u_acc.u_ram``)
     - south edge, east end
     - MX
     - north

Each macro has a keep-out of 10 um on every side, where the rows are cut.
The registers that capture a memory's read data are found by following its
``A_DOUT`` pins through at most three gates to the first registers. They are
held in a placement region of a few rows along the pin edge, just outside
the keep-out, sized so that they fill half of it.

Partition pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - ``clk`` (middle of the edge), ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``mix_*``, ``dwell_*``, ``monitor_*``,
       ``cfg_*``
   * - east
     - ``drive_valid``, then ``drive_data[0]`` to ``drive_data[47]`` from north
       to south, spread over the logic between the tap and accumulator
       memories

The scan pins sit in pairs (``scan_in[k]``, ``scan_out[k]``) at the south end
of the west edge, nearest the top's scan ports. The other west pins are
placed by wire length below the tap memories. Signal pins are on Metal3.

Partition power grid
--------------------

Metal1 rails follow the rows. TopMetal1 straps 2.2 um wide at a pitch of
75.6 um run north to south, join the rails by stacked vias and form the
partition's supply pins. Over each memory, Metal5 straps 2.0 um wide at a
pitch of 12 um run east to west. They cross every upright Metal4 supply pin
of the memory (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1
straps. ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD``. Signals route on
Metal2 to Metal5. Metal1 holds the rails and the cells' own pins.

Top outline
-----------

The die is a portrait rectangle 1.5 times as tall as wide. The four
partitions stand in a stack at the east edge of the core with ``u_part0`` at
the north. A column 30 um wide is left between the stack and the edge of the
core. Its outer 20 um are rows that hold the drive bus's port buffers, each
level with the partition pin that feeds it, and the rest is the partitions'
keep-out. Channels between them are rounded up to whole rows
from 20 um, to 22.68 um. The stack is 4 x 861.84 + 3 x 22.68 = 3,515.40 um
tall, and with bands of 98.3 um above and below it sets the height, and
through the aspect ratio the width. The die is 2,492.16 x 3,738.42 um. The
west strip beside the stack is 822.6 um wide. The die would only grow
further if the strip and bands could not hold the top's own logic at 53%.
At the present size they hold it at about 5%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents and place
   * - beam input register (``u_beam_input``)
     - a column along the west edge, level with the beam pins
   * - mixer stages 1 and 2 (``u_mix12``)
     - a square at mid-height beside the beam input register
   * - stage-3 butterflies (``u_mix3_0`` to ``u_mix3_3``)
     - a column at the east side of the strip, level with the ``mix_*`` pins
       of the partition that each one feeds
   * - APB bridge (``u_bridge``)
     - north band, above the middle of the strip, less the copies of the
       ``cfg_`` request registers, one for each partition, which are placed
       freely so that each settles toward its partition's pins
   * - monitor and dwell input stages (``u_monitor`` and ``u_dwell`` less
       their distribution pipelines)
     - south band, below the middle of the strip

Each region is sized from the area of its cells so that they fill half of
it, and at least four of its widest cells wide. Cells of other units may
also be placed inside.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - ``clk`` at the middle and ``rst_n`` beside it; ``beam_*`` packed at
       2 um a pin around mid-height, level with the mixer
   * - east
     - ``drive_valid[Q]`` and ``drive_data[48Q+47:48Q]``, each level with the
       partition pin that drives it, so the bus leaves in path order
   * - south
     - ``monitor_*``, ``dwell_*``, ``test_mode``, ``scan_*`` (each
       ``scan_in[k]`` beside its ``scan_out[k]``)
   * - north
     - ``apb_*``, ``pclk``, ``presetn``

Top power grid
--------------

The top has Metal1 rails, TopMetal1 straps north to south and TopMetal2
straps east to west, both 2.2 um wide at 75.6 um. The TopMetal2 straps are
the top's supply pins and cross the partitions, where vias join them to the
partitions' TopMetal1 pins. In the partition's abstract TopMetal1 is closed
everywhere but on those pins.

Scan chains
-----------

Every flop except a synchronizer's first stage (``meta_q``) is replaced by
its scan twin after the floorplan (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``, and so on). The chains are stitched after a first
global placement. A flop's clock is found by walking back from its clock pin
through buffers and clock gates to a port, so chains never mix clocks. The
flops of one clock are cut into bands of equal count across the long side of
their spread, and the bands go to the ports in the same order. Each chain
runs out along its band through every other flop and back through the rest,
so it starts and ends near its scan ports.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - ports
     - flops a chain
   * - ``mpa_part``
     - ``clk``
     - 0 to 7
     - 462 or 463
   * - ``mpa_top``
     - ``clk``
     - 32 to 35
     - 488 or 489
   * - ``mpa_top``
     - ``pclk``
     - 36
     - 98

``scan_en`` reaches every scan enable and is buffered by the placement's
repair. Chains 0 to 31 of the top are the partitions' own, passed through
their ports.

Placement
---------

Global placement is timing-driven at a target density of 0.65. It is
followed by the scan stitch, a buffer on every port that switches, repair of
slew, load, fanout and wire length (nets longer than 600 um are buffered,
because the kit's slew limit of 2.5 ns lets one buffer drive a net across
the top), setup repair and detailed placement. Timing is read at the slow
corner with ideal clocks, the constraints' uncertainty and 5% derates.

The flow reads the constraints with ``scan_en`` and ``test_mode`` free, so
that paths of the shift mode are timed at the functional period too. The
placed design is also timed in the ``func`` and ``shift`` modes.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - worst setup slack
     - TNS
     - worst hold slack
     - cells
     - cell area
     - utilization
   * - ``mpa_part``
     - flow, func
     - 0.814 ns
     - 0
     - -0.625 ns
     - 31,965
     - 496,296 um2
     - 54.2%
   * - ``mpa_part``
     - shift
     - 10.747 ns
     - 0
     - -0.625 ns
     -
     -
     -
   * - ``mpa_top``
     - flow, func
     - 0.683 ns
     - 0
     - 0.308 ns
     - 10,419
     - 204,869 um2
     - 61.9% (with partitions)
   * - ``mpa_top``
     - shift
     - 15.506 ns
     - 0
     - 0.308 ns
     -
     -
     -

Hold is not repaired before the clock tree. The partition's hold misses are
at the memories' inputs, whose hold time is about 0.9 ns at the slow corner.

At the top, the drive bus runs from each partition pin through its port
buffer to its port, and no later repair adds a cell to it. Any further cell
would find a row only in a channel or a band, and the bus would leave in a
detour. Hold at the drive ports is held by the partition's own margin.

Clock tree
----------

Each level's tree is built from its clock ports by the stage script
``flow/cts.tcl``. Leaf clusters hold at most 8 sinks within 60 um, because
the kit's fan-out limit of 8 binds clock nets too. Skew is bounded at
0.15 ns, so that the builder spends none of it on data paths, and clock
gates are not copied. The builder chooses the spacing of its buffers. A
fixed spacing of 150 um gave paths of 21 to 26 cells and 1.79 to 1.89 ns of
latency in the partition, against 7 or 8 cells and 1.28 to 1.38 ns without
it. A
clock that is left with no tree, as one of ten registers or fewer can be, is
given a buffer at its port.

In the partition the three coarse gates (``u_path0.u_gate``,
``u_path1.u_gate`` and ``u_corr.u_gate``) are first moved to the centre of
the registers that each drives. The gate then starts its subtree in the
middle of its branch and is reached early, and every port register stays on
the ungated trunk. The top's gate ``u_mixer_gate`` is treated alike.

At the top, each partition's ``clk`` pin is a sink whose latency inside the
partition is read from the partition's timing view, so the trunk along the
west strip reaches the partition pins early by that latency. The drive
output registers inside the partitions then arrive with the top's own
registers.

After the tree the constraints are read again, so that the port budgets
count from the new mean arrival. Setup is repaired with a margin of 0.05 ns
and hold at the slow and fast corners together, with a margin of 0.1 ns in
the partition, where the memories' hold times leave little for the wires,
and 0.05 ns at the top. ``scan_en`` is buffered as a tree of fan-out 8 by
the placement's repair.

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - register latency
     - spread
     - clock gates reached at
     - port registers from the mean
   * - ``mpa_part``, ``clk``
     - slow
     - 1.152 to 1.318 ns, mean 1.245 ns
     - 0.165 ns
     - 0.357 to 0.485 ns
     - 0.067 ns at most
   * - ``mpa_part``, ``clk``
     - fast
     - 0.509 to 0.562 ns, mean 0.545 ns
     - 0.053 ns
     - 0.166 to 0.220 ns
     - 0.025 ns at most
   * - ``mpa_top``, ``clk``
     - slow
     - 1.728 to 1.882 ns, mean 1.820 ns
     - 0.154 ns
     - 0.856 ns
     - 0.049 ns at most
   * - ``mpa_top``, ``clk``
     - fast
     - 0.743 to 0.818 ns, mean 0.779 ns
     - 0.076 ns
     - 0.368 ns
     - 0.028 ns at most
   * - ``mpa_top``, ``pclk``
     - slow
     - 0.306 to 0.340 ns, mean 0.321 ns
     - 0.033 ns
     -
     - 0.019 ns at most

The partition pins of the top are reached at 0.550 to 0.561 ns at the slow
corner. With 1.259 to 1.266 ns inside, the partitions' registers arrive at
1.809 to 1.825 ns, within 0.010 ns of the top's mean, and within 0.016 ns
at the fast corner. The flat insertion delay is therefore about 1.9 ns at
the slow corner. The figures are those of ``reports/route_tree.rpt`` of each
level, after routing.

Routing
-------

Global routing derates Metal2 and Metal3, which also carry the pin access.
The partition uses 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The top's
logic crowds only at the edges of its regions, where many nets leave a
packed region at once, so it uses 0.5 and 0.35 and gives each cell one free
site on either side before the route. The top also places an
``sg13g2_antennanp`` beside each partition input and beside each gate that a
partition drives, because the partition's abstract carries no antenna
figures. Timing is then repaired on the global routes, antennas are repaired
with diodes at a ratio margin of 10%, and the design is routed globally
afresh. Detailed routing starts only when no gcell edge is short of real
tracks and the overflow over the derated capacity is at most 10 tracks.

Plain fill cells (``sg13g2_fill_8`` to ``sg13g2_fill_1``) are placed before
detailed routing. The kit's decap cells are not used, because they break
rule M1.b. The partition routes on Metal1 to Metal5 and the top on Metal1 to
TopMetal1. TopMetal2 carries only the top's supply straps.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - worst setup slack
     - TNS
     - worst hold slack
     - overflow
     - router violations
     - cell area
     - cells
   * - ``mpa_part``
     - clock tree
     - 0.775 ns
     - 0
     - 0.100 ns
     -
     -
     - 515,337 um2
     - 33,221
   * - ``mpa_part``
     - global route
     - 0.712 ns
     - 0
     - 0.093 ns
     - 0
     -
     - 517,989 um2
     - 33,590
   * - ``mpa_part``
     - detailed route
     - 0.750 ns
     - 0
     - 0.089 ns
     -
     - 0
     - 517,995 um2
     - 33,591
   * - ``mpa_top``
     - clock tree
     - 0.415 ns
     - 0
     - 0.050 ns
     -
     -
     - 214,651 um2
     - 11,120
   * - ``mpa_top``
     - global route
     - 0.712 ns
     - 0
     - 0.054 ns
     - 0
     -
     - 220,486 um2
     - 12,141
   * - ``mpa_top``
     - detailed route
     - 0.707 ns
     - 0
     - 0.050 ns
     -
     - 0
     - 220,486 um2
     - 12,141

Slacks are those of the flow's mode at the slow and fast corners together,
on estimated wires after the tree, on global routes, and on wires extracted
with the kit's nominal rules after detailed routing. Cells exclude fill.
Both levels end with no antenna violation.

Layout and views
----------------

``scripts/layout_gds.py`` streams the routed DEF to GDS with KLayout and the
kit's layer map, and fills each cell and memory with its layout from the
kit's GDS. The map writes every pin on its metal's drawing and pin purposes
with its label, so no pin shapes need to be copied. At the top the
partition's own GDS fills the four partition instances.

The views are written from the routed database. The abstract closes every
layer that the partition uses, and on TopMetal1 only between its supply
straps. Each corner's timing view and SPEF come from a session of their own,
with the constraints less ``set_driving_cell``. The extraction uses the
kit's nominal rules, with capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. The top is built from these views, and ``make views``
collects the GDS, abstract, timing views, netlist, SPEF and constraints of
each level in ``build/handoff/LEVEL/``.

Every stage depends on a content stamp of its scripts, settings, tool
version and the database before it, so make redoes a stage only when one of
these has changed.

Checks
------

Each stage fails on a constraint that names nothing, on a ``check_setup``
warning (unconstrained endpoints, missing port delays, unclocked registers,
loops), on a macro that is not fixed, lies outside the core, is off the
manufacturing grid or overlaps another, and on an unconnected supply pin or
supply net. ``make check-floorplan`` runs ``scripts/check_floorplan.py`` on
each placed DEF. It holds the partition to 53% utilization within 3 points,
both levels to their macro keep-outs, pin edges, drive bus order, pin and
supply layers and pin-facing memories, the top to its aspect ratio, channels
and stack, and both to their scan chains, traced through the netlist of the
DEF.
