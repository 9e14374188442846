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

Release 2.1 is release 2.0's function with spare cells at both levels, so
that a fault found after tape-out can be fixed on metal masks alone.
Release 2.2 proves them: ECO 2 adds the partition register `PCLIP` (0x1810,
the drive clip status) on release 2.1's routed partition with 83 spare
cells, no cell added, removed, moved or resized, and every base layer and
the top metals unchanged (`runs/eco-2.rst`). Release 2.0 was the power
recovery (`runs/power-recovery.rst`).

![routed top, 2,274 x 3,410 um](runs/mpa_top_small.png)

The specification is `doc/specification.rst` (its section Clock gating holds
the power plan), the ports and registers are in `doc/interface.rst`, the
constraints are derived in `doc/constraints.rst`, the floorplan and the
spare-cell plan in `doc/floorplan.rst`, chip integration and the hand-off
views in `doc/integration.rst`, the cells remapped between the kits in
`doc/port_record.rst`, the testbench in `doc/testbench.rst`, and the review
of the plan is `doc/design_review.rst`. ECO 2's changes to the RTL,
specification, interface, model and cases are patches in `eco/eco2/`.

## Targets and results

Release 2.1's figures are from its layout run layout-22, its sign-off runs
(so-21) and checks (power-15, spare-report-3), which the release run
release-2.1 repeated from a clean checkout with the same routed layouts
(`runs/release-2.1.rst`). Release 2.2's are from the ECO's runs
(eco2-route-5 and its sign-off records, so-eco2), repeated by release-2.2
(`runs/release-2.2.rst`); where release 2.2 leaves a figure as release
2.1's, the column says "as 2.1". Release 2.0's are from release-2.0
(`runs/release-2.0.rst`). `runs/runs.csv` gives the commit of every run.

| target | specification | release 2.2 | release 2.1 | release 2.0 | run (2.1, 2.2) |
|---|---|---|---|---|---|
| function | the model's outputs on every path, from the locked top-level testbench | the locked bench with ECO 2's runs (12) passes on the ECO's RTL and on its synthesized and final netlists; `clip_clear` unit bench passes | eleven runs pass on the RTL and on the synthesized and final netlists of both levels (bench 15 of 15 and 14 of 14, gatesim 22 of 22) | the same | so-21, release-2.2 |
| throughput | one sample a path every two clocks | 2.000 | 2.000 | 2.000 | so-21, so-eco2 |
| latency | at most 20 clocks, equal on all paths | 14, spread 0 | 14, spread 0 | 14, spread 0 | so-21, so-eco2 |
| core clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns) | setup +0.733 ns (partition), +0.654 ns (top) | +0.730 ns, +0.654 ns | +0.678 ns, +0.751 ns | so-21, so-eco2 |
| hold, fast corner | uncertainty 50 ps | +0.023 ns (partition), +0.089 ns (top) | +0.022 ns, +0.099 ns | +0.067 ns, +0.097 ns | so-21, so-eco2 |
| flat timing across the hierarchy | no negative slack | setup +0.664 ns, hold +0.088 ns (ECO checks in release-2.2) | setup +0.664 ns, hold +0.088 ns | +0.736 ns, +0.088 ns | `make flat-timing` on layout-22 |
| skew and insertion delay | 0.7 ns, 5.1 ns | as 2.1 (clock tree frozen) | 0.345 ns and 2.560 ns at slow (flat) | 0.449 ns, 2.779 ns | `make flat-clocks` on layout-22 |
| port registers from the mean clock | 0.28 ns at every corner | as 2.1 | 0.168 ns slow, 0.089 ns typical, 0.088 ns fast | 0.2275, 0.123, 0.063 ns | `make flat-clocks` on layout-22 |
| idle share of full load, slow corner | at most 12.5% | 12.32% (10.503 of 85.271 mW); typical 12.31% (ECO checks in release-2.2) | 12.37% (10.499 of 84.871 mW); typical 12.35% | 10.52% | power-15 |
| idle standard-cell power, spares counted | at most 10.9 mW | 10.503 mW | 10.499 mW | 8.709 mW | power-15 |
| workload standard-cell power | at most 88.6 mW | 85.271 mW | 84.871 mW | 82.791 mW | power-15 |
| memory power, workload and idle | reported | as 2.1 | 3.061 and 0.019 mW (estimates) | 3.061, 0.019 mW | power-15 |
| sign-off `power_mw` (typical) | partition 12.83 mW (standard cells 11.93), top 58.63 mW | 11.484 mW (11.289), 53.953 mW | 11.430 mW (11.235), 53.736 mW | 10.816 mW (10.621), 51.381 mW | so-21, so-eco2 |
| static IR drop | 1.5% a level | 0.055% (partition); 0.252% (top) | 0.057% (partition), 0.252% (top) | 0.037%, 0.373% | so-21 |
| DC current density | the kit's limits | not recorded: the ECO's run was unfinished at release-2.2's record | 0.362 of the limit at worst | 0.340 | `make current-density` (so-21) |
| partition utilization, routed, spares counted | 52% to 53% | 52.64% (no cell changed) | 52.64% | 52.57% | `make check-outline` on layout-22 |
| partition outline, die | at most 1.52 mm2 and 7.8 mm2, 3:2 | as 2.1 | 1,867.20 x 790.02 um (1.475 mm2), 2,274.24 x 3,409.56 um (7.754 mm2) | 1.464 mm2, 7.686 mm2 | so-21 |
| channels between partitions | at most 30 um | as 2.1 | 22.68 um | 22.68 um | `make check-outline` |
| pin sides, layers | as specified | as 2.1 (pins frozen) | as specified | as specified | so-21 |
| DRC, LVS, antennas | clean, no waiver | clean in the ECO partition; clean at the top | clean at both levels | clean | so-21 |
| spare cells | about 1% to 2% of a level's cells, in clusters on a grid | 83 used in the partition (13 clusters), 253 free | 336 gates and flops with 96 tie cells in 16 clusters (partition), 210 with 60 in 10 clusters (top) | none | spare-report-3, eco2-route-5 |
| ECO 2 on metal alone | no cell added, removed, moved or resized; base layers, pins, outline and clock tree kept | 0 added, removed, moved, resized; 255 nets with other wires; Metal1 to Metal5 and Via1 to Via4 changed | | | so-eco2 |
| partition size | about 16,000 cells (estimate) | 26,141 cells after the ECO RTL's synthesis | 26,191 after synthesis | 26,191 | so-21, so-eco2 |
| top's own size | about 12,000 cells (estimate) | as 2.1 | 7,262 | 7,262 | so-21 |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 and 18 of 20 on the ECO's RTL (partition); 29 of 30 and 18 of 20 (top) | 27 of 30 and 18 of 20 (partition), 29 of 30 and 18 of 20 (top) | the same | so-21 |
| coverage | 90% of lines and branches | 100% and 100% on the ECO's RTL (partition); 98.6% and 98.5% (top) | 100% and 100%, 98.6% and 98.5% | the same | so-21 |
| sky130 reference | passes the top-level testbench at 80 MHz | as 2.1 | bench 15 of 15, gatesim 22 of 22, 89,464 cells; setup +1.181 ns, hold +0.034 ns at 80 MHz (estimate) | the same | release-2.1 |

Margins thinner than release 2.0's, with their causes (details in
`runs/release-2.1.rst` and `runs/eco-2.rst`):

- Idle share, 12.37% against 10.52% (limit 12.5%), and idle power, 10.499
  against 8.709 mW (limit 10.9 mW). The 148 spare flops are clocked in every
  cycle, as planned (`doc/floorplan.rst`, section Spare cells); they and
  their tree branches add about 1.8 mW at the slow corner, within the plan's
  budget of 1.87 mW. The spare flops of each partition alone draw about
  0.8 mW there. This leaves 0.13 points of the share target.
- Partition hold at the fast corner, +0.022 ns against +0.067 ns. The path is
  release 2.0's: `scan_in[7]` into the loader's capture register
  `u_loader.capture[2]`, an input port path whose minimum input delay is 0.
  The flow's repair keeps 0.1 ns by its own estimate and reads +0.046 ns
  after routing; sign-off's extraction reads 0.024 ns less.
- Top setup, +0.654 ns against +0.751 ns, now on `u_part1` to the top's
  `scan_out[14]` in func mode. Each partition's clock pin now has one
  `sg13g2_buf_4` (the partition clock-pin delay stage, which brings the
  drive registers to the top's mean), so the partitions' outputs launch
  about 0.1 ns later. Flat setup, +0.664 ns against +0.736 ns, is the same
  path.
- Partition IR drop, 0.057% against 0.037% (limit 1.5%); its spot was not
  traced. Current density, 0.362 against 0.340 of the kit's limit, peaks on
  a Metal1 rail of the top's clock buffer `clkbuf_11_3__f_clk` on the west
  edge, the spot of release 2.0's peak. Top IR drop fell from 0.373% to
  0.252%.
- Top hold in release 2.2, +0.089 ns against 2.1's +0.099 ns, over the ECO
  partition's new timing view; release 1.1's floor of 0.088 ns holds.

Every other margin is equal or better: partition setup +0.730 ns, top hold
+0.099 ns, port registers 0.168 ns, skew 0.345 ns, insertion 2.560 ns.

The thinnest margins of release 2.1's sign-off runs (`make worst-paths`):

| level | check | slack | startpoint | endpoint | corner, mode |
|---|---|---|---|---|---|
| `mpa_part` | setup | +0.730 ns | `mix_valid_q` | `u_path0.fir_high[2][23]` | slow, func |
| `mpa_part` | hold | +0.022 ns | `scan_in[7]` | `u_loader.capture[2]` | fast, func |
| `mpa_top` | setup | +0.654 ns | `u_part1` | output `scan_out[14]` | slow, func |
| `mpa_top` | hold | +0.099 ns | `scan_in[30]` | `u_part3` | fast, func |

The partition's answer registers (`u_regs.cfg_rdata` and the rest) are not
held beside their pins; `doc/floorplan.rst` (section Partition pins) says
what places them.

## Spare cells and ECO 2

Each partition carries 16 clusters of 21 spare gates and flops (NAND2,
NOR2, AND2, OR2, XOR2, XNOR2, MUX2, A21OI, O21AI, inverters, a 4x buffer,
two flops with reset and a spare constant 1) with six tie cells each, and
the top 10 clusters, placed after global placement by `flow/spares.tcl`.
Every spare input is on a tie cell, outputs are open, and every spare is
`dont_touch`. The spare flops are on the free clock and their domain's
reset and off the scan chains. `make spare-report` lists them by kind and
level with their area, leakage and clock power and the distance from each
cell to a full cluster, and fails on a short cluster, an untied input or a
lost `dont_touch` (seen to fail on a bad copy, spare-report-2). The plan,
its review and the measured distances are in `doc/floorplan.rst`.

ECO 2 is made by the stages of `flow/eco.mk` (`ECO_NAME=eco2`): the patch
`eco/eco2/patch.sv`, written over release 2.1's nets, is synthesized onto
the spares' kinds, mapped onto free spares by kind and distance, rewired,
and only the changed nets are routed again on Metal2 to Metal4. It uses
83 spares on 13 clusters and adds, removes, moves or resizes no cell.
The masks that change are Metal1 to Metal5 and Via1 to Via4 of the
partition. TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are
release 2.1's (sign-off `frozen` of `mpa_part_eco2`), and the top's own
layout is unchanged (`make eco-top-unchanged`).

## What is closed and what is open

Release 2.1 (spare cells): in release-2.1, at commit 0f7011c, every
sign-off run passed (`mpa_part` 30 checks, `mpa_top` 31, with the lock,
goals and recorded figures) and every project check but the views
read-back, which failed on the spares' open outputs; fixed at aa2f9b7 and
passed on the same databases (readback-21). Every target of release 2.0
stays met at the slow corner; `make release` passed on both levels. Release
2.2 (ECO 2, commit aa2f9b7): release-2.2's `make signoff` from a clean
checkout rebuilt release 2.1's levels (PASS) and ECO 2, whose two levels
passed every check but the record, which lacked one figure
(`timed_endpoints`), and the top's `levels`, which follows the partition's
verdict. With the figure recorded (c16bd6f), `mpa_part_eco2` gave SIGNOFF
PASS (31 checks) and the release bars passed on `mpa_part_eco2` (31) and
`mpa_top_eco2` (32), on layouts equal to release-2.2's byte for byte
(`runs/release-2.2.rst`). No item is
pending (there is no `signoff/pending`). The findings on release 2.0 and
the spare-cell plan's review are R41 to R57 in `doc/design_review.rst`,
each with its test or run.

Open, and listed here with what limits it:

- ECO 2 aims to leave Metal5 unchanged and misses: twelve changed nets
  had old wires on Metal5 that are taken off when the net is routed again,
  and 5 held nets have a Metal5 or Via4 segment moved, so the ECO needs nine
  masks instead of seven. The router routes a net with changed pins in
  whole and moves held neighbours where a new wire finds no track; holding
  every other wire as fixed left 15 to 16 violations (eco2-route-2 and -3),
  and keeping the wires of nets that only gained pins changed nothing
  (eco2-route-4). Best figure: 69 held nets with moved segments, Metal5 and
  Via4 changed, no base layer or top metal changed (eco2-route-5).
- The stage holds every other net with `dont_touch`, but the router still
  moved segments of 69 of them on Metal1 to Metal5 to make way (above), so
  "every other wire held" is not met in full; sign-off counts 255 nets with
  other wires.
- A spare constant 1 whose output has no net can't be taken into use
  without sign-off counting an added cell (R56); ECO 2 uses none. The next
  base should give each spare constant an output net.
- The four flops that ECO 2 takes into use are not on the scan chains.
- ECO 2's patch is written by hand over the release's nets; its
  correctness rests on the equivalence check against the synthesized ECO
  RTL, which passes, with the four new registers named after their spares.

The sky130 reference is synthesis-only, so its verdict is SIGNOFF PARTIAL by

design. Its high-fanout nets are buffered on the unplaced netlist
(`flow/buffer_sky130.tcl`, `runs/sky130-buffer.rst`). `make signoff` judges
the buffered netlist through a database written from it with no layout,
with the groups lock, design, bench, size, gatesim, equiv, rtl, structure
and crossings, its constraints by an early run on the netlist, and its
timing at 80 MHz by `make sky130-timing`, an estimate with ideal clocks and
no wires. It builds from the same RTL as the SG13G2 levels, with only its
wrapper layer (`rtl/sky130/`) of its own.

Weaknesses that remain within the limits:

- Power figures rest on activity from a run without cell delays, so glitch
  power is counted in no release. The margin from 12.37% to the target of
  12.5% is what is left for it, thinner than release 2.0's (above). The
  memories' figures weight the Liberty's conditions by independent pin
  duties and are estimates.
- Partition hold at the fast corner is +0.022 ns, from a scan input into a
  memory capture register (above).
- The timing views are written over the router's own extraction, which
  gives a little more wire capacitance than the hand-off SPEF, so their arcs
  are a little slow. The top is built and signed off with these views.
- Three mutants survive in the partition's general draw and two in its
  control draw. Two of the general ones (the accumulator memory enabled in
  every cycle, the loader's gate left closed in reset) change no port, and
  `make memory-checks` catches both. `history_busy` without its reset is
  argued equivalent in `doc/testbench.rst`. In the control draw, `~quiet_slot`
  held at 1 in the accumulator controller's `cfg_go` changes no run of the
  locked bench, and `make unit-tests` (`quiet_dump`) fails on exactly that
  change. The loader's gate enable with `cfg_req` held at 1 opens a clock
  gate more often and changes no output; `make unit-tests` (`loader_gate`)
  now fails on exactly that change (unit-3), and it stays a survivor of the
  command's own draw. At the top, 29 of 30 and 18 of 20 are caught. The
  general survivor, `response_error` left out of the gate on `apb_prdata`,
  is argued equivalent in `doc/testbench.rst`. The two control survivors
  (`any_step` inverted in the correlator's `snapshot_dirty`, and
  `~quiet_step[0]` held at 0 in `quiet_slot`) pass the locked bench, and
  `make unit-tests` fails on each (run unit-2).
- The command's `rtl` check rests 459 of 12,058 compare points in the
  partition on 20,000 random cycles, not on a proof (as in releases 1.1 and
  2.0).
- Current density holds via currents as mA per cut.
- The sky130 reference's reset crossing from `rst_n` is listed as `other`
  with a reason, because the crossing search counts a redundant term of its
  reset select as a path; the loads of `rst_n` were traced by hand. Its
  memories' address pins stay over their 0.04 ns slew limit, which its scope
  does not judge.
- Not run: the DRC deck's density rules, which are left to the chip's fill.
  The kit's stricter antenna deck is not part of `make signoff`; it was run
  on release 2.0's top GDS with the partitions merged and found no marker
  (antenna-strict-3), as on releases 1.0 and 1.1, and was not run on
  releases 2.1 and 2.2.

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

It runs the testbench with its mutants, the memory-pin checks and the unit
benches (`make unit-tests`), the partition's layout flow through placement with its floorplan check, the
equivalence of the placed partition netlist with the RTL, the
reset-structure check, and the early sign-off of every level.

Other targets:

| command | what it does |
|---|---|
| `make layout` | both SG13G2 levels from the RTL to GDS, a database after each stage |
| `make views` | the hand-off views under `build/handoff/` (listed in `doc/integration.rst`) |
| `make views-readback` | reads every hand-off view back with the tool that takes it |
| `make unit-tests` | the unit benches of the quiet dumps, clean snapshots and the loader's clock gate, three seeds each (`UNIT_TESTS_RTL` runs them on a copy of the RTL) |
| `make spare-report` | the spare cells of the routed layouts by kind and level, their distance table, and the checks on their ties and `dont_touch` |
| `make idle-power` | the locked testbench's workload and idle runs on the final netlists: power by unit and class at the slow and typical corners, judged against release 2.0's targets |
| `make signoff` | rebuilds every level and ECO 2 on the rebuilt partition, runs the sign-off command on each and every project check and report (`SIGNOFF_ECO=` leaves the ECO out) |
| `make release` | the sign-off command with the release bars on both SG13G2 levels and both ECO levels (`RELEASE_LEVELS` narrows it), on the databases of `make signoff` |

A metal-only ECO on the routed partition is named by `ECO_NAME`, with its
patches, its patch module `patch.sv` and the nets it names in
`patch_pins.txt` in `eco/ECO_NAME/` (`flow/eco.mk`). `make ECO_NAME=N
synth-part-eco layout-eco views-eco eco-checks` then builds and checks
`mpa_part_N` and `mpa_top_N`, which need sign-off configurations of their
own; `make ECO_NAME=N build/mpa_part_N/route_spares.png` draws its nets
over the spare clusters.

A stage is redone when the content of its inputs changes. `THREADS` pins
the thread count (`make signoff` uses 8), and the layout repeats exactly
only at the same count. `build/` may be a link to a cache folder.

## Hand-off views

`make views` writes under `build/handoff/`, for `mpa_part` and `mpa_top`, the
GDS, LEF abstract, gate netlist, Liberty and SPEF at the slow, typical and
fast corners and the constraints of the func and shift modes, and for
`mpa_top_sky130` its buffered netlist and func constraints. Each corner's
Liberty is written in a session of its own. At the head these are release
2.1's views, and `make ECO_NAME=eco2 views-eco` writes release 2.2's under
`build/handoff-eco2/`: a new partition GDS, netlist, Liberty and SPEF with
the LEF, pins and outline unchanged, and the top's views re-timed with them.
Against release 2.0 every view of both levels is new, with the same file
names, ports, pin sides and pin order; outlines and pin places moved with
the core sized for the spares (`doc/integration.rst`, section Releases 2.1
and 2.2 against release 2.0). They are built, never committed;
`doc/integration.rst` lists every file. `make views-readback` reads them
back, and other steps read some of them too:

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

## Releases and the commits that rebuild them

| release | commit | rebuilt by | run |
|---|---|---|---|
| 2.2 | aa2f9b7 (record fixed in c16bd6f) | `make signoff`, then `make release`, in a clean checkout (it rebuilds release 2.1 too) | release-2.2 (`runs/release-2.2.rst`) |
| 2.1 | 0f7011c (read-back fixed in aa2f9b7) | `make signoff`, then `make release`, in a clean checkout | release-2.1 (`runs/release-2.1.rst`) |
| 2.0 | 5e7d501 | `make signoff`, then `make release`, in a clean checkout | release-2.0 (`runs/release-2.0.rst`) |
| 1.1 | 4072d33 | `make signoff` in a clean checkout (it rebuilds release 1.0 too) | release-1.1 (`runs/release-1.1.rst`) |
| 1.0 | c344225, and 4072d33 as above | `make signoff` in a clean checkout | release-1 (`runs/release-1.rst`) |

### Release 2.2

Release 2.2 is commit aa2f9b7: release 2.1 with ECO 2 on metal masks alone.
`make signoff` from a clean checkout with an empty `build/` and `HOME`
(release-2.2) passed release 2.1's levels and every check of the two ECO
levels but their record, which lacked `timed_endpoints`; after c16bd6f
recorded it, the ECO levels passed their sign-off and release bars on
layouts equal to the run's. The run, the ECO checks and what was not
covered are in `runs/release-2.2.rst`, the ECO in `runs/eco-2.rst`.

### Release 2.1

Release 2.1 is commit 0f7011c: release 2.0's function with spare cells.
`make signoff` from a clean checkout (release-2.1) passed every sign-off
run and every project check but the views read-back, which failed on the
spares' open outputs and passed after its fix in aa2f9b7 on the same
databases; `make release` passed on both levels (`runs/release-2.1.rst`,
`runs/signoff/release-2.1/`). CI (`.ci/run`) passed on a clean clone of
afbb4ce (ci-13).

### Release 2.0

Release 2.0 is commit 5e7d501, the power recovery on release 1.1's function.
From a clean checkout with an empty `build/` and an empty `HOME`, `make
signoff` rebuilt every level and exited 0 after 76 min 45 s (release-2.0):
`mpa_part` (30 checks) and `mpa_top` (31) gave SIGNOFF PASS with the lock,
their goals and their recorded figures compared, the sky130 reference's
scope and early run passed, and every project check and report passed.
`make release` then ran the release bars on both levels: SIGNOFF PASS for `mpa_part` (30 checks) and `mpa_top` (31), the lock and record included, exit 0 after 22 min 38 s. The
run, its report lines and what it did not cover are in
`runs/release-2.0.rst`, and the console output of its sign-off runs is in
`runs/signoff/release-2.0/`. The commits after 5e7d501 change only docs and
run records. CI (`.ci/run`) passed on a clean clone of 55a745f with an
empty `HOME` in 15 min 30 s (ci-11).

### Release 1.1

Release 1.1 is commit 4072d33, functional ECO 1 on release 1.0. From a
clean checkout with an empty `build/` and an empty `HOME`, `make signoff`
rebuilt both releases and exited 0 after 81 min 0 s (release-1.1):
`mpa_part` (30 checks), `mpa_top` (31), `mpa_part_eco1` (31) and
`mpa_top_eco1` (32) gave SIGNOFF PASS with the lock and their recorded
figures compared, the sky130 reference's scope passed, and every project
check and report passed on the layouts of both releases. Release 1.0's
levels repeated release-1's figures. `make release` then ran the release
bars on the four configurations: SIGNOFF PASS for all four, the lock and
record included, exit 0 after 28 min 21 s. The run, its report lines and
what it did not cover are in `runs/release-1.1.rst`, and the console output
of its sign-off runs is in `runs/signoff/release-1.1/`. After that commit
the drive clamp moved into the sources (commit 3340b64), and the ECO's
patches and its configurations `mpa_part_eco1` and `mpa_top_eco1` left the
head; the ECO stages stay in `flow/eco.mk`, with the ECO's name, patch
folder and registers as settings.

### Release 1.0

Release 1.0 is commit c344225. From a clean checkout with an empty
`build/` and an empty `HOME`, `make signoff` rebuilt every level and exited
0 after 59 min 27 s (release-1): `mpa_part` and `mpa_top` gave SIGNOFF PASS
with their recorded figures compared, the sky130 reference's scope passed,
and every project check and report passed. `make release` then gave SIGNOFF
PASS for `mpa_part` (30 checks) and `mpa_top` (31 checks). The run is in
`runs/release-1.rst`, and the console output of its sign-off runs in
`runs/signoff/`.
