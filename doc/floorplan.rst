Floorplan
=========

The partition ``mpa_part`` is placed first and written out as an abstract and
a timing view for each corner. The top ``mpa_top`` then places four copies of
that abstract in a stack along its east edge. The scripts in ``flow/`` size
and lay out both levels from the synthesized netlists. They find every macro,
register group and port by name or by connection, so the same scripts follow
the netlist as it changes. Figures of the partition are from run route-4
(commit 34d7e03, TAPS = 3, 27,514 cells after synthesis), and those of the
top from run route-11 (commit f40ba30, 7,337 cells of its own after
synthesis), unless another run is named. Run route-11 changed only the top,
and the partition's routed DEF in it is byte for byte that of route-4.

Partition outline
-----------------

The routed partition must lie between 52% and 53% utilization, counting
every placed cell except fill cells, plus the three memories, over the core.
The netlist lacks the clock tree, repair, hold and antenna cells, which add
10 to 12% to the cell area, so the core is sized from the routed cell area
of a full layout of the same RTL, for 52.5%, the middle of the window.
Release 2.0's core is sized from a trial layout of its RTL on release 1.1's
core (run outline-20, runs/power-recovery.rst).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - routed cells of run outline-20 (fill left out)
     - 501,104 um2
   * - memories (2 x 784.48 x 118.78 + 784.48 x 64.36)
     - 236,850 um2
   * - core at 52.5%
     - 1,405,622 um2
   * - core chosen, 1,841.28 x 763.56 um (202 rows)
     - 1,405,928 um2

The partition's shape is chosen for the smallest die. The table below was
made for release 1.0's area; the same search on release 2.0's area chooses
a core 1,841.28 um wide. With a core width
``w``, the core height is the area over ``w`` rounded up to whole rows
(``h``). The top's die is then

``W = w + 4 mx + k + c + S`` wide and ``H = 4 (h + 2 my) + 3 g + 2 B + 2 my``
tall,

with core margins ``mx`` = 10.08 um and ``my`` = 11.34 um (whole sites and
rows), the keep-out ``k`` = 10 um, the port column ``c`` = 30 um, the west
strip ``S`` = 340 um, channels ``g`` = 22.68 um and bands ``B`` = 80 um. The
die is 1.5 times as tall as wide, so its area is ``1.5 max(W, H / 1.5)^2``.
``W`` grows with ``w`` and ``H`` shrinks, and the smallest die lies where
``W = H / 1.5``. The floorplan script steps ``w`` over whole sites from the
width of the two tap memories and keeps the smallest die.

.. list-table::
   :header-rows: 1

   * - core width
     - rows
     - ``W``
     - ``H``
     - 3:2 die
     - die area
   * - 1,589.28 um (two tap memories)
     - 238
     - 2,009.60 um
     - 3,940.00 um
     - 2,626.67 x 3,940.00 um
     - 10.35 mm2
   * - 1,700.16 um
     - 222
     - 2,120.48 um
     - 3,698.08 um
     - 2,465.39 x 3,698.08 um
     - 9.12 mm2
   * - 1,800.00 um
     - 210
     - 2,220.32 um
     - 3,516.64 um
     - 2,344.43 x 3,516.64 um
     - 8.25 mm2
   * - 1,855.68 um
     - 203
     - 2,276.00 um
     - 3,410.80 um
     - 2,276.00 x 3,414.00 um
     - 7.77 mm2
   * - 1,900.32 um
     - 199
     - 2,320.64 um
     - 3,350.32 um
     - 2,320.64 x 3,480.96 um
     - 8.08 mm2
   * - 2,000.16 um
     - 189
     - 2,420.48 um
     - 3,199.12 um
     - 2,420.48 x 3,630.72 um
     - 8.79 mm2

With its margins the partition is 1,861.44 x 786.24 um (1.464 mm2, against
the goal of at most 1.52 mm2), and the die 2,264.16 x 3,394.44 um
(7.686 mm2, goal 7.8 mm2). Both tap memories still stand side by side
along the north edge, with 252 um of logic between them. After routing the
cells and memories fill 52.57% of the core (502,288 um2 of cells, run
layout-20, ``make check-outline``). Release 1.1's partition was
1,875.84 x 790.02 um and its die 7.769 mm2.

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

The answer registers of the register block (``u_regs.cfg_ack``,
``cfg_err`` and ``cfg_rdata``) are fenced beside their ``cfg_`` pins from
release 3.0, in rows at the west edge that span the pins' height and hold
the 34 registers at half fill (59 x 76 um in layout-24). Up to release 2.2
nothing held them, and the placer put them by wire length between their pins
and the read data of the loader and the accumulator controller, about 1 mm
inside the west edge. Their port path, which has 30% of the period, then set
the partition's worst setup slack at the standard grade (+0.733 ns in
release 2.2), and at 6.250 ns it was within 0.14 ns of failing while the
paths that load the registers kept 1.7 ns (run timing-23). The fence moves that
wire onto the loading paths.

Partition power grid
--------------------

Metal1 rails follow the rows. TopMetal1 straps 2.2 um wide at a pitch of
75.6 um run north to south, join the rails by stacked vias and form the
partition's supply pins. Over each memory, Metal5 straps 2.0 um wide at a
pitch of 12 um run east to west. They cross every upright Metal4 supply pin
of the memory (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1
straps. ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD``. Signals route on
Metal2 to Metal5. Metal1 holds the rails and the cells' own pins.

Derivative T512
---------------

The derivative (``doc/specification.rst``, section Derivative T512) has one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um) in place of the two
256x64 tap memories, beside the same 64x64 accumulator memory. By the kit's
abstracts the partition's memory area falls from 236,850 um2 to 200,592 um2.
The outline follows the method of section Partition outline: the core is
sized for 52.5% routed utilization, spares counted, from the routed cell area
of a trial layout of the derivative's RTL, and its width is the one that
gives the smallest 3:2 die by the die formula above, stepped over whole sites
from the width of the one tap memory and its keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate, from release 3.0
     - from the first layout (outline-t512)
   * - routed cells (fill and decap left out, spares counted)
     - 494,313 um2 (507,081 less the 12,768 um2 of standard cells that
       synthesis saves)
     - 499,537 um2
   * - memories (784.48 x 191.34 + 784.48 x 64.36)
     - 200,592 um2
     - 200,592 um2
   * - core at 52.5%
     - 1,323,719 um2
     - 1,333,665 um2
   * - core by the search (width, rows)
     - 1,785.6 um, 196 rows
     - 1,790.88 x 744.66 um (197 rows)
   * - partition with margins
     - 1,805.8 x 763.6 um
     - 1,811.04 x 767.34 um, 1,389,693 um2
   * - die by the formula, 3:2
     - 7.32 mm2
     - 7,348,621 um2 (2,213.76 x 3,318.84 um as laid out, 7,347,128 um2)

The level files' die goals are the derivation's figures on the measured
area: 1,389,700 um2 for the partition and 7,348,700 um2 for the die, against
the locked bounds of 1.52 mm2 and 7.8 mm2 and release 3.0's 1.475 mm2 and
7.754 mm2. The first layout's die search still stepped the core width only
up to twice the smallest width, which with one tap memory stopped at
1,606.56 um; the search now steps up to four times it, which leaves release
3.0's choice unchanged. With the final RTL the routed cells are 496,128 um2,
52.24% of the core (layout-t512-2, ``make check-outline``), inside the
window, so the outline was not sized again.

The top's floorplan script rounds the core width up to whole sites and takes
the core height from the aspect ratio, rounded to the nearest whole row, so
a die stands within half a row (1.89 um) of 3:2; release 2.1's die height of
3,409.56 um is 1.80 um short of 1.5 times its width for that reason, and its
bands take the difference.

The layout's outline is the one that the floorplan script computes from
the measured figure (variable ``mpa_part_t512_ROUTED_CELL_AREA`` in
``flow/flow.mk``).

Macros are placed for the data flow. The tap memory stands at the west end of
the north edge in R0, pins facing south, where release 3.0's memory of path
0 stood: the loader's requests and the strobe enter on the west edge, and the
FIR operand registers of both paths, which take the pending taps, sit at the
west end of their paths, right after the partition input registers.  The
registers that take its read data, the pending and answer registers, are
fenced in rows along its pin edge, outside the 10 um keep-out, as release
3.0's capture rows are (the fence follows the memory's ``A_DOUT`` pins
through at most three gates). The
accumulator memory keeps the south edge's east end, mirrored (MX), beside
the correlator. Both keep the abstract's pin side and a keep-out of 10 um.

Pin sides are release 3.0's: inputs, scan and the answer bus on the west
edge, the drive bus on the east edge in path order, with the same layers and
order of every pin; only positions move with the shorter edges. At the top
the beam bus enters on the west, the drive bus leaves on the east in path
order, monitor and dwell on the south and APB on the north; channels between
partitions stay 22.68 um (at most 30 um). The partition's grid is on Metal5
and TopMetal1 and the top's power on TopMetal2, as in release 3.0.

Top outline
-----------

The die is a portrait rectangle 1.5 times as tall as wide. The four
partitions stand in a stack at the east edge of the core with ``u_part0`` at
the north. A column 30 um wide is left between the stack and the edge of the
core. Its outer 20 um are rows that hold the drive bus's port buffers, each
level with the partition pin that feeds it, and the rest is the partitions'
keep-out. Channels between partitions are rounded up to whole rows from
20 um, to 22.68 um. The stack is 4 x 790.02 + 3 x 22.68 = 3,228.12 um tall,
and with bands of 79.4 um above and below it sets the height, and through
the aspect ratio the width. Release 2.0's die was 2,276.16 x 3,413.34 um
(7.77 mm2, against the goal of at most 7.8 mm2), with a west strip of
340.2 um beside the stack. From release 2.1 the partition is 790.02 um
tall and the die 2,274.24 x 3,409.56 um (7.754 mm2), as section Spare cells
derives; release 3.0 keeps that die and outline.

West strip
~~~~~~~~~~

The strip's width is set by the routing demand across its worst horizontal
cut, not by its cells, which fill about a fifth of the strip and bands.
``make cut-demand`` counts, on the top's global route, the nets whose pins
lie on both sides of each horizontal cut with at least one pin in the
strip, and holds the worst cut against the vertical tracks that the global
route gives each layer. On route-11 the worst cut lies at y = 1,505.0 um,
46 um above the mixer's south edge, with 603 nets (run cut-2), as the
tables below give. On release 2.0's layout-20 it lies at y = 1,925.0 um
with 637 nets (256 other data and control, 252 mixer, 91 clock, 32 monitor
and dwell, 6 scan), which need 288 um of the 340 um strip at 70% use (run
cut-20).

.. list-table::
   :header-rows: 1

   * - nets across the worst cut
     - count
   * - repeater nets and other unnamed data and control
     - 249
   * - mixer: stage-1 and stage-2 words inside it, stage-2 words to stage 3
     - 227
   * - clock tree
     - 56
   * - monitor and dwell distribution
     - 56
   * - scan chains
     - 15

.. list-table::
   :header-rows: 1

   * - vertical layer
     - pitch
     - global-route derating
     - tracks a um
   * - Metal2
     - 0.48 um
     - 0.50 (pin access)
     - 1.04
   * - Metal4
     - 0.48 um
     - 0.15
     - 1.77
   * - TopMetal1
     - 2.28 um
     - 0.15, less the straps (4.4 um in 75.6 um)
     - 0.35

At 3.16 tracks a um and 70% use, 603 nets need 272 um. The script counts the
TopMetal1 straps at their former pitch of 75.6 um. At the pitch of 151.2 um
(Top power grid) TopMetal1 gives 0.36 tracks a um, and the need is 271 um.
The strip is made 340 um wide because the demand peaks at the mixer's edges,
where the mixer's own pins take Metal2. At that width the top's global route
ended 6 tracks over in route-4 and with no overflow in route-11, after the
change of the region rule below and of the top's TopMetal1 pitch
(``runs/top-overflow.rst``). The same count on the database of run so-full-3
(an 822.6 um strip, with the four ``cfg_`` request copies packed beside the
north band) gives 912 nets across the worst cut.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents and place
   * - beam input register (``u_beam_input``)
     - a column along the west edge, as tall as the mixer and level with it
   * - mixer stages 1 and 2 (``u_mix12``)
     - across the rest of the strip at mid-height, 287.6 x 495.2 um
   * - beside each partition (``u_mix3_Q`` and the ``cfg_`` request
       registers of partition Q in ``u_bridge.u_cfg_master``)
     - a column at the east side of the strip, level with the ``mix_*`` and
       ``cfg_*`` pins of partition Q and clear of the mixer, at least
       440 um tall (``FLOW_TOP_BESIDE_HEIGHT``) and centred on those pins
   * - APB slave (``u_bridge.u_apb_slave``, with its two ``reset_sync_cell``
       and two ``sync_cell`` instances) and the two ``sync_cell`` instances
       of the core side (``u_bridge.u_cfg_master.u_request_sync`` and
       ``u_link_sync``)
     - north band, above the middle of the strip
   * - monitor and dwell input stages (``u_monitor`` and ``u_dwell`` less
       their distribution pipelines)
     - south band, below the middle of the strip

Each region is sized from the area of its cells so that they fill half of
it, and at least four of its widest cells wide. The partitions' pins span
less than 440 um, and a column only as tall as its pins came out wide, so
that the strip's upright tracks crowded at its ends. In trial layouts of
release 2.0 at four threads (runs/power-recovery.rst), columns of at least
440, 480 and 520 um left 0, 6 and 0 tracks of overflow at the top's global
route; at the flow's eight threads 440 um left 0 and 520 um left 4
(run top-beside-1). A region holds its registers
and the gates that serve only them, found by walking back from the
registers' inputs through gates whose every load is already inside, because
synthesis leaves those gates without their unit's name.

Cells added after the floorplan (port buffers, tree buffers, repair cells
and antenna diodes) join a region by one of two rules (``REGION_JOIN`` in
``flow/flow.mk``). In the partition a new cell joins a region when every
cell on its signal nets is in that region. At the top a new cell joins a
region when every cell that it drives is in the region, clock nets included,
and it lies within 30 um of the region (``FLOW_REGION_JOIN_REACH``). A diode
joins when the gates on its net are in the region. Pins of macros (memories
and partitions) count for neither rule. Under the partition's rule the top's
tree leaf buffers and the repeaters of the mixer's registers were kept out
of the mixer, gathered along its edges and crowded the routes there. Without
the reach a slew buffer on ``scan_in[36]`` was pulled 3.3 mm into the
bridge's region. In route-11, 300 cells joined after placement, 271 after
the tree and 14 after the repair on the global routes.

The rest of the bridge (the command registers, decode and answers) is placed
freely between the band and the copies. The answer registers of each
partition are its own output registers, next to its west pins.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - ``clk`` at the middle with ``rst_n`` and ``beam_valid`` beside it, and
       ``beam_data`` spread over the mixer's height in the order of stage 1's
       pairs (beams 0 and 4, 2 and 6, 1 and 5, 3 and 7), the two words of a
       pair interleaved bit by bit
   * - east
     - ``drive_valid[Q]`` and ``drive_data[48Q+47:48Q]``, each level with the
       partition pin that drives it, so the bus leaves in path order
   * - south
     - ``monitor_*``, ``dwell_*``, ``test_mode``, ``scan_*``
   * - north
     - ``apb_*``, ``pclk``, ``presetn``, over the west strip

The scan ports of the top's own chains (32 to 36) lie at x 214.56 to
223.20 um on the south edge, each ``scan_in[k]`` next to its
``scan_out[k]``, 0.96 um apart. The ports of the partitions' chains (0 to
31) lie further east, at x 329.76 to 390.24 um. All 32 ``scan_in`` ports
stand in the middle of that group, and the ``scan_out`` ports in two groups
of 16 on either side, each 15.36 um from its ``scan_in[k]``. The order
within each group is set by the pin placer (route-11).

Top power grid
--------------

The top has Metal1 rails, TopMetal1 straps north to south and TopMetal2
straps east to west, all 2.2 um wide. The TopMetal2 straps of each net are
75.6 um apart over the whole core, with ``VSS`` and ``VDD`` alternating every
37.8 um. They are the top's supply pins and cross the partitions, where vias
join them to the partitions' TopMetal1 pins. In the partition's abstract
TopMetal1 is closed everywhere but on those pins.

The top's TopMetal1 straps stand outside the partitions, over the full height
of the west strip, in the north and south bands, and one for each net in the
port column east of the stack. Each meets the rails through a via stack in
every row, which takes 7 of the 20 upright tracks of its gcell column. With
the straps of each net 75.6 um apart, the top's global route of route-10
ended 1 track over on such a column (x = 172.8 um). The straps of each net
are therefore 151.2 um apart, twice the TopMetal2 pitch, so ``VSS`` and
``VDD`` alternate every 75.6 um and the strip holds five straps (x = 23.68
to 326.08 um). The top's IR drop is 0.197% in so-full-5, against 0.133% at
the former pitch in so-full-4 and the 1.5% allowed
(``flow/pdn_mpa_top.tcl``).

Scan chains
-----------

Every flop except a synchronizer's first stage (``meta_q`` in ``sync_cell``
and ``reset_sync_cell``) is replaced by its scan twin after the floorplan
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, and so on). The chains are
stitched after a first global placement. A flop's clock is found by walking
back from its clock pin through buffers and clock gates to a port, so chains
never mix clocks. The flops of one clock are cut into bands of equal count
across the long side of their spread, and the bands go to the ports in the
same order. Each chain runs out along its band through every other flop and
back through the rest, so it starts and ends near its scan ports.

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
     - 96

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
that paths of the shift mode are timed at the functional period too.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack
     - TNS
     - worst hold slack
     - cells
     - cell area
     - utilization
   * - ``mpa_part``
     - 0.811 ns
     - 0
     - -0.664 ns
     - 30,527
     - 488,562 um2
     - 50.9%
   * - ``mpa_top``
     - 0.281 ns
     - 0
     - 0.285 ns
     - 9,457
     - 197,111 um2
     -

Figures of the placement stage, ``mpa_part`` in route-4 and ``mpa_top`` in
route-11. The ``func`` and ``shift`` modes are not timed apart at this stage.

Hold is not repaired before the clock tree. The partition's hold misses are
at the memories' inputs, whose hold time is about 0.9 ns at the slow corner.

At the top, the drive bus runs from each partition pin through its port
buffer to its port, and no later repair adds a cell to it. Any further cell
would find a row only in a channel or a band, and the bus would leave in a
detour. Hold at the drive ports is held by the partition's own margin.

Spare cells
-----------

Every build from release 2.1 on carries spare gates and flops, so that a
fault found after tape-out can be fixed on metal and via masks alone. They
serve the function in that way only: none drives a register, memory or
port until an ECO connects it. The mix follows the fixes that a block of
this kind gets: a status or control bit added to the register map (address
decode, a read-data term and a sticky flop), a missing or wrong term in a
control enable (AND-OR logic), a sign or saturation fix in a datapath (XOR
and a 2:1 mux), a polarity fix (an inverter), and a weak driver or a hold
miss after the fix (a buffer). A cluster holds all of them, so that most
fixes find every kind within one cluster pitch.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``
     - 2, 1
     - decode and enable terms; the stronger one drives a longer net
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
     - 2, 1
     - zero tests and enable terms
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1, 1
     - non-inverting terms without an extra inverter
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2, 1
     - sign, parity and equality tests
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select, or a bypass of an old term
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 1
     - set and clear terms of a status bit in one gate
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_buf_4``
     - 1
     - a net to a far cluster or register, or a delay against hold
   * - ``sg13g2_dfrbpq_1``
     - 2
     - a status bit or a pipeline stage, with asynchronous reset
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1, for a flop whose reset an ECO takes off the reset net
       (a register that drives a memory pin must not be cleared ahead of
       the others, section Clocks, modes and resets of the specification),
       for an unused gate input, or to open the cluster's clock gate; from
       release 3.0 it holds the first 7 spare gate inputs, so that its
       output has a net
   * - ``sg13g2_slgcp_1``
     - 1
     - from release 3.0: the clock gate of the cluster's flops, shut until
       an ECO opens it (`Clock and reset of the spare flops`_)
   * - ``sg13g2_tielo``
     - 5
     - holds the other spare inputs, at most 7 on each

Drive strength 1 serves most fixes, which stay within one cluster and load
a few pins. A fix can lie up to 600 um from its cluster (below), so each
cluster also has a stronger NAND2 and NOR2 and a 4x buffer. Flops are a
tenth of the cluster because the partition is register-heavy (3,711 of
26,194 cells of release 2.0's synthesis are flops, 14%). The cluster is
76.3 um of cells plus 11.5 um of tie cells, 332 um2 in all.

Count and grid
~~~~~~~~~~~~~~

The core is cut into a grid, and each grid cell that holds enough of the
level's own standard cells after global placement gets one cluster at the
mean place of those cells. The legalizer then finds it free sites nearby.
The count is about 1% of the partition's cells and 2% of the top's, whose
own logic is spread along a long strip.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - least cells for a cluster
     - clusters
     - spare gates and flops
     - share of the level's routed cells
   * - ``mpa_part``
     - 6 x 3 (308 x 256 um)
     - 200
     - 16
     - 336 (32 flops)
     - 1.1% of 31,458
   * - ``mpa_top``
     - 12 x 8 (187 x 421 um)
     - 150
     - 10
     - 210 (20 flops)
     - 1.8% of 11,413

Figures of the grid are from runs layout-21 and layout-22. Release 3.0's
layout (layout-31) has 16 clusters in the partition, 352 spare gates, flops
and clock gates with 80 tie cells, 1.38% of its 31,209 cells, and 12 in the
top, 264 with 60 tie cells, 2.71% of 11,938 (checks-31): the top's new
netlist fills two more grid cells past the threshold. In the partition the grid cells
at the south-west and south-east corners hold under 200 cells (the east one
has the accumulator memory in its south third), so they get none. At the
top the 187 um columns split the west strip in two. The western column
holds the beam input register and the mixer column, whose two grid cells at
mid-height get clusters. The eastern one holds the stage-3 columns beside
the partitions and the ends of the bands, and all eight of its grid cells
get one. The other columns hold only the partitions.

The spares change the outline. The partition's core is sized for 18
clusters, since ``FLOW_PART_ROUTED_CELL_AREA`` in ``flow/flow.mk`` adds
5,977 um2 to release 2.0's routed cells, and keeping release 2.0's core
would leave the routed partition within 0.1 point of the 53% limit. The
core grows to 1,847.04 x 767.34 um, the partition to 1,867.20 x 790.02 um
(1.475 mm2) and the die to 2,274.24 x 3,409.56 um (7.754 mm2). Every layout
of the top is redone on that die.

Distance and wire
~~~~~~~~~~~~~~~~~

A grid cell is at most 308 + 256 = 564 um across in the partition and
187 + 421 = 608 um at the top. A cell in a corner grid cell without a
cluster lies up to one more grid cell away. ``make spare-report`` measures
the distance from each standard cell to the nearest full cluster on the
routed layout (run spare-report-3 on layout-22, which repeats spare-report-1
on layout-21 but for the top's cell count):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - largest
     - 95th percentile
     - port buffers, largest
   * - ``mpa_part``
     - 30,161 logic cells
     - 560 um
     - 218 um
     - 595 um (245 buffers)
   * - ``mpa_top``
     - 9,590 logic cells
     - 410 um
     - 286 um
     - 2,292 um (565 buffers)

The top's port buffers of the drive bus stand in the port column on the
east edge, beside the partitions and up to 2.3 mm from the strip. They hold
no logic, and a fix of a top output is made in the strip ahead of them, so
the plan puts no cluster in that column.

A fix wires from its source to the cluster and back to its sink, and the
source is an existing cell that the ECO cannot resize. At the slow corner,
with the wire capacitance of 0.173 fF/um raised by the slow extraction's
1.12 (108 fF for 560 um) and 2.07 ohm/um, a drive-1 source takes about
0.90 ns on one such run and the wire 0.06 ns more. Two runs cost about
1.9 ns, a quarter of the 7.272 ns period; with the cluster's
``sg13g2_buf_4`` driving the return run, about 1.45 ns. At 300 um the two
runs take about 1.0 ns. These delays come from the static timing analyzer
on the slow Liberty (run spare-est-1). A fix on a path with less slack than
that must use the nearest cluster or a path with slack, which the ECO
record states for each changed register.

Tie-offs and protection
~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is on a tie cell of its own cluster, never on a rail, so
that the ECO cuts a short tie wire on Metal1 or Metal2 instead of a power
strap. From release 3.0 the cluster's spare constant 1 holds the first 7
gate inputs and ``sg13g2_tielo`` cells the rest, so that every spare
constant has an output net: in release 2.1 the constant's output had none,
and an ECO could not use it without sign-off counting it as an added cell
(finding R56). Each tie cell holds at most 7 inputs, one below the kit's
fanout limit of 8, so that a fix can hang one more input on it, such as the
unused input of a spare A21OI that stands in for a NAND2. Outputs stay open.
Spare gates, tie cells and tie nets are ``dont_touch`` from the moment they
are placed, so repair never resizes, buffers or removes them.

Clock and reset of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three choices were weighed for the spare flops' clock:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - clock
     - effect
   * - free clock (releases 2.1 and 2.2)
     - the flop is a plain sink of the tree, balanced by the tree builder; an
       ECO never touches a clock net. Each flop draws 6.25 uW at the slow
       corner from its clock pin (run spare-est-1), plus its share of the
       leaf buffers and wires that reach it
   * - a gated branch held by a tie cell
     - the clock gate's enable would be held low by a tie cell, which makes
       the flops unclocked for the timing analyzer until an ECO, and the
       sign-off's check of unclocked registers would fail; the branch
       still draws the gate's clock power
   * - a gated branch held by its own flop (chosen from release 3.0)
     - one ``sg13g2_slgcp_1`` for each cluster on the first clock; its
       enable is the Q of spare flop 0, which is behind the same gate,
       resets to 0 and has D tied low. After reset the gate is shut and
       stays shut, while timing still sees a register on the enable and a
       clocked branch. The test enable is ``scan_en``, as on every gate.
       An ECO opens the gate by moving its enable onto the spare constant 1,
       a metal change inside the cluster, and then has both flops
   * - clock pin tied, joined by the ECO
     - no power, but the ECO rewires a clock leaf net and adds a sink to it.
       Leaves already hold up to 8 sinks, the kit's fanout limit, and the
       new sink's arrival is not balanced

Releases 2.1 and 2.2 chose the free clock because it keeps every ECO off
the clock tree. Its cost was judged against the idle share, which binds
before the idle power itself: with release 2.0's 8.709 mW idle and 82.791 mW
workload, the share of 12.5% leaves at most 1.87 mW for a cost that adds to
both. The 148 spare flops of the chip cost 1.8 mW in run power-15, a fifth
of the idle power, leaving 0.13 points of the share target; the fast grade
raises every clock figure by 16%.

Release 3.0 therefore puts each cluster's flops behind a shut gate. The
kit's slow-corner Liberty, at 0.1 ns of clock slew, gives a flop's clock pin
0.0167 pJ a cycle with D and Q low, and the gate's clock pin 0.0108 pJ with
its enable low: a cluster's two flops take 0.033 pJ of internal energy a
cycle against the gate's 0.011, and the leaf nets carry one clock pin of
the cluster instead of two. The gate keeps the ECO off the clock tree, since
only the enable moves. The cost of the choice is one flop of each cluster
that an ECO can use only after it has opened the gate, and one more cell a
cluster (32 um2). The figure of release 3.0 is its idle-power run.

A spare flop takes the level's first clock port (``clk``). At the top the
cluster nearest the registers that ``pclk`` drives straight (the APB
bridge in the north band) has one flop on ``clk`` and one on ``pclk``. Each
flop's ``RESET_B`` joins the reset net of the nearest register of its own
clock when the spare is placed, before repair buffers the reset nets, so
that an ECO never adds a load to a reset leaf and never joins a ``pclk``
flop to the core reset. ``D`` is on the cluster's tie cell, so an unused
spare flop captures 0. The tree builder stops on a ``dont_touch`` sink, so
the flops are made ``dont_touch`` right after the tree is built.

Scan
~~~~

Spare flops stay off the scan chains and are, after the synchronizers'
first stages, the second kind of flop that is not replaced by a scan flop.
The chains are stitched by location before the spares exist, a spare that
captures a constant adds nothing to test, and an ECO then never reorders a
chain. Release 3.0 keeps this: a spare flop on a chain would need a scan
flop (15 um2 more each), the spares placed before the stitch, and an ECO
would then rewire a chain as well as the function. The cost is that a
register which an ECO puts on a spare flop is not scanned, as ECO 2's four
were until release 3.0 took them into the RTL. A spare keeps its ``spare_`` name through an ECO, so a flop that an
ECO brings into use is told apart from a missed scan replacement; it is not
scanned, and the ECO's record gives that count.

Stage
~~~~~

``flow/spares.tcl`` places the spares in the placement stage, after global
placement and the scan stitch and before the port buffers, repair and
detailed placement. Every build therefore carries them, and their clock
pins join the tree like any other sink.

ECOs on the spares
~~~~~~~~~~~~~~~~~~

An ECO stage on a routed release only reconnects spare pins, destroys the
wires of the nets whose pins changed and routes those nets again, with
every other net held. It adds, removes, moves or resizes no cell, inserts
no diode or buffer, and leaves the fill as it is. Its sign-off
configuration keeps ``base_layers`` (cells, places and fill) and names the
metal and via layers that may change. Fixes route on Metal1 to Metal4 and
Via1 to Via3, so that Metal5, TopMetal1, TopMetal2 and every base layer
keep their masks. An antenna on a rerouted net is cured by moving its wire
up a layer within that range, never by a diode.

How sign-off sees them
~~~~~~~~~~~~~~~~~~~~~~

* Equivalence: no spare drives a register, port or memory, so none is a
  compare point. A spare flop holds 0 and drives nothing.
* Structure: the reset-structure check finds no spare in a memory pin's
  cone. The scan check finds the chains as before.
* Cell count: spares and their tie cells are cells of the level and are
  counted, 432 in each partition and 270 at the top.
* Power: the power runs count the spares' leakage and the spare flops'
  clock power, tree branches included, at every corner.
* ``make spare-report`` lists the spares by kind and level with their area,
  leakage and clock power and the distance table, on the routed layouts. It
  fails where a cluster lacks a kind, an unused spare input is not on a tie
  cell, or a spare has lost ``dont_touch``. After an ECO it lists the
  spares in use, which keep ``dont_touch`` and may have any input net.

Clock tree
----------

Each level's tree is built from its clock ports by the stage script
``flow/cts.tcl``. Leaf clusters hold at most 8 sinks within 60 um, because
the kit's fan-out limit of 8 binds clock nets too. Skew is bounded at
0.15 ns, so that the builder spends none of it on data paths, and clock
gates are not copied. The builder chooses the spacing of its buffers. A
fixed spacing of 150 um gave paths of 21 to 26 cells and 1.79 to 1.89 ns of
latency in the partition, against 7 or 8 cells and 1.28 to 1.38 ns without
it. A clock that is left with no tree, as one of ten registers or fewer can
be, is given a buffer at its port.

In the partition the three coarse gates (``u_path0.u_gate``,
``u_path1.u_gate`` and ``u_corr.u_gate``) are first moved to the centre of
the registers that each drives. The gate then starts its subtree in the
middle of its branch and is reached early, and every port register stays on
the ungated trunk. The top's gate ``u_mixer_gate`` is treated alike.

At the top, each partition's ``clk`` pin is a sink whose latency inside the
partition is read from the partition's timing view, so the trunk along the
west strip reaches the partition pins early by that latency. The drive
output registers inside the partitions then arrive within the spread of the
top's own registers. Since those registers are port registers of the top
too, the global-route stage (``flow/grt.tcl``) delays a partition's ``clk``
pin by one ``sg13g2_buf_4`` at a time, at most six, while the partition's
registers would still be no more than 0.15 ns behind the top's mean at the
slow corner after the buffer (``FLOW_PARTITION_DELAY_*`` in
``flow/flow.mk``). The aim lies behind the mean because the global routes
put the top's mean 0.10 to 0.12 ns earlier than the routed layout does. The
stage first ran at the tree stage, whose estimate was 0.15 ns further off:
it added no buffer in release 2.0 (run layout-20) or in release 2.1's first
layout (layout-21), where a partition's drive register then arrived
0.359 ns before the top's mean and failed the limit of 0.28 ns. On the
global routes it adds one buffer to each partition (layout-22), and the
routed partitions' registers arrive 0.008 to 0.045 ns before the top's mean
at the slow corner.

After the tree the constraints are read again, so that the port budgets
count from the new mean arrival. Setup is repaired with a margin of 0.05 ns
and hold at the slow and fast corners together, with a margin of 0.1 ns in
the partition, where the memories' hold times leave little for the wires,
and 0.12 ns at the top, whose paths into the partitions now start nearer
their hold limit and whose sign-off hold margin must stay at release 1.1's
0.088 ns or more. ``scan_en`` is buffered as a tree of fan-out 8 by the
placement's repair.

.. list-table:: Clock arrivals after routing, run layout-20
   :header-rows: 1

   * - level, clock
     - corner
     - register latency
     - spread
     - port registers from the mean
   * - ``mpa_part``, ``clk``
     - slow
     - 1.511 to 1.800 ns, mean 1.690 ns
     - 0.289 ns
     - 0.109 ns at most
   * - ``mpa_part``, ``clk``
     - fast
     - 0.691 to 0.799 ns, mean 0.759 ns
     - 0.108 ns
     - 0.040 ns at most
   * - ``mpa_top``, ``clk``
     - slow
     - 2.277 to 2.685 ns, mean 2.472 ns
     - 0.409 ns
     - 0.194 ns at most
   * - ``mpa_top``, ``clk``
     - fast
     - 0.982 to 1.179 ns, mean 1.072 ns
     - 0.197 ns
     - 0.080 ns at most
   * - ``mpa_top``, ``pclk``
     - slow
     - 0.608 to 0.645 ns, mean 0.619 ns
     - 0.037 ns
     - 0.026 ns at most

The partition pins of the top are reached at 0.635 to 0.689 ns at the slow
corner. With 1.688 to 1.716 ns inside, the partitions' registers arrive at
2.323 to 2.405 ns, 0.068 to 0.149 ns before the top's mean, and 0.037 to
0.073 ns before it at the fast corner. The beam input register now hangs
on 24 gates of 8 bits each, with one buffer behind each gate, and its farthest
bit is +0.194 ns from the mean at the slow corner (release 1.1: +0.320 ns
in this report). These figures are those of ``reports/route_tree.rpt`` and
time the router's own extraction. ``make flat-clocks``, with the extractor
that writes the hand-off SPEF, judges every port register at every corner
against 0.28 ns; its figures are in :doc:`integration`, section Port
budgets.

Routing
-------

Global routing derates Metal2 and Metal3, which also carry the pin access.
The partition uses 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The top's
logic crowds only at the edges of its regions, where many nets leave a
packed region at once, so it uses 0.5 and 0.35 and gives each cell one free
site on either side before the route.

Before the first global route the top places an ``sg13g2_antennanp`` beside
each partition input and beside each gate that a partition drives (986
diodes in route-11). Each diode joins the region of its gate, or the region
within 30 um of its partition pin, and is legalized there. In route-8 a
diode left outside the regions was moved up to 150 um from its pin and
joined its net only through Metal5, and sign-off's antenna check then found
a Metal4 ratio of 303 against 200 at ``u_part1/scan_in[7]``, which the
router's own check had passed (``runs/top-overflow.rst``). Timing is then
repaired on the global routes, antennas are repaired with diodes at a ratio
margin of 10%, and the design is routed globally afresh. Detailed routing
starts only when no gcell edge is short of real tracks and the overflow over
the derated capacity is at most 10 tracks.

The partition's abstract carries antenna figures for the level above. Every
input pin has its gate area and the largest cumulative area, side-area and
cut ratios inside the partition, every output pin its diffusion area, and
175 of the 247 signal pins the partial metal and side areas of the
partition's own wires. The top's abstract carries the same kinds of figures,
with no gate area on ``apb_penable``, which drives nothing.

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
     - 0.649 ns
     - 0
     - 0.100 ns
     - 
     - 
     - 506,546 um2
     - 31,785
   * - ``mpa_part``
     - global route
     - 0.743 ns
     - 0
     - 0.073 ns
     - 1
     - 
     - 509,649 um2
     - 32,150
   * - ``mpa_part``
     - detailed route
     - 0.780 ns
     - 0
     - 0.054 ns
     - 
     - 0
     - 509,649 um2
     - 32,150
   * - ``mpa_top``
     - clock tree
     - 0.297 ns
     - 0
     - 0.051 ns
     - 
     - 
     - 211,145 um2
     - 10,425
   * - ``mpa_top``
     - global route
     - 0.310 ns
     - 0
     - 0.079 ns
     - 0
     - 
     - 218,026 um2
     - 11,522
   * - ``mpa_top``
     - detailed route
     - 0.347 ns
     - 0
     - 0.056 ns
     - 
     - 0
     - 218,031 um2
     - 11,523

The partition's rows are those of route-4, except the detailed route, whose
slacks are those of route-11 on the same layout, extracted with the LEF's via
resistance. The top's rows are those of route-11. The overflow is that of
the last global route, over the derated capacity. The partition's is one
track. The top's first global route, before the repair on the global
routes, ended 2 tracks over, and the last one with none. Route-4 had left 6
tracks at the mixer's south edge, and the region rule and the TopMetal1
pitch of route-11 closed them (``runs/top-overflow.rst``). Detailed routing
of both levels ends with no violation.

Slacks are those of the flow's mode at the slow and fast corners together,
on estimated wires after the tree, on global routes, and on wires extracted
after detailed routing (Layout and views). Cells exclude fill. Both levels
end with no antenna violation. At the top the worst setup path of every
stage ends at a scan enable (``scan_en`` into ``u_part3`` after routing),
which the flow's mode times at the core clock. Sign-off holds ``scan_en`` by
case analysis, and its worst setup slack at the top is +0.834 ns
(so-full-5).

Layout and views
----------------

``scripts/layout_gds.py`` streams the routed DEF to GDS with KLayout and the
kit's layer map, and fills each cell and memory with its layout from the
kit's GDS. The map writes every pin on its metal's drawing and pin purposes
with its label, so no pin shapes need to be copied. At the top the
partition's own GDS fills the four partition instances. The stream carries
no timestamp, so the same layout gives the same file, and the top's LVS can
take the partition's GDS as the one that its own sign-off run judged.

The views are written from the routed database. The partition's abstract
closes every layer that the partition uses, and on TopMetal1 only between
and around its supply straps. The top's abstract closes Metal1 to TopMetal2
over the whole outline. Every extraction uses the kit's nominal rules, with
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.

The platform's wire settings give the vias a tenth of the resistance in the
technology LEF (2 against 20 ohm a cut on Via1 to Via4), which suits the
placement estimates but not extraction. Before each extraction after routing
the flow sets the cut layers to the resistances read from the LEF file
itself, less its commented lines (``extract_with_lef_vias`` in
``flow/common.tcl``). The values cannot be taken from the database, which
already holds the platform's. The route stage's report and the sessions that
write the timing views extract this way, with 20 ohm a cut, from route-10 on.

The hand-off SPEF of each corner comes from a separate session
(``flow/spef.tcl``), which reads the routed DEF and extracts it with the same
extractor, rules and via resistance as sign-off. The router's own extraction
gives more wire capacitance (232.3 against 224.2 pF, or 3.6%, in the
partition at the typical corner, and 0.6% at the top, route-11). Timed over
it, the netlists fell 74 ps (partition) and 96 ps (top) below sign-off's
setup slack (commit a860c42). The timing views are still written over the
router's extraction, each corner in a session of its own with the
constraints less ``set_driving_cell``, because the top is built from the
partition's views, and a top built from views over the new SPEF overflowed
its global route by 4 tracks (commit a860c42). The arcs of the views are
therefore a little slow.

The constraints are written per mode, as ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``. Each is the level's constraint file read on the routed
level with its parasitics at all three corners and written back as plain
SDC, with the reference register near the mean clock arrival named. The
sky130 reference is handed off as its synthesized netlist with
``mpa_top_sky130_func.sdc``. ``make views`` collects the GDS, abstract,
timing views, netlist, SPEF and per-mode constraints of each level in
``build/handoff/LEVEL/``, and ``make views-readback`` reads them back
(:doc:`integration`, section Read back).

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
each placed DEF. It holds both levels to their macro keep-outs, pin edges, drive bus order, pin and
supply layers and pin-facing memories, the top to its aspect ratio, channels,
stack and APB pins over the strip, and both to their scan chains, traced
through the netlist of the DEF. For the partition it checks that the routed
cell area the core was sized from fills 52% to 53% of it, and that the placed
cells alone do not already exceed 53%. ``make check-outline`` holds the
routed partition to 52% to 53%, with no tolerance. The new checks were seen to fail:
the floorplan check on the placed partition with a routed cell area of
560,000 um2 (55.96%), and on the placed top with ``apb_pwrite`` moved over
``u_part0``; the outline check on the routed partition of so-full-3
(56.05%).
