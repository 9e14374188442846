Floorplan
=========

The partition ``mpa_part`` is placed first and written out as an abstract and
a timing view for each corner. The top ``mpa_top`` then places four copies of
that abstract in a stack along its east edge. The scripts in ``flow/`` size
and lay out both levels from the synthesized netlists. They find every macro,
register group and port by name or by connection, so the same scripts follow
the netlist as it changes. The sizes below are those of the run of
``make layout-place`` on the netlists synthesized with TAPS = 3 (29,050 cells
in the partition and 8,047 of the top's own).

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
     - 423,528 um2
   * - growth from scan flops
     - 53,677 um2
   * - memories (2 x 784.48 x 118.78 + 784.48 x 64.36)
     - 236,850 um2
   * - core at 53%
     - 1,347,274 um2

Both tap memories sit side by side along the north edge, so they set the
width of the core: two memory widths and two keep-outs of 10 um, rounded up
to whole sites, give 1,589.28 um. The height follows from the area and is
rounded up to whole rows, 225 rows or 850.50 um. A margin of about 10 um
(a whole number of sites and rows) gives a die of 1,609.44 x 873.18 um.
After placement, with repair buffers, the utilization is 54.3%.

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
partitions stand in a stack against the east edge of the core with
``u_part0`` at the north. Channels between them are rounded up to whole rows
from 20 um, to 22.68 um. The stack is 4 x 873.18 + 3 x 22.68 = 3,560.76 um
tall, and with bands of about 100 um above and below it sets the height,
and through the aspect ratio the width. The die is 2,522.40 x 3,783.78 um.
The west strip beside the stack is 882.8 um wide. The die would only grow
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
     - north band, above the middle of the strip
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
followed by the scan stitch, repair of slew, load, fanout and wire length
(nets longer than 600 um are buffered, because the kit's slew limit of 2.5 ns
lets one buffer drive a net across the top), setup repair and detailed
placement. Timing is read at the slow corner with ideal clocks, the
constraints' uncertainty and 5% derates.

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
     - 0.936 ns
     - 0
     - -0.623 ns
     - 31,715
     - 496,928 um2
     - 54.3%
   * - ``mpa_part``
     - shift
     - 10.870 ns
     - 0
     - -0.623 ns
     -
     -
     -
   * - ``mpa_top``
     - flow
     - -0.476 ns
     - -4.06 ns
     - 0.197 ns
     - 10,565
     - 207,689 um2
     - 61.9% (with partitions)
   * - ``mpa_top``
     - func
     - 0.090 ns
     - 0
     - 0.197 ns
     -
     -
     -
   * - ``mpa_top``
     - shift
     - 15.523 ns
     - 0
     - 0.197 ns
     -
     -
     -

Hold is not repaired before the clock tree. The partition's hold misses are
at the memories' inputs, whose hold time is about 0.9 ns at the slow corner.
The top's misses in the flow's mode are all test paths timed at the
functional period, from ``test_mode`` and ``scan_en`` into the partitions'
``rst_n``, ``test_mode`` and scan enable trees. A trial global route finds no
overflow in the partition and 9 tracks over in the top, at the edges of the
mixer and butterfly regions.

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
