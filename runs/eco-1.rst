Functional ECO 1: symmetric drive clamp
=======================================

Release 1.1 clamps each path's drive I and Q to -2047..+2047, where release
1.0 clamped to -2048..+2047 (specification, section Path
equalizer). The change was made as a functional ECO on release 1.0's routed
partition. The RTL, model and testbench changes are patches in
``eco/eco1/``, which ``scripts/eco_sources.py`` applies to a copy of the
sources in ``build/eco1/src``. The copy is synthesized by the same script as
release 1.0, and ``flow/eco_netlist.tcl``, ``flow/eco_route.tcl`` and
``flow/eco_repair.tcl`` edit a copy of release 1.0's routed database. The
top's own layout is not changed. It is signed off again with the ECO
partition's views.

Edit
----

The patched RTL changes only ``saturate12`` in ``path_eq``, so the registers
whose next state changes are the 48 drive registers ``u_path*.out_i`` and
``u_path*.out_q``. Synthesis of the whole patched partition restructures
logic everywhere (the counts of most cell types move by a few percent), so
the resynthesized netlist is not taken whole. ``scripts/eco_cone.py`` takes
only those registers' fan-in cones from it: 165 gates back to 90 leaf nets,
which are the outputs of ``gain_sum[32:14]``, ``valid_at[12:11]`` and the
drive registers themselves. The ECO stages then:

- disconnect the 48 D pins and remove the 166 gates of the old cones that
  were left driving nothing (repair buffers among them);
- add the 165 gates, each first placed at the mean of the cells it shares a
  net with, and legalize them with every other cell locked (no cell of
  release 1.0 moved; 202 fill cells under the new ones were replaced);
- destroy the wires of the 90 leaf nets and route the new and changed nets
  around the others' wires, which the router keeps and moves only to make
  way (the global route put two jumpers on one net against an antenna
  violation; ``check_antennas`` found none after detailed routing);
- run a repair round in which every cell and net that the ECO did not touch
  is held, so repair can only resize the new cells and buffer the new and
  rerouted nets.

The three stages take 11 s. Signoff counted 167 cells added (the 165 gates
and two fanout buffers), 166 removed, none resized or moved, and 443 nets
with other wires, since the router moved neighbours to make way.

The margins before and after the ECO, from the release run, are in
``runs/release-1.1.rst``. None moved by more than 0.3 ps of slack or 0.01
points of the idle ratio.

What failed on the way
----------------------

- The first dead-gate sweep visited a net twice and stopped on a destroyed
  object. It now works on net names.
- The first ECO layout passed every layout check of ``mpa_part_eco1`` but
  ``electrical``: the new cones had taken ``u_path1.valid_at[11]`` to a
  fanout of 11 and ``u_path0.valid_at[11]`` to 9, against 8. The repair
  round now runs ``repair_design`` on the ECO's nets first, which added one
  buffer on each.
- ``frozen`` listed the 166 removed gates until ``frozen.except`` named them.
- The ECO top's DEF equals release 1.0's byte for byte, and the sign-off
  command refuses such a start ("frozen.start is the final layout itself").
  Its start is therefore the released top's routed netlist, which covers
  ports, netlist, clock tree and logic, and ``make eco1-top-unchanged``
  holds the DEF and the top cell of the GDS to release 1.0's. That check
  was seen to fail on a DEF with one changed line and a GDS with one shape
  removed.

Release 1.0's testbench on the ECO netlist
------------------------------------------

``make eco1-bench-r10`` runs release 1.0's testbench and cases, unchanged,
with the clamp run added, on the ECO's partition netlist in all four
partitions of the top's RTL. It accepts only mismatches in which release
1.0 expected 0x800 in a 12-bit field and the netlist gave 0x801. The
synthesized and the routed ECO netlists gave the same table:

.. list-table::
   :header-rows: 1

   * - run
     - expected 0x800
     - bench
     - mismatches
     - 0x800 seen as 0x801
     - others
   * - workload
     - 6031
     - FAIL
     - 6031
     - 6031
     - 0
   * - idle
     - 0
     - PASS
     - 0
     - 0
     - 0
   * - dwell
     - 1839
     - FAIL
     - 1839
     - 1839
     - 0
   * - reset_core
     - 1664
     - FAIL
     - 1664
     - 1664
     - 0
   * - reset_apb
     - 2986
     - FAIL
     - 2986
     - 2986
     - 0
   * - apb_map
     - 24
     - FAIL
     - 24
     - 24
     - 0
   * - corners
     - 2310
     - FAIL
     - 2310
     - 2310
     - 0
   * - bursts
     - 1772
     - FAIL
     - 1772
     - 1772
     - 0
   * - swap
     - 7850
     - FAIL
     - 7850
     - 7850
     - 0
   * - collisions
     - 0
     - PASS
     - 0
     - 0
     - 0
   * - clamp
     - 1068
     - FAIL
     - 1068
     - 1068
     - 0

Release 1.0's runs saturate often, so every run whose expected drives hold
-2048 fails, not only the clamp run, and each of its mismatches is exactly
the requested change. The runs without -2048 (idle, collisions) pass. The
check fails on release 1.0's own netlist, where nothing mismatches. The
clamp run passes on release 1.0's RTL with release 1.0's expectations, and
on the patched RTL with the new ones.
