# Aljezur-MPA

Aljezur-MPA is the digital input network of an eight-port multiport
amplifier. Eight beams enter on a 192-bit bus, a fixed 8x8 mixing matrix at
the top level turns them into eight amplifier paths, and four identical
partitions equalize two paths each (fractional-delay FIR and complex gain),
drive the DAC interface and correlate the isolation-monitor stream against
their drives into two-bank accumulator memories that the payload computer
reads over APB. It is built for IHP SG13G2 at 137.5 MHz as one partition
(`mpa_part`, placed four times) and a top (`mpa_top`), with a synthesis-only
sky130 reference at 80 MHz (`mpa_top_sky130`). Release 1.1 was a functional
ECO on the routed release 1.0 that clamps the drive symmetrically to
-2047..+2047. The sources now hold that clamp, and the next release is built
from them.

![routed top, 2,276 x 3,413 um](runs/mpa_top_small.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the constraints are derived in `doc/constraints.rst`,
the floorplan in `doc/floorplan.rst`, chip integration and the hand-off
views in `doc/integration.rst`, the cells remapped between the kits in
`doc/port_record.rst`, the testbench in `doc/testbench.rst`, and the review
of the plan is `doc/design_review.rst`.

## Targets and results

Release 1.1 (functional ECO 1, `runs/eco-1.rst`) clamps the drive to
-2047..+2047 and is the current design; release 1.0 clamped to
-2048..+2047. The release 1.1 figures are from the release run release-1.1
at commit 4072d33 (`runs/release-1.1.rst`), and those of release 1.0 from
release-1 at commit c344225 (`runs/release-1.rst`). In both, `make signoff`
rebuilt every level from a clean checkout with an empty `build/`, unless
another run is named. In release-1.1 it rebuilt release 1.0 as well, with
the same figures. `runs/runs.csv` gives the commit of every run.

| target | specification | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| function | the model's outputs on every path, from the top-level testbench | eleven runs, the clamp run included, pass on the RTL and on the synthesized and final netlists of both levels, from three random starts and all ones | ten runs, the same | release-1.1, release-1 |
| throughput | one sample a path every two clocks | 2.000 clocks a sample | 2.000 | bench workload |
| latency, beam register to drive register | at most 20 clocks, equal on all paths | 14 on every path, spread 0 | 14, spread 0 | bench workload |
| core clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns), setup uncertainty 0.22 ns | setup slack +0.736 ns (partition), +0.834 ns (top) | +0.736 ns, +0.834 ns | release-1.1, release-1 |
| hold, fast corner | uncertainty 50 ps | hold slack +0.058 ns (partition), +0.088 ns (top) | +0.058 ns, +0.088 ns | release-1.1, release-1 |
| APB clock and scan shift | 50 MHz asynchronous, 25 MHz | met in both modes at every corner | met | release-1.1, release-1 |
| port budgets | beam 2.6 ns, monitor and dwell 3.3 ns, APB 8 ns in and out, drive 3.6 ns out | met; the partition's ports at 30% and 70% of the period | met | release-1.1, release-1 |
| flat timing across the hierarchy | no negative slack, slow and fast, func and shift | setup +0.736 ns, hold +0.069 ns | +0.736 ns, +0.069 ns | `make flat-timing` |
| skew and insertion delay | 0.7 ns, 5.1 ns | 0.558 ns and 2.729 ns at slow (flat) | 0.557 ns and 2.729 ns | `make flat-clocks` |
| port registers from the mean clock | 0.3 ns at every corner | 0.2999 ns at slow, 0.171 ns typical, 0.094 ns fast (the top's beam input register) | 0.2999, 0.171, 0.094 ns | `make flat-clocks` (release-1.1; clocks-7 for 1.0) |
| idle standard-cell power, beams off | at most 15% of full load at the slow corner | 14.67% (13.70 of 93.39 mW) | 14.68% (13.70 of 93.32 mW) | `make idle-power` |
| static IR drop | 1.5% a level (3% a rail in the requirement) | 0.060% (partition), 0.197% (top) | 0.060%, 0.197% | release-1.1, release-1 |
| DC current density | the kit's limits in the technology LEF | 0.287 of the limit at worst (a cell pin at the top) | 0.287 | `make current-density` |
| partition utilization, routed | 53% (52% to 53%) | 52.43% | 52.42% | `make check-outline` |
| channels between partitions | at most 30 um | 22.68 um | 22.68 um | release-1.1, release-1 |
| partition outline | at most 1.52 mm2 | 1,875.84 x 790.02 um (1.482 mm2), unchanged | the same | release-1.1, release-1 |
| die | 3:2, at most 7.8 mm2 | 2,276.16 x 3,413.34 um (7.769 mm2), unchanged | the same | release-1.1, release-1 |
| pin sides | beam west, drive east in path order, monitor and dwell south, APB north | unchanged (frozen pins and pin order) | as specified | release-1.1; `make check-floorplan` on release-1 |
| routing layers | partition Metal1 to Metal5 with its grid on Metal5 and TopMetal1; top through TopMetal1 with TopMetal2 for power | as specified | as specified | release-1.1, release-1 |
| top global route | no overflow | the top's layout is release 1.0's | 0 tracks over the derated capacity | route-11, f40ba30 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels | clean; the kit's stricter antenna deck finds nothing on the top's GDS | release-1.1; release-1, antenna-strict-1 |
| partition size | about 16,000 cells (estimate) | 27,438 cells in the patched RTL's synthesis; the layout keeps release 1.0's cells but for 167 added and 166 removed | 27,514 cells after synthesis at TAPS 3 | release-1.1, release-1 |
| top's own size | about 12,000 cells (estimate) | 7,337 cells after synthesis, unchanged | 7,337 | release-1.1, release-1 |
| TAPS | 3 to 6, nearest 16,000 cells | 3 | 3 | syn-taps3, 515e0c5 |
| memories | 12 | 12 (three a partition) | 12 | `make port-record` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 20 of 20 (partition), 29 of 30 and 20 of 20 (top) | the same | release-1.1, release-1 |
| coverage | 90% of lines and branches | 100% and 100% (partition), 98.5% and 98.5% (top) | the same | release-1.1, release-1 |
| sky130 reference | passes the top-level testbench at 80 MHz | every testbench run passes on the RTL and on its buffered netlist (bench 13 of 13, gatesim 18 of 18), 89,959 cells | on its synthesized netlist, 89,240 cells | release-1.1, release-1 |
| sky130 reference timing at 80 MHz | met at the corner of its synthesis | setup +1.448 ns, hold +0.034 ns (estimate: ss_100C_1v60, typical memory view, ideal clocks, no wires) | setup -5.689 ns, not judged | `make sky130-timing` (release-1.1; sky130-buffer-1) |

The ECO's own targets, from the sign-off of `mpa_part_eco1` and
`mpa_top_eco1` and `make eco1-top-unchanged`: no cell of release 1.0 moved
or resized in the partition, the only removed cells are the 166 gates of the
old clamp cones, and pins, pin order, outline and clock tree are unchanged.
167 cells were added and 443 nets carry other wires. The top's netlist,
ports, clock tree, DEF and the top cell of its GDS equal release 1.0's.

The thinnest margins of the sign-off runs of release 1.1 (`make
worst-paths`); release 1.0's are the same paths with the same slacks:

| level | check | slack | startpoint | endpoint | corner, mode |
|---|---|---|---|---|---|
| `mpa_part_eco1` | setup | +0.736 ns | `mix_valid_q` | `u_path0.fir_low[0][23]` | slow, func |
| `mpa_part_eco1` | hold | +0.058 ns | `scan_in[7]` | `u_loader.capture[1]` | fast, func |
| `mpa_top_eco1` | setup | +0.834 ns | `u_mix12.pre3_i[1]` | `u_mix12.word_i[7][13]` | slow, func |
| `mpa_top_eco1` | hold | +0.088 ns | `u_dwell.u_pipe_part1.g_stage[1].data[2]` | `u_mix3_1.even_q[4]` | fast, func |

The size by unit, and why it differs from the requirement's estimates, is in
the specification's section Size by unit.

## What is closed and what is open

Release 1.1 is signed off: the four SG13G2 configurations (`mpa_part`,
`mpa_top`, `mpa_part_eco1`, `mpa_top_eco1`) give SIGNOFF PASS, the sky130
reference passes its scope, every project check passes on the layouts of
both releases, and the release bars pass on the two ECO configurations.
`signoff/pending` is empty. Release 1.0 stays as it was, and `make` still
rebuilds it with its figures.

The ECO top's layout is release 1.0's top, so its final DEF equals the
start that its frozen table would name, and the sign-off command refuses
such a start ("frozen.start is the final layout itself"). Its frozen table
therefore starts from the released top's routed netlist and covers ports,
netlist, clock tree and logic. Placement and every layer of the top are held
by `make eco1-top-unchanged`, which compares the DEF byte for byte and the
top cell of the GDS shape by shape with release 1.0's, and was seen to fail
on a changed DEF line and on a removed shape.

The sky130 reference is synthesis-only, so its verdict is SIGNOFF PARTIAL by
design. Its high-fanout nets are buffered on the unplaced netlist
(`flow/buffer_sky130.tcl`, `runs/sky130-buffer.rst`), because synthesis
leaves them to a layout's repair, which the reference never gets. `make
signoff` judges the buffered netlist through a database written from it with
no layout, with the groups lock, design, bench, size, gatesim, equiv, rtl,
structure and crossings, its constraints by an early run on the netlist, and
its timing at 80 MHz by `make sky130-timing`, an estimate with ideal clocks
and no wires.

Weaknesses that remain within the limits:

- A beam input register at the top is 0.2999 ns from the mean clock
  arrival at the slow corner, against the specification's 0.3 ns: a margin
  of 0.1 ps. `make flat-clocks` now judges the 0.3 ns at every corner, as
  the sign-off command's own bar is 0.5 ns. The mean is the top's own
  registers', as sign-off takes it; against a mean over every register of
  the die the register would be 0.412 ns late (`doc/integration.rst`,
  section Clocks).
- The idle ratio is 14.67% against 15% at the slow corner. Glitch power is
  not counted, because activity comes from a run without cell delays.
- Hold at the fast corner is +0.058 ns in the partition, from a scan input
  into a memory capture register. The ECO did not touch that path.
- The timing views are written over the router's own extraction, which
  gives more wire capacitance than the hand-off SPEF (3.6% in the
  partition, 0.6% at the top), so their arcs are a little slow. The top is
  built and signed off with these views.
- Three mutants survive in the partition's draw and one at the top's, the
  same in both releases. Two of them (the accumulator memory enabled in
  every cycle, and the loader's gate left closed in reset) change no port,
  and `make memory-checks` catches both with checkers bound into the RTL;
  the others are argued equivalent in `doc/testbench.rst`.
- Release 1.0's testbench fails on the ECO netlist in nine of its eleven
  runs, not only in the clamp run, because its expected drives hold -2048
  wherever they saturate low. Every mismatch is 0x800 seen as 0x801
  (`runs/eco-1.rst`).
- Current density holds via currents as mA per cut.
- The sky130 reference's reset crossing from `rst_n` is listed as `other`
  with a reason, because the crossing search counts a redundant term of its
  reset select as a path; the loads of `rst_n` were traced by hand. Its
  memories' address pins stay over their 0.04 ns slew limit, which its scope
  does not judge.
- Not run: the DRC deck's density rules, which are left to the chip's fill.
  The kit's stricter antenna deck is not part of `make signoff`; it was run
  on release 1.0's top GDS (antenna-strict-1) and on release 1.1's
  (antenna-strict-2, no marker).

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
| `make release` | the sign-off command with the release bars on both SG13G2 levels (`RELEASE_LEVELS` narrows it), on the databases of `make signoff` |

An ECO on the routed partition is named by `ECO_NAME`, with its patches in
`eco/ECO_NAME/` and the registers whose fan-in cones it replaces in
`ECO_REGISTERS` (`flow/eco.mk`). `make ECO_NAME=N ECO_REGISTERS=.. layout-eco
views-eco eco-checks` then builds and checks `mpa_part_N` and `mpa_top_N`,
which need sign-off configurations of their own.

A stage is redone when the content of its inputs changes. `THREADS` pins
the thread count (`make signoff` uses 8), and the layout repeats exactly
only at the same count. `build/` may be a link to a cache folder.

## Hand-off views

`make views` writes under `build/handoff/` (at commit 4072d33, under
`build/handoff/` for release 1.0 and under `build/handoff-eco1/` for
release 1.1) for `mpa_part` and `mpa_top` the GDS,
LEF abstract, gate netlist, Liberty and SPEF at the slow, typical and fast
corners and the constraints of the func and shift modes, and for
`mpa_top_sky130` its buffered netlist and func constraints. Release 1.1's
files have release 1.0's names, since the chip takes the ECO partition as
the same cell. The current views are release 1.1's. Against release 1.0 the
partition's GDS, netlist, Liberty and SPEF changed, its LEF and SDCs did
not, and of the top only the Liberty (written over the ECO partition's) and
the GDS (with the ECO partition merged in) changed (`doc/integration.rst`). They are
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

## Release 1.1

Releases 1.0 and 1.1 are rebuilt, with every figure above, by `make
signoff` in a clean checkout of commit 4072d33. After that commit the drive
clamp moved into the sources, and the ECO's patches and its configurations
`mpa_part_eco1` and `mpa_top_eco1` left the head.

Release 1.1 is commit 4072d33, functional ECO 1 on release 1.0. From a
clean checkout with an empty `build/` and an empty `HOME`, `make signoff`
rebuilt both releases and exited 0 after 81 min 0 s (release-1.1):
`mpa_part` (30 checks), `mpa_top` (31), `mpa_part_eco1` (31) and
`mpa_top_eco1` (32) gave SIGNOFF PASS with the lock and their recorded
figures compared, the sky130 reference's scope passed, and every project
check and report passed on the layouts of both releases. Release 1.0's
levels repeated release-1's figures.
`make release` then ran the release bars on the four configurations:
SIGNOFF PASS for `mpa_part` (30 checks), `mpa_top` (31), `mpa_part_eco1` (31) and `mpa_top_eco1` (32), the lock and record included, exit 0 after 28 min 21 s. The run, its report lines and what it did not cover are in
`runs/release-1.1.rst`, and the console output of its sign-off runs is in
`runs/signoff/release-1.1/`.
