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
made at; the outline change and its before-and-after table are in
`runs/outline-change.rst`. The partition and the top each give SIGNOFF PASS
in a whole run of the sign-off command on the new outline (so-full-4,
excerpts in `runs/signoff/`), with the die-area goals met, and every project
check passes on the same databases. `make signoff` on a clean checkout
rebuilt every level and repeated all of it, with the same figures, in 62
minutes (clean-1). One target of the plan is still missed, and it is
listed in `signoff/pending`: the top's global route ends 6 tracks over its
derated capacity. The sky130 reference is synthesis-only, so its verdict
is SIGNOFF PARTIAL by design (below).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 137.5 MHz (7.272 ns) | setup slack +0.736 ns (partition), +0.803 ns (top) | so-full-4 |
| hold, fast corner | 50 ps uncertainty | hold slack +0.058 ns (partition), +0.077 ns (top) | so-full-4 |
| flat timing across the hierarchy | no negative slack, slow and fast, func and shift | setup +0.664 ns, hold +0.063 ns | flat-4 |
| throughput | 2 clocks a sample a path | 2.000 | so-full-4 (bench workload) |
| latency, beam register to drive register | at most 20, equal on all paths | 14 on every path, spread 0 | so-full-4 (bench workload) |
| skew, insertion delay (flat) | 0.7 ns, 5.1 ns | 0.478 ns, 2.578 ns at slow | clocks-4 |
| idle standard-cell power, slow corner | at most 15% of full load | 14.75% (13.90 of 94.21 mW); 14.64% at typical | power-5 |
| static IR drop | 1.5% a level | 0.060% (partition), 0.133% (top) | so-full-4 |
| current density, both supplies, both levels | DC limits of the technology LEF | 0.199 of the limit at worst (a cell pin), 0.141 on the grid's own wires | density-1 |
| partition utilization, routed | 52% to 53% | 52.42% | outline-4 |
| partition outline | at most 1.52 mm2 | 1,875.84 x 790.02 um (1.482 mm2) | so-full-4 |
| die outline | 3:2, at most 7.8 mm2 | 2,276.16 x 3,413.34 um (7.769 mm2) | so-full-4 |
| top global route | no overflow | **6 tracks** over the derated capacity, no edge short of real tracks | route-4 |
| channels between partitions | at most 30 um | 22.68 um | outline-4 |
| partition size | about 16,000 cells (estimate), 28,000 planned | 27,514 cells after synthesis at TAPS 3 | so-full-4 |
| top's own size | about 12,000 cells (estimate), 7,500 planned | 7,337 cells after synthesis | so-full-4 |
| TAPS | 3 to 6, nearest 16,000 cells | 3 | syn-taps3 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 20 of 20 (partition), 29 of 30 and 20 of 20 (top) | so-full-4 |
| coverage | 90% of lines and branches | 100% and 100% (partition), 98.6% and 98.5% (top) | so-full-4 |
| sky130 reference | passes the top testbench at 80 MHz | all ten runs pass on its synthesized and final netlists, from three random starts and all ones | so-sky130-3 |

The thinnest margins of so-full-4 (`make worst-paths`, over both modes and
all three corners):

| level | check | slack | startpoint | endpoint | corner, mode |
|---|---|---|---|---|---|
| `mpa_part` | setup | +0.736 ns | `mix_valid_q` | `u_path0.fir_low[0][23]` | slow, func |
| `mpa_part` | hold | +0.058 ns | `scan_in[7]` | `u_loader.capture[1]` | fast, func |
| `mpa_top` | setup | +0.803 ns | `u_mix12.pre3_q[1]` | `u_mix12.word_q[7][13]` | slow, func |
| `mpa_top` | hold | +0.077 ns | `u_bridge.u_cfg_master.command_addr[0]` | `u_bridge.u_cfg_master.wake_count[1]` | fast, func |

The partition's core is sized for 52.5% of the routed cell area of the last
full run, and its width gives the smallest 3:2 die around the stack, the
340 um west strip and the bands (`doc/floorplan.rst`). The size by unit,
and why it differs from the requirement's estimates, is in the
specification's section Size by unit.

### The sky130 reference

`mpa_top_sky130` is synthesis-only, so its sign-off verdict is SIGNOFF
PARTIAL by design. `make signoff` judges its synthesized netlist through a
database written from it with no layout (`make database-sky130`), with the
groups lock, design, bench, size, gatesim, equiv, rtl, structure and
crossings, and its constraints (sdc, constrained, exceptions) by an early
run on the netlist, because a whole run times only an extracted layout and
stops on the unplaced database with `[ERROR RCX-0081] Die Area for the block
has 0 size, or is undefined!`. None of the layout groups (placement, macros,
grid, routing, antenna, power, ir, drc, lvs, frozen) apply, nor the timing
groups that need an extracted layout (corners, parasitics, slack, clocks,
electrical). In so-sky130-3 every group in that scope passes: lock, design, bench (ten runs at 12.5 ns), size (88,788 cells against
178,000 planned), structure, crossings, equiv, gate simulation of the
synthesized and final netlists from three random starts and all ones, and
rtl (1,901 of 52,227 compare points rest on 20,000 random cycles), and the
early run passes sdc, constrained and exceptions with 29,993 timed endpoints.

### Known weaknesses

- The top's global route ends 6 tracks over the derated capacity at the
  mixer's south edge (route-4); detailed routing is clean.
- The idle margin at the slow corner is 0.25 points (power-5). Glitch power
  is not counted, since activity comes from a run without cell delays.
- Hold at the fast corner is +0.058 ns in the partition, from a scan input
  into a memory capture register (so-full-4).
- The north end of the beam column arrives 0.255 ns after the top's mean
  clock, against 0.3 ns allowed for a port register (route-4).
- Three mutants survive in the partition's draw and one at the top's.
  Two of them (the accumulator memory enabled in every cycle, and the
  loader's gate left closed in reset) change no port, and `make
  memory-checks` catches both with checkers bound into the RTL; the others
  are argued equivalent in `doc/testbench.rst`.
- Current density holds via currents as mA per cut; read as mA per um2 of
  cut, the worst via would be about two thirds of its limit.
- The sky130 reference's reset crossing from `rst_n` is listed as `other`
  with a reason, because the crossing search counts a redundant term of its
  reset select as a path; the loads of `rst_n` were traced by hand.
- Not run: the DRC deck's density rules and the kit's stricter antenna deck
  on the top's GDS.

## Building and testing

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the testbench with its mutants and the memory-pin checks, the
partition's layout flow through placement with its floorplan check, the
equivalence of the placed partition netlist with the RTL, the
reset-structure check, and the early sign-off of every level. `make layout views` builds both levels to GDS and collects the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under
`build/handoff/`; `make signoff` rebuilds every level and runs the sign-off
command and the project's own checks (`scan-shift`, `four-state`,
`memory-checks`, `flat-timing`, `flat-clocks`, `check-outline`,
`idle-power`, `current-density`) and reports (`worst-paths`, `cut-demand`,
`unit-table`). `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, together with OpenROAD, OpenSTA, Yosys, Verilator,
KLayout and the IHP SG13G2 and sky130 kits under `$PDK_ROOT`.
