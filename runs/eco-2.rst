Metal-only ECO 2: drive clip status
===================================

ECO 2 adds the partition register ``PCLIP`` at 0x1810 (RW1C): bit 0 is set
when the drive clamp acts on a sample of path 2Q, bit 1 on one of path
2Q+1, and a clip in the cycle of a clearing write keeps its bit. It is made
on release 2.1's routed partition with the spare cells alone, so that only
metal and via masks change. The RTL, specification, interface, model and
case changes are patches in ``eco/eco2/``, which ``scripts/eco_sources.py``
applies to a copy of the sources in ``build/eco2/src``. The head's sources
and locked testbench files stay release 2.1's.

Plan
----

The RTL change is written so that few registers take new next-state logic:
the two path clip flags (``u_path0.clip``, ``u_path1.clip``, on the free
clock), the two ``PCLIP`` bits, ``cfg_err`` and ``cfg_rdata[1:0]``. Word
0x604 is decoded on its own and kept out of ``reg_select``, so the old error
term is only masked there and the read data enter through the branch that
already loads the memories' read data. A synthesis of the whole patched
partition restructures logic everywhere, so the layout change is written as
``eco/eco2/patch.sv``: the new logic over nets of release 2.1, with each
changed register's old D net as an input and its new D net as an output.
``eco/eco2/patch_pins.txt`` names those nets by register and pin and the
RTL register that each patch flop stands for.

Masks. Spare inputs sit on tie nets on Metal1 and Metal2, and their pins on
Metal1, so every fix touches Metal1, Via1 and Metal2. The changed nets are
routed on Metal2 to Metal4, one layer above the partition's crowded Metal3
and below its power straps on Metal5, so that Metal5, the top metals and
every base layer could stay. The ECO's sign-off configuration
(``signoff/mpa_part_eco2.toml``) keeps ``base_layers``, pins, pin order,
outline and clock tree, and holds TopVia1, TopMetal1, TopVia2 and TopMetal2.
Up to release 3.0 its ``[frozen]`` reason also named Metal5 as unchanged,
which the ECO missed (below); the reason was corrected after release 2.2
and now names Metal1 to Metal5 and Via1 to Via4 as changed.

Stages
------

``flow/eco.mk`` with ``ECO_NAME=eco2``:

1. ``PATCH_SYNTH`` synthesizes ``patch.sv`` onto the spares' kinds alone:
   79 gates and 4 flops (``build/mpa_part_eco2/patch/netlist.v``).
2. ``scripts/eco_spares.py`` maps each gate onto a free spare that can do
   its function and each flop onto a spare flop, nearest the mean place of
   what it connects, the most anchored first. A spare of another kind
   stands in where one of its inputs held at 0 by its tie cell, or two of
   its inputs on one net, give the function (an A21OI or O21AI as a NAND2,
   an A21OI with A1 and A2 joined as a NOR2, a NOR2, NAND2 or XNOR2 as an
   inverter).
   A constant 1 is taken only from a spare constant whose output already
   has a net (R56), so in release 2.1 none is used.
3. ``flow/eco_spares.tcl`` reconnects the spare pins and the three changed
   registers' D pins on a copy of the routed database, and checks that the
   cell count is unchanged.
4. ``flow/eco_metal_route.tcl`` destroys the wires of the nets whose pins
   changed, holds every other signal net with ``dont_touch``, and routes the
   changed nets again on Metal2 to Metal4. No repair runs, no diode is
   inserted and the fill stays.

The four stages take under a minute. ``build/mpa_part_eco2/spares.txt`` lists
each patch cell with its spare.

.. list-table:: Spares used (eco2-route-5)
   :header-rows: 1

   * - kind
     - used
   * - ``nor2``
     - 22
   * - ``nand2``
     - 20
   * - ``a21oi`` (16, most as NOR2), ``o21ai`` (8), ``and2`` (4), ``or2``
       (1), ``mux2`` (1)
     - 30
   * - ``inv``
     - 7
   * - ``dfrbpq`` (``u_path0.clip``, ``u_path1.clip``, ``PCLIP[1:0]``)
     - 4

The 83 patch cells lie on 13 of the 16 clusters, none more than 539 um from
its first place. The patch's synthesis asks for 32 NOR2 against 3 a
cluster; the range tests of the two gain sums are most of it. Before the
A21OI stood in for a NOR2, the NOR2 reached up to 723 um and the partition's
setup slack fell to +0.495 ns (eco2-route-6); with it, +0.733 ns. The spare flops are
not on the scan chains, as planned, so the four flops that ECO 2 brings into
use are not scanned.

Holding the other wires
-----------------------

The router loads the wires of held nets and moves them only to make way.
Three other ways were tried:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - method
     - result
   * - eco2-route-2
     - every other net's wiring marked ``FIXED`` in a DEF read by a
       scratch session
     - no held net moved, but 16 violations at three spare clusters after
       13 min (more nets than tracks at fixed wires)
   * - eco2-route-3
     - as eco2-route-2, with the wires of nets that only gained pins kept
     - 15 violations, stopped
   * - eco2-route-4
     - ``dont_touch`` hold, and the wires of nets that only gained pins kept
     - clean, but the router took those nets in whole and gave up their
       Metal5 wires just the same; 64 held nets moved
   * - eco2-route-5 (the stage)
     - ``dont_touch`` hold, every changed net routed anew
     - clean: 186 changed nets (83 new), 69 held nets with moved segments,
       0 violations, 0 antenna violations

The changed nets' old wires reached Metal5 on 12 nets, and 5 of the moved
nets have a Metal5 or Via4 segment moved, so ECO 2 changes Metal1 to Metal5
and Via1 to Via4: nine masks. TopVia1, TopMetal1, TopVia2, TopMetal2 and
every base layer are unchanged (sign-off ``frozen``). The aim of leaving
Metal5 unchanged is missed; what limits it is that the router routes a net
with changed pins in whole, and holds neighbours only where the route closes.

Verification
------------

- Equivalence: the layout against the synthesized ECO RTL, whose four new
  registers take the names of their spare flops (``scripts/eco_rename.py``),
  since a spare keeps its name in the layout. The check failed twice on the
  way: first on ``PCLIP`` with its RTL names, which it could not pair with
  the spares (eco2-equiv-1), then on ``cfg_err``, ``cfg_rdata[1:0]`` and
  ``PCLIP``, because the mapper had taken an O21AI as a NAND2 with its A2
  held at 1 instead of 0 (eco2-equiv-2). Both were fixed; it passes.
- The locked testbench with ECO 2's runs (``clip_status``, the changed
  ``apb_map``) passes on the ECO's RTL, synthesized netlist and final
  netlist; ``clip_clear`` (``tests/units`` in the patch) checks the clip in
  the clearing cycle at every offset and fails on a copy where clear wins.
- Changed registers' slack at the flow's extraction: setup +1.532 ns (slow)
  on ``u_path0.clip`` and hold +0.211 ns (fast) on ``PCLIP[0]`` at worst;
  ``cfg_err`` and ``cfg_rdata[1:0]`` keep +1.783 ns and +0.332 ns or more.

The sign-off figures of both ECO levels, mutants, coverage, four-state, scan
shift and every target before and after the ECO are in
``runs/release-2.2.rst``.
