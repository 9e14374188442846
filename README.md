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

Release 2.0 is a power recovery with release 1.1's function: release 1.1's
drive clamp (-2047..+2047, functional ECO 1) is now in the sources, and the
new implementation cuts idle standard-cell power at the slow corner from
13.70 to 8.71 mW and full-load power from 93.39 to 82.79 mW
(`runs/power-recovery.rst`).

![routed top, 2,264 x 3,394 um](runs/mpa_top_small.png)

The specification is `doc/specification.rst` (its section Clock gating holds
the power plan), the ports and registers are in `doc/interface.rst`, the
constraints are derived in `doc/constraints.rst`, the floorplan in
`doc/floorplan.rst`, chip integration and the hand-off views in
`doc/integration.rst`, the cells remapped between the kits in
`doc/port_record.rst`, the testbench in `doc/testbench.rst`, and the review
of the plan is `doc/design_review.rst`.

## Targets and results

The release 2.0 figures are from the release run release-2.0 at commit
5e7d501 (`runs/release-2.0.rst`), which rebuilt every level with `make
signoff` from a clean checkout with an empty `build/` and HOME. Its routed
layouts equal those of the working run layout-20 byte for byte, and every
figure repeated those of layout-20's sign-off runs (so-20) and power run
(power-12), which the run column names where they came first. The release 1.1 figures are from release-1.1 at commit
4072d33 (`runs/release-1.1.rst`), unless another run is named.
`runs/runs.csv` gives the commit of every run.

| target | specification | release 2.0 | release 1.1 | run (2.0) |
|---|---|---|---|---|
| function | the model's outputs on every path, from the locked top-level testbench | eleven runs pass on the RTL and on the synthesized and final netlists of both levels (bench 15 of 15 and 14 of 14, gatesim 22 of 22) | the same | so-20 |
| throughput | one sample a path every two clocks | 2.000 clocks a sample | 2.000 | so-20 |
| latency, beam register to drive register | at most 20 clocks, equal on all paths | 14 on every path, spread 0 | 14, spread 0 | so-20 |
| core clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns), setup uncertainty 0.22 ns | setup slack +0.678 ns (partition), +0.751 ns (top) | +0.736 ns, +0.834 ns | so-20 |
| hold, fast corner | uncertainty 50 ps | hold slack +0.067 ns (partition), +0.097 ns (top) | +0.058 ns, +0.088 ns | so-20 |
| APB clock and scan shift | 50 MHz asynchronous, 25 MHz | met in both modes at every corner | met | so-20 |
| port budgets | beam 2.6 ns, monitor and dwell 3.3 ns, APB 8 ns in and out, drive 3.6 ns out | met; the partition's ports at 30% and 70% of the period | met | so-20 |
| flat timing across the hierarchy | no negative slack, slow and fast, func and shift | setup +0.736 ns, hold +0.088 ns | +0.736 ns, +0.069 ns | `make flat-timing` on layout-20 |
| skew and insertion delay | 0.7 ns, 5.1 ns | 0.449 ns and 2.779 ns at slow (flat) | 0.557 ns and 2.729 ns | `make flat-clocks` on layout-20 |
| port registers from the mean clock | 0.3 ns at every corner; release 2.0's target 0.28 ns | 0.2275 ns at slow, 0.123 ns typical, 0.063 ns fast (a partition's drive register, early) | 0.2999, 0.171, 0.094 ns (the beam input register, late) | `make flat-clocks` on layout-20 |
| idle standard-cell power, beams off | at most 15% of full load at the slow corner; release 2.0's target 12.5% | 10.52% (8.709 of 82.791 mW); typical 10.44% | 14.67% (13.704 of 93.387 mW) | power-12; power-13 for 1.1 |
| idle standard-cell power, slow corner | release 2.0's target: at most 10.9 mW | 8.709 mW | 13.704 mW | power-12 |
| workload standard-cell power, slow corner | release 2.0's target: at most 88.6 mW | 82.791 mW | 93.387 mW | power-12 |
| memory power, workload and idle, slow corner | reported beside, its cause explained | 3.061 and 0.019 mW (estimates) | 7.146 and 9.220 mW | power-12 |
| sign-off power run (`power_mw`, typical) | release 2.0's goals: partition 12.83 mW (standard cells 11.93 mW), top 58.63 mW | partition 10.816 mW (standard cells 10.621 mW), top 51.381 mW | 13.518 mW (12.573 mW), 61.799 mW | so-20 |
| static IR drop | 1.5% a level (3% a rail in the requirement) | 0.037% (partition), 0.373% (top) | 0.060%, 0.197% | so-20 |
| DC current density | the kit's limits in the technology LEF | 0.340 of the limit at worst | 0.287 | `make current-density` |
| partition utilization, routed | 53% (52% to 53%) | 52.57% | 52.43% | `make check-outline` on layout-20 |
| channels between partitions | at most 30 um | 22.68 um | 22.68 um | `make check-outline` |
| partition outline | at most 1.52 mm2 | 1,861.44 x 786.24 um (1.464 mm2) | 1,875.84 x 790.02 um (1.482 mm2) | so-20 |
| die | 3:2, at most 7.8 mm2 | 2,264.16 x 3,394.44 um (7.686 mm2) | 2,276.16 x 3,413.34 um (7.769 mm2) | so-20 |
| pin sides | beam west, drive east in path order, monitor and dwell south, APB north | as specified; places moved with the outline | as specified | so-20; `make check-floorplan` in `make ci` |
| routing layers | partition Metal1 to Metal5 with its grid on Metal5 and TopMetal1; top through TopMetal1 with TopMetal2 for power | as specified | as specified | so-20 |
| top global route | no overflow | 0 tracks over the derated capacity | 0 (release 1.0's layout) | layout-20 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels | clean | so-20 |
| partition size | about 16,000 cells (estimate) | 26,191 cells after synthesis at TAPS 3 | 27,438 | so-20 |
| top's own size | about 12,000 cells (estimate) | 7,262 cells after synthesis | 7,337 | so-20 |
| TAPS | 3 to 6, nearest 16,000 cells | 3 | 3 | syn-taps3, 515e0c5 |
| memories | 12 | 12 (three a partition) | 12 | `make port-record` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 18 of 20 (partition), 29 of 30 and 18 of 20 (top) | 27 of 30 and 20 of 20, 29 of 30 and 20 of 20 | so-20 |
| coverage | 90% of lines and branches | 100% and 100% (partition), 98.6% and 98.5% (top) | 100/100, 98.5/98.5 | so-20 |
| sky130 reference | passes the top-level testbench at 80 MHz | every testbench run passes on the RTL and on its buffered netlist (bench 15 of 15, gatesim 22 of 22), 89,464 cells | bench 13 of 13, gatesim 18 of 18, 89,959 cells | so-20 |
| sky130 reference timing at 80 MHz | met at the corner of its synthesis | setup +1.181 ns, hold +0.034 ns (estimate: ss_100C_1v60, typical memory view, ideal clocks, no wires) | setup +1.448 ns, hold +0.034 ns | `make sky130-timing` |

Margins that are thinner than release 1.1's, with their reasons (details
in `runs/power-recovery.rst`, section Sign-off of layout-20):

- Partition setup, +0.678 ns against +0.736 ns. The worst path is now the
  register block's answer register `u_regs.cfg_rdata[9]` to its output
  `cfg_rdata[9]`, a port path: the register sits 973 um from its pin on the
  west edge, near the units that it reads, and the answer takes 1.01 ns
  through two repeaters on the way.
- Top setup, +0.751 ns against +0.834 ns, and flat insertion at the slow
  corner, 2.779 ns against 2.729 ns (2.32 ns under the limit). Both come
  from one late branch of the mixer's gated subtree, a `sg13g2_buf_4`
  driving 149 fF, which launches the worst path 0.455 ns after its capture
  register and holds the latest register of the die. The spread of all
  registers fell from 0.557 to 0.449 ns.
- IR drop at the top, 0.373% against 0.197% (limit 1.5%), and current
  density, 0.340 against 0.287 of the kit's limit. Both peak where release
  1.1's drop peaked, on the west edge at y = 1,950 um, where the clock
  root, the mixer's gate and the beam input register's gates stand
  together; the beam register's 24 gates and their buffers replace one gate
  there, and the peak rose from 2.36 to 4.48 mV (release 1.1's top run
  again, run ir-21).
- Mutants in control logic, 18 of 20 at both levels against 20 of 20, over
  the 70% bar; every survivor is listed below with the test that catches it
  or the reason it stands.

The thinnest margins of the sign-off runs of release 2.0 (`make
worst-paths`):

| level | check | slack | startpoint | endpoint | corner, mode |
|---|---|---|---|---|---|
| `mpa_part` | setup | +0.678 ns | `u_regs.cfg_rdata[9]` | output `cfg_rdata[9]` | slow, func |
| `mpa_part` | hold | +0.067 ns | `scan_in[7]` | `u_loader.capture[1]` | fast, func |
| `mpa_top` | setup | +0.751 ns | `u_mix12.pre1_q[1]` | `u_mix12.word_q[5][13]` | slow, func |
| `mpa_top` | hold | +0.097 ns | `u_dwell.u_pipe_part0.valid[2]` | `u_bridge.u_cfg_master.response_rdata[24]` | fast, func |

Release 1.1's were `mix_valid_q` to `u_path0.fir_low[0][23]` (+0.736 ns)
and `scan_in[7]` to `u_loader.capture[1]` (+0.058 ns) in the partition, and
`u_mix12.pre3_i[1]` to `u_mix12.word_i[7][13]` (+0.834 ns) and a dwell pipe
register to `u_mix3_1.even_q[4]` (+0.088 ns) at the top.

The size by unit, and why it differs from the requirement's estimates, is in
the specification's section Size by unit.

## What is closed and what is open

Release 2.0 is commit 5e7d501 and is signed off (release-2.0): `mpa_part` and `mpa_top`
give SIGNOFF PASS with their goals (workload `power_mw` at both levels and
the partition's standard-cell power) and recorded figures, the sky130
reference passes its scope, every project check passes, and the release
bars pass on both levels. No item is pending (there is no `signoff/pending`). Every
target of release 2.0 is met: idle standard-cell power, workload power and
the idle share at the slow corner are judged by `make idle-power`, which
fails on release 1.1's netlists (power-13), and the port registers by
`make flat-clocks` at 0.28 ns at every corner, which fails on release 1.1's
beam input register (0.2999 ns, run clocks-21).

The three findings on release 1.1 are closed in `doc/design_review.rst`
(R31 to R33), and the review of the power plan gave R34 to R39, each with
the test or run that covers it. Release 1.1's memory power was higher in
idle than under the workload because both runs hold the same 70 dumps over
an idle window 38% shorter, every idle dump reading and writing all 32
accumulator words to add zeros, and the tap memories drew read-mode clock
energy on every edge with `A_REN` high; quiet dumps and `A_REN` with
`A_MEN` remove both (specification, section Quiet dumps).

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
  power is counted in neither release. The margin from 10.52% to the
  target of 12.5% is what is left for it. The memories' figures weight the
  Liberty's conditions by independent pin duties and are estimates.
- Partition setup is +0.678 ns, 0.058 ns thinner than release 1.1's, on a
  port path (see above). Partition hold at the fast corner is +0.067 ns,
  from a scan input into a memory capture register.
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
  gate more often and changes no output; as a power enable it is left to
  the command's proof, which did not settle it, and it stays a survivor.
  At the top, 29 of 30 and 18 of 20 are caught. The general survivor,
  `response_error` left out of the gate on `apb_prdata`, is argued
  equivalent in `doc/testbench.rst`. The two control survivors
  (`any_step` inverted in the correlator's `snapshot_dirty`, and
  `~quiet_step[0]` held at 0 in `quiet_slot`) pass the locked bench, and
  `make unit-tests` fails on each (run unit-2).
- The command's equivalence rests 458 of 12,058 compare points in the
  partition and 25 of 7,022 at the top on 20,000 random cycles, not on a
  proof (as in release 1.1).
- Current density holds via currents as mA per cut.
- The sky130 reference's reset crossing from `rst_n` is listed as `other`
  with a reason, because the crossing search counts a redundant term of its
  reset select as a path; the loads of `rst_n` were traced by hand. Its
  memories' address pins stay over their 0.04 ns slew limit, which its scope
  does not judge.
- Not run: the DRC deck's density rules, which are left to the chip's fill.
  The kit's stricter antenna deck is not part of `make signoff`; it was run
  on release 2.0's top GDS with the partitions merged and found no marker
  (antenna-strict-3), as on releases 1.0 and 1.1 (antenna-strict-1 and -2).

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
benches of the quiet dumps (`make unit-tests`), the partition's layout flow through placement with its floorplan check, the
equivalence of the placed partition netlist with the RTL, the
reset-structure check, and the early sign-off of every level.

Other targets:

| command | what it does |
|---|---|
| `make layout` | both SG13G2 levels from the RTL to GDS, a database after each stage |
| `make views` | the hand-off views under `build/handoff/` (listed in `doc/integration.rst`) |
| `make views-readback` | reads every hand-off view back with the tool that takes it |
| `make unit-tests` | the unit benches of the quiet dumps and clean snapshots, three seeds each (`UNIT_TESTS_RTL` runs them on a copy of the RTL) |
| `make idle-power` | the locked testbench's workload and idle runs on the final netlists: power by unit and class at the slow and typical corners, judged against release 2.0's targets |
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

`make views` writes under `build/handoff/`, for `mpa_part` and `mpa_top`, the
GDS, LEF abstract, gate netlist, Liberty and SPEF at the slow, typical and
fast corners and the constraints of the func and shift modes, and for
`mpa_top_sky130` its buffered netlist and func constraints. Each corner's
Liberty is written in a session of its own. At the head these are release
2.0's views. Against release 1.1 every view of both levels is new, with the
same file names, ports, pin sides and pin order; outlines and pin places
moved with the smaller partition and die, and the power at each corner
fell (`doc/integration.rst`, section Release 2.0 against release 1.1).
Release 1.1's views are rebuilt at commit 4072d33 under
`build/handoff-eco1/`. They are built, never committed;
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
| 2.0 | 5e7d501 | `make signoff`, then `make release`, in a clean checkout | release-2.0 (`runs/release-2.0.rst`) |
| 1.1 | 4072d33 | `make signoff` in a clean checkout (it rebuilds release 1.0 too) | release-1.1 (`runs/release-1.1.rst`) |
| 1.0 | c344225, and 4072d33 as above | `make signoff` in a clean checkout | release-1 (`runs/release-1.rst`) |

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
