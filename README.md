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

![placed top](runs/mpa_top_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Targets and results

The design is not signed off. Figures name the run in `runs/runs.csv` and
the commit that made them.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 137.5 MHz (7.272 ns) at slow corner with OCV | placed setup slack +1.002 ns (partition), +0.586 ns (top); not yet routed | place-2, 3f980b5 |
| throughput | 2 clocks a sample a path | 2.000 | bench workload, beb333c |
| latency, beam register to drive register | at most 20, equal on all paths | 14 on every path, spread 0 | bench workload, beb333c |
| partition utilization | 53% | 54.1% placed | place-2, 3f980b5 |
| channels between partitions | at most 30 um | 22.68 um | place-2, 3f980b5 |
| partition size | about 16,000 cells (estimate) | 27,978 logic cells at TAPS 3 | syn-taps3, 515e0c5 |
| top's own size | about 12,000 cells (estimate) | 8,037 cells | syn-top1, 5e0f5b7 |
| TAPS | 3 to 6, nearest 16,000 cells | 3 | beb333c |
| skew, insertion delay | 0.7 ns, 5.1 ns | not yet measured (no clock tree) | |
| idle power over full load | at most 15% | not yet measured | |
| static IR drop | 1.5% a level | not yet measured | |
| sky130 reference | passes the top testbench at 80 MHz | not yet run on its netlist | |

Open items are listed in `signoff/pending`.

## Building and testing

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the testbench with its mutants, the partition's layout flow through
placement with its floorplan check, the equivalence of the placed partition
netlist with the RTL, and the early sign-off of every level. Other targets:
`make synth`, `make layout-place`, `make bench`, `make early`. `build/` may
be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, together with OpenROAD, Verilator, KLayout and the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`.
