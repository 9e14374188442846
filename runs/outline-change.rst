Outline change at RTL freeze
============================

The partition of so-full-3 was as narrow as its two tap memories, so the
stack of four set a 9.32 mm2 die in which the top's own logic filled about
5% of the strip and bands, and the routed partition stood at 56.05% against
a window of 52% to 53%. Both outlines were derived again (``doc/floorplan.rst``)
and the block was closed on them in runs route-4 (layout, commit 34d7e03) and
so-full-4 (whole sign-off runs).

Cause and fix
-------------

The core was sized for 53% of the synthesized cells, and the clock tree,
repair, hold and antenna cells then added 52,017 um2. It is now sized for
52.5% of the routed cell area of route-3 (510,652 um2), and its width is the
one that gives the smallest 3:2 die around the stack, a 340 um strip and
80 um bands: 1,855.68 um of core against 1,589.28 um before.

The first placements of the narrower strip overflowed by 84 to 5,852 tracks.
Three causes were read off the congestion report and the placement:

- The regions held only the cells named after their unit. Synthesis leaves
  most gates unnamed, so the mixer's adders were pushed out of the mixer's
  region (1,513 cells above it and 1,653 below in one run) and every one of
  its nets crossed the region's edge. Regions now take the gates that serve
  only their registers.
- Port buffers and repair cells belong to no region, and the placer keeps
  them out of the regions, so the beam port buffers landed beyond the ends
  of the beam column (65 above, 97 below). A new cell now joins a region
  when every cell it touches is in it.
- The beam pins were packed at 2 um around mid-height, shorter than the
  mixer beside them, so the words turned upright at the column's ends. The
  beam pins, the beam register and the mixer now share one height, with the
  pins in the order of stage 1's pairs.

.. code-block:: text

   global route: overflow 5852 tracks over the derated capacity   (regions by name only)
   global route: overflow 1045 tracks over the derated capacity   (with the gates, beam pins packed)
   global route: overflow 6 tracks over the derated capacity      (route-4)

What is left are six gcell edges one track over the derated capacity along
the south edge of the mixer (y about 1,440 um), where the mixer's pins meet
the strip's through traffic. No edge is short of real tracks and detailed
routing ended with no violation. A 368.5 um strip with 56.7 um bands still
left 4 tracks (7.78 mm2 against the 7.8 mm2 goal), and routability-driven
placement on it 15. At 340 um a four-row gap between the mixer and the
partition columns left 17, and moving the partitions' ``mix_`` and ``cfg_``
pins to the middle third of their edge left 60.
The miss is listed as ``top_grt_overflow`` in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - so-full-3 (before)
     - route-4 and so-full-4 (after)
   * - partition
     - 1,609.44 x 861.84 um (1.387 mm2)
     - 1,875.84 x 790.02 um (1.482 mm2, goal 1.52)
   * - die
     - 2,492.16 x 3,738.42 um (9.317 mm2)
     - 2,276.16 x 3,413.34 um (7.769 mm2, goal 7.8)
   * - west strip, bands
     - 822.6 um, 98.3 um
     - 340.2 um, 79.4 um
   * - partition utilization, routed
     - 56.05%
     - 52.42%
   * - setup slack, partition and top
     - +0.495 ns, +0.648 ns
     - +0.736 ns, +0.803 ns
   * - TNS
     - 0, 0
     - 0, 0
   * - hold slack, partition and top
     - +0.092 ns, +0.077 ns
     - +0.058 ns, +0.077 ns
   * - global-route overflow, partition and top
     - 0, 4 tracks
     - 1, 6 tracks
   * - wire length, partition and top
     - 1.502 m, 1.595 m
     - 1.563 m, 1.343 m
   * - nets across the strip's worst cut
     - 912
     - 636
   * - flat skew and insertion, slow corner
     - 0.352 ns, 2.789 ns (clocks-3)
     - 0.478 ns, 2.578 ns (clocks-4)
   * - flat timing, setup and hold
     - +0.427 ns, +0.075 ns (flat-3)
     - +0.664 ns, +0.063 ns (flat-4)
   * - idle over full load, slow and typical
     - 14.32%, 14.21% (power-4)
     - 14.75%, 14.64% (power-5)
   * - power of the sign-off workload, partition
     - 13.44 mW
     - 13.52 mW

Slacks, overflow and wire length are the sign-off command's and the
router's figures. The partition's wires grew by 4% with its width, and the
top's fell by 16% with the smaller die. Flat skew grew with the top's own
tree, whose registers now spread over 0.372 ns at the slow corner. The
north end of the beam column arrives 0.255 ns after the top's mean, against
the 0.3 ns allowed for a port register. Idle power rose by 0.4 mW at the
slow corner, most of it in the top's clock tree (6.19 against 5.80 mW), so
the margin to 15% is now 0.25 points.

Worst paths
-----------

From ``make worst-paths`` on so-full-4, over both modes and all three
corners:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack
     - startpoint
     - endpoint
     - corner, mode
   * - ``mpa_part``
     - setup
     - +0.736 ns
     - ``mix_valid_q``
     - ``u_path0.fir_low[0][23]``
     - slow, func
   * - ``mpa_part``
     - hold
     - +0.058 ns
     - ``scan_in[7]``
     - ``u_loader.capture[1]``
     - fast, func
   * - ``mpa_top``
     - setup
     - +0.803 ns
     - ``u_mix12.pre3_q[1]``
     - ``u_mix12.word_q[7][13]``
     - slow, func
   * - ``mpa_top``
     - hold
     - +0.077 ns
     - ``u_bridge.u_cfg_master.command_addr[0]``
     - ``u_bridge.u_cfg_master.wake_count[1]``
     - fast, func

Across the hierarchy (flat-4) the thinnest hold is a scan input into a
partition, ``scan_in[27]`` to ``u_part3/cfg_wdata_q[3]`` at the fast corner
(+0.145 ns), and the thinnest setup inside the partitions is +0.664 ns.

Pictures
--------

``mpa_part_route.png`` shows the routed partition of route-4, and
``mpa_part_place.png`` and ``mpa_top_place.png`` the placed levels of
route-4. ``mpa_top_route.png`` now shows the routed top of route-11
(``runs/top-overflow.rst``), and ``mpa_top_small.png`` is the same at 640
pixels (``build/mpa_top/route_small.png``). The pictures of so-full-3 are
those of commit e27b3bd.

Not checked
-----------

The kit's stricter antenna deck and the DRC deck's density rules were not
run on the new top. The top's global route is not free of overflow (above).
