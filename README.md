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

![routed top, 2,276 x 3,413 um](runs/mpa_top_small.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the constraints are derived in `doc/constraints.rst`,
the floorplan in `doc/floorplan.rst`, chip integration and the hand-off
views in `doc/integration.rst`, the cells remapped between the kits in
`doc/port_record.rst`, the testbench in `doc/testbench.rst`, and the review
of the plan is `doc/design_review.rst`.

## Targets and results

Every figure is from the release run release-1 at commit c344225
(`runs/release-1.rst`), in which `make signoff` rebuilt every level from a
clean checkout with an empty `build/`, unless another run is named.
`runs/runs.csv` gives the commit of every run.

| target | specification | measured | run, commit |
|---|---|---|---|
| function | the model's outputs on every path, from the top-level testbench | ten runs pass on the RTL and on the synthesized and final netlists of both levels, from three random starts and all ones | release-1, c344225 |
| throughput | one sample a path every two clocks | 2.000 clocks a sample | release-1 (bench workload), c344225 |
| latency, beam register to drive register | at most 20 clocks, equal on all paths | 14 on every path, spread 0 | release-1 (bench workload), c344225 |
| core clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns), setup uncertainty 0.22 ns | setup slack +0.736 ns (partition), +0.834 ns (top) | release-1, c344225 |
| hold, fast corner | uncertainty 50 ps | hold slack +0.058 ns (partition), +0.088 ns (top) | release-1, c344225 |
| APB clock and scan shift | 50 MHz asynchronous, 25 MHz | met in both modes at every corner | release-1, c344225 |
| port budgets | beam 2.6 ns, monitor and dwell 3.3 ns, APB 8 ns in and out, drive 3.6 ns out | met; the partition's ports at 30% and 70% of the period | release-1, c344225 |
| flat timing across the hierarchy | no negative slack, slow and fast, func and shift | setup +0.736 ns, hold +0.069 ns | release-1 (`make flat-timing`), c344225 |
| skew and insertion delay | 0.7 ns, 5.1 ns | 0.557 ns and 2.729 ns at slow (flat) | release-1 (`make flat-clocks`), c344225 |
| port registers from the mean clock | 0.3 ns | 0.2999 ns at the top (a beam input register) | release-1, c344225 |
| idle standard-cell power, beams off | at most 15% of full load at the slow corner | 14.68% (13.70 of 93.32 mW) | release-1 (`make idle-power`), c344225 |
| static IR drop | 1.5% a level (3% a rail in the requirement) | 0.060% (partition), 0.197% (top) | release-1, c344225 |
| DC current density | the kit's limits in the technology LEF | 0.287 of the limit at worst (a cell pin at the top) | release-1 (`make current-density`), c344225 |
| partition utilization, routed | 53% (52% to 53%) | 52.42% | release-1 (`make check-outline`), c344225 |
| channels between partitions | at most 30 um | 22.68 um | release-1, c344225 |
| partition outline | at most 1.52 mm2 | 1,875.84 x 790.02 um (1.482 mm2) | release-1, c344225 |
| die | 3:2, at most 7.8 mm2 | 2,276.16 x 3,413.34 um (7.769 mm2) | release-1, c344225 |
| pin sides | beam west, drive east in path order, monitor and dwell south, APB north | as specified | `make check-floorplan` on the databases of release-1, c344225 |
| routing layers | partition Metal1 to Metal5 with its grid on Metal5 and TopMetal1; top through TopMetal1 with TopMetal2 for power | as specified | release-1, c344225 |
| top global route | no overflow | 0 tracks over the derated capacity | route-11, f40ba30 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels; the kit's stricter antenna deck finds nothing on the top's GDS | release-1, c344225; antenna-strict-1, f40ba30 |
| partition size | about 16,000 cells (estimate) | 27,514 cells after synthesis at TAPS 3 | release-1, c344225 |
| top's own size | about 12,000 cells (estimate) | 7,337 cells after synthesis | release-1, c344225 |
| TAPS | 3 to 6, nearest 16,000 cells | 3 | syn-taps3, 515e0c5 |
| memories | 12 | 12 (three a partition) | release-1 (`make port-record`), c344225 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 20 of 20 (partition), 29 of 30 and 20 of 20 (top) | release-1, c344225 |
| coverage | 90% of lines and branches | 100% and 100% (partition), 98.5% and 98.5% (top) | release-1, c344225 |
| sky130 reference | passes the top-level testbench at 80 MHz | every testbench run passes on the RTL and on its synthesized and final netlists (bench 13 of 13, gatesim 18 of 18), 89,240 cells | release-1, c344225 |

The thinnest margins of the sign-off runs (`make worst-paths`):

| level | check | slack | startpoint | endpoint | corner, mode |
|---|---|---|---|---|---|
| `mpa_part` | setup | +0.736 ns | `mix_valid_q` | `u_path0.fir_low[0][23]` | slow, func |
| `mpa_part` | hold | +0.058 ns | `scan_in[7]` | `u_loader.capture[1]` | fast, func |
| `mpa_top` | setup | +0.834 ns | `u_mix12.pre3_i[1]` | `u_mix12.word_i[7][13]` | slow, func |
| `mpa_top` | hold | +0.088 ns | `u_dwell.u_pipe_part1.g_stage[1].data[2]` | `u_mix3_1.even_q[4]` | fast, func |

The size by unit, and why it differs from the requirement's estimates, is in
the specification's section Size by unit.

## What is closed and what is open

Both SG13G2 levels give SIGNOFF PASS, the sky130 reference passes its scope,
and every project check passes. `signoff/pending` is empty, so nothing is
listed as open. The top's global route, which ended 6 tracks over its
derated capacity in route-4, now ends with none (`runs/top-overflow.rst`).

The sky130 reference is synthesis-only, so its verdict is SIGNOFF PARTIAL by
design. `make signoff` judges its synthesized netlist through a database
written from it with no layout, with the groups lock, design, bench, size,
gatesim, equiv, rtl, structure and crossings, and its constraints by an
early run on the netlist, because a whole run times only an extracted layout
and stops on the unplaced database.

Weaknesses that remain within the limits:

- A beam input register at the top is 0.2999 ns from the mean clock
  arrival, against the specification's 0.3 ns: a margin of 0.1 ps. The
  sign-off command's own bar is 0.5 ns, so the 0.3 ns is read from its
  report and no check judges it.
- The idle ratio is 14.68% against 15% at the slow corner. Glitch power is
  not counted, because activity comes from a run without cell delays.
- Hold at the fast corner is +0.058 ns in the partition, from a scan input
  into a memory capture register.
- The timing views are written over the router's own extraction, which
  gives more wire capacitance than the hand-off SPEF (3.6% in the
  partition, 0.6% at the top), so their arcs are a little slow. The top is
  built and signed off with these views.
- Three mutants survive in the partition's draw and one at the top's. Two
  of them (the accumulator memory enabled in every cycle, and the loader's
  gate left closed in reset) change no port, and `make memory-checks`
  catches both with checkers bound into the RTL; the others are argued
  equivalent in `doc/testbench.rst`.
- Current density holds via currents as mA per cut.
- The sky130 reference's reset crossing from `rst_n` is listed as `other`
  with a reason, because the crossing search counts a redundant term of its
  reset select as a path; the loads of `rst_n` were traced by hand.
- Not run: the DRC deck's density rules, which are left to the chip's fill.
  The kit's stricter antenna deck was run once on the top's GDS
  (antenna-strict-1) and is not part of `make signoff`.

## Tools

The project needs the installed `signoff` command, which is its sign-off
and is not part of this repository, and the synthesis, layout, simulation
and equivalence tools named with their versions in `tools/README.rst`,
together with OpenROAD, OpenSTA, Verilator, KLayout and the IHP SG13G2 and
sky130 kits under `$PDK_ROOT`. Everything that names those four tools is in
`tools/`.

## Building and testing

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the testbench with its mutants and the memory-pin checks, the
partition's layout flow through placement with its floorplan check, the
equivalence of the placed partition netlist with the RTL, the
reset-structure check, and the early sign-off of every level.

Other targets:

| command | what it does |
|---|---|
| `make layout` | both SG13G2 levels from the RTL to GDS, a database after each stage |
| `make views` | the hand-off views under `build/handoff/` (listed in `doc/integration.rst`) |
| `make views-readback` | reads every hand-off view back with the tool that takes it |
| `make signoff` | rebuilds every level, runs the sign-off command on each and every project check and report |
| `make release` | the sign-off command with the release bars on both SG13G2 levels, on the databases of `make signoff` |

A stage is redone when the content of its inputs changes. `THREADS` pins
the thread count (`make signoff` uses 8), and the layout repeats exactly
only at the same count. `build/` may be a link to a cache folder.

## Hand-off views

`make views` writes, under `build/handoff/`, for `mpa_part` and `mpa_top`
the GDS, LEF abstract, gate netlist, Liberty and SPEF at the slow, typical
and fast corners and the constraints of the func and shift modes, and for
`mpa_top_sky130` its synthesized netlist and func constraints. They are
built, never committed; `doc/integration.rst` lists every file. `make
views-readback` reads them back, and other steps read some of them too:

| view | read back by |
|---|---|
| GDS, both levels | KLayout (top cell and outline against the LEF); the sign-off command's DRC and LVS read the same files |
| `mpa_part.lef` | the top's own flow, and OpenROAD (ports and size) |
| `mpa_top.lef` | OpenROAD (ports and size) |
| `mpa_part` Liberty, slow and fast | the top's own flow from placement to routing, and the top's sign-off |
| `mpa_part` Liberty, typical | the top's typical timing view session |
| `mpa_top` Liberty, all three corners | a timing session, against the LEF's pins, with clock, setup, hold and clock-to-output arcs |
| netlists and SPEFs of both levels | timing sessions with no unannotated driver and no unconstrained endpoint, whose worst slacks equal sign-off's within 0.3 ps (slow, and fast at the top), `make flat-timing` (slow and fast), `make flat-clocks` and `make idle-power` (typical) |
| SDCs of both modes, both levels | the same timing sessions (the top's at slow and fast, the partition's at slow) |
| sky130 netlist and SDC | a timing session with no unconstrained endpoint |

Not read back: the partition's Liberty against its own LEF and arcs, any SDC
at the typical corner, the partition's hold at the fast corner with its own
SDC, and the GDS beyond its top cell and outline, apart from the sign-off
command's DRC and LVS of the same files.

## Release 1.0

Release 1.0 is commit c344225. From a clean checkout with an empty
`build/` and an empty `HOME`, `make signoff` rebuilt every level and exited
0 after 59 min 27 s (release-1): `mpa_part` and `mpa_top` gave SIGNOFF PASS
with their recorded figures compared, the sky130 reference's scope passed,
and every project check and report passed. `make release` then ran the
sign-off command with the release bars on both SG13G2 levels on the same
databases: SIGNOFF PASS for `mpa_part` (30 checks) and `mpa_top` (31
checks), the lock and record included. The design is signed off, with the
weaknesses listed above. The run, its report lines and what it did not
cover are in `runs/release-1.rst`, and the console output of every sign-off
run is in `runs/signoff/`.
