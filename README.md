# Aljezur-MPA

Aljezur-MPA is the digital input network of an eight-port multiport
amplifier. Eight beams enter on a 192-bit bus, a fixed 8x8 mixing matrix at
the top level turns them into eight amplifier paths, and four identical
partitions equalize two paths each (fractional-delay FIR and complex gain),
drive the DAC interface and correlate the isolation-monitor stream against
their drives into two-bank accumulator memories that the payload computer
reads over APB. It is built for IHP SG13G2 at 137.5 MHz as one partition
(`mpa_part`, placed four times) and a top (`mpa_top`), with a synthesis-only
sky130 reference at 80 MHz (`mpa_top_sky130`).

![routed top](runs/mpa_top_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the constraints are derived in `doc/constraints.rst`,
the floorplan in `doc/floorplan.rst`, and the review of the plan is
`doc/design_review.rst`.

## Targets and results

Each figure names its run in `runs/runs.csv`, which gives the commit it was
made at. The partition and the top each give SIGNOFF PASS in a whole run of
the sign-off command (`runs/signoff/`). The design is not signed off: the
project's outline check misses on partition utilization, and the sky130
reference, being synthesis-only, has no final netlist for the gate-level run
that its sign-off asks for. Both are listed in `signoff/pending`, with the
difference between the locked planned cell count and the requirement's
estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 137.5 MHz (7.272 ns) | setup slack +0.495 ns (partition), +0.648 ns (top) | so-full-3 |
| hold, fast corner | 50 ps uncertainty | hold slack +0.092 ns (partition), +0.077 ns (top) | so-full-3 |
| flat timing across the hierarchy | no negative slack, slow and fast, func and shift | setup +0.427 ns, hold +0.075 ns | flat-3 |
| throughput | 2 clocks a sample a path | 2.000 | so-full-3 (bench workload) |
| latency, beam register to drive register | at most 20, equal on all paths | 14 on every path, spread 0 | so-full-3 (bench workload) |
| skew, insertion delay (flat) | 0.7 ns, 5.1 ns | 0.352 ns, 2.789 ns at slow | clocks-3 |
| idle standard-cell power | at most 15% of full load | 14.2% (16.3 of 114.6 mW) | power-3 |
| static IR drop | 1.5% a level | 0.057% (partition), 0.098% (top) | so-full-3 |
| partition utilization | 53% | **56.05%** routed, 52.1% without the cells the flow adds | outline-3 |
| channels between partitions | at most 30 um | 22.68 um | outline-3 |
| partition size | about 16,000 cells (estimate) | 27,514 cells after synthesis at TAPS 3 | so-full-3 |
| top's own size | about 12,000 cells (estimate) | 7,337 cells after synthesis | so-full-3 |
| TAPS | 3 to 6, nearest 16,000 cells | 3 | syn-taps3 |
| partition outline | from 53% | 1,609.44 x 861.84 um | outline-3 |
| die outline | 3:2 | 2,492.16 x 3,738.42 um | outline-3 |
| sky130 reference | passes the top testbench at 80 MHz | all nine runs pass on its netlist, from three random starts and all ones | so-sky130-2 |

## Building and testing

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the testbench with its mutants, the partition's layout flow through
placement with its floorplan check, the equivalence of the placed partition
netlist with the RTL, the reset-structure check, and the early sign-off of
every level. `make layout views` builds both levels to GDS and collects the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under
`build/handoff/`; `make signoff` rebuilds every level and runs the sign-off
command and the project's own checks (`scan-shift`, `four-state`,
`flat-timing`, `flat-clocks`, `check-outline`, `idle-power`). `build/` may be
a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, together with OpenROAD, OpenSTA, Yosys, Verilator,
KLayout and the IHP SG13G2 and sky130 kits under `$PDK_ROOT`.
