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

Release 3.0 adds a fast grade: one new layout of both levels, on release
2.1's die and outline, is signed off at the standard grade's 137.5 MHz and at
160 MHz (80 MS/s a path), with only the core clock's period differing
between the grades (`doc/specification.rst`, section Speed grades). It takes
ECO 2, the drive clip status `PCLIP` (0x1810) of release 2.2, into the RTL,
retimes the paths that failed at 6.250 ns without a new pipeline stage
(`doc/constraints.rst`, section Speed grades), and puts each spare-cell
cluster's flops behind a clock gate that stays shut until an ECO opens it.
Release 2.2 made ECO 2 on release 2.1's routed partition with spare cells
and metal masks alone (`runs/eco-2.rst`); release 2.1 added the spare cells,
and release 2.0 was the power recovery (`runs/power-recovery.rst`).

Release 3.1 adds the block's first derivative, T512, built from the same
sources beside release 3.0: each partition's two 256x64 tap memories become
one 512x64 memory that holds both paths' dwell configurations, so the chip
has eight SRAMs instead of twelve and a die of 7.347 mm2 instead of
7.754 mm2, with release 3.0's function, ports, register map and port timing
(`doc/specification.rst`, section Derivative T512). The design define
`MPA_T512` in its design files selects it, and its levels are
`mpa_part_t512` and `mpa_top_t512` at 137.5 MHz and `mpa_part_t512_f160` and
`mpa_top_t512_f160` at 160 MHz. The base stays release 3.0, rebuilt byte for
byte.

![routed top, 2,274 x 3,410 um](runs/mpa_top_small.png)
![routed top of T512, 2,214 x 3,319 um](runs/mpa_top_t512_small.png)

The specification is `doc/specification.rst` (its section Clock gating holds
the power plan, and section Speed grades the two grades' targets), the ports
and registers are in `doc/interface.rst`, the constraints and the speed-grade
plan in `doc/constraints.rst`, the floorplan and the spare-cell plan in
`doc/floorplan.rst`, chip integration and the hand-off views in
`doc/integration.rst`, the cells remapped between the kits in
`doc/port_record.rst`, the testbench in `doc/testbench.rst`, and the review
of the plan is `doc/design_review.rst`.

## Targets and results

Release 3.1's figures are from run release-3.1 (`runs/release-3.1.rst`):
`make signoff` and `make release` in a clean checkout of the release's
commit, which rebuilt release 3.0's databases byte for byte and signed off
the derivative T512 at both grades. Release 3.0's figures are from its own
run, release-3.0 (`runs/release-3.0.rst`), which release-3.1 repeats.
`runs/runs.csv` gives the commit of every run.

| target | specification | T512, 160 MHz | T512, 137.5 MHz | release 3.0, 160 MHz | release 3.0, 137.5 MHz | run |
|---|---|---|---|---|---|---|
| function | the model's outputs on every path, from the locked top-level testbench | the locked bench's twelve runs pass on the derivative's RTL and on the synthesized and final netlists of both levels; unit benches `t512_lockstep` and `t512_gate` pass | the same layout and runs | the twelve runs on release 3.0's RTL and netlists; `clip_clear` and `retime_lockstep` | the same | release-3.1 |
| throughput | one sample a path every two clocks | 2.000 | 2.000 | 2.000 | 2.000 | release-3.1 |
| latency | at most 20 clocks, equal on all paths | 14, spread 0 | 14, spread 0 | 14, spread 0 | 14, spread 0 | release-3.1 |
| core clock, slow corner with 5% OCV | 6.250 ns and 7.272 ns | setup +0.231 ns (partition), +0.161 ns (top) | +1.002 ns, +1.183 ns | +0.117 ns, +0.507 ns | +0.732 ns, +1.289 ns | release-3.1 |
| hold, fast corner | uncertainty 50 ps | +0.068 ns (partition), +0.105 ns (top) | the same | +0.054 ns, +0.104 ns | the same | release-3.1 |
| flat timing across the hierarchy | no negative slack | setup +0.163 ns, hold +0.068 ns | setup +1.185 ns, hold +0.068 ns | +0.117 ns, +0.054 ns | +1.139 ns, +0.054 ns | release-3.1 |
| skew and insertion delay (flat) | 0.7 ns, 5.1 ns | 0.439 ns, 2.825 ns at slow | the same | 0.514 ns, 2.793 ns | the same | release-3.1 |
| port registers from the mean clock | 0.28 ns at every corner | 0.231 ns slow, 0.132 ns typical, 0.080 ns fast | the same | 0.263, 0.172, 0.112 ns | the same | release-3.1 |
| idle share of full load, slow corner | at most 12.5% | 11.55% (typical 11.48%, fast 11.31%) | 11.19% (typical 11.10%, fast 10.94%) | 12.18% | 11.80% | release-3.1 |
| idle and workload standard-cell power, slow corner | 10.9 and 88.6 mW; fast grade 12.68 and 103.1 mW | 11.185 and 96.808 mW | 9.649 and 86.208 mW | 11.806 and 96.925 mW | 10.182 and 86.288 mW | release-3.1 |
| sign-off `power_mw` (typical) | partition 12.83 mW (standard cells 11.93), top 58.63 mW; fast grade 14.93 mW (13.88), 68.22 mW | 12.624 mW (12.417), 59.495 mW | 11.405 mW (11.210), 53.717 mW | 12.787 mW (12.580), 60.207 mW | 11.542 mW (11.347), 54.315 mW | release-3.1 |
| static IR drop | 1.5% a level | 0.052% (partition), 0.497% (top) | 0.045%, 0.438% | 0.051%, 0.328% | 0.044%, 0.290% | release-3.1 |
| current density, worst against the kit's limit | the kit's limits | 0.111 (partition), 0.512 (top) | 0.096, 0.447 | 0.119, 0.381 | 0.102, 0.339 | release-3.1 |
| partition utilization, routed, spares counted | 52% to 53% | 52.24% | the same layout | 52.95% | the same layout | release-3.1 |
| partition outline, die | at most 1.52 mm2 and 7.8 mm2, 3:2; T512's own goals 1,389,700 and 7,348,700 um2 | 1,811.04 x 767.34 um (1.390 mm2), 2,213.76 x 3,318.84 um (7.347 mm2) | the same | 1,867.20 x 790.02 um (1.475 mm2), 2,274.24 x 3,409.56 um (7.754 mm2) | the same | release-3.1 |
| channels between partitions | at most 30 um | 22.68 um | the same | 22.68 um | the same | release-3.1 |
| DRC, LVS, antennas | clean, no waiver; the stricter antenna deck on the top with partitions merged | clean at both levels | the same layout | clean | the same layout | release-3.1 |
| memories | 12 SRAMs; T512 8 | 4 x 512x64, 4 x 64x64 | the same | 8 x 256x64, 4 x 64x64 | the same | release-3.1 |
| spare cells | about 1% to 2% of a level's cells, in clusters on a grid | partition 17 clusters, 374 gates, flops and clock gates with 85 tie cells; top 11 clusters, 242 with 55 | the same | 16 clusters, 352 with 80; 12 clusters, 264 with 60 | the same | release-3.1 |
| partition size | about 16,000 cells (estimate) | 26,315 cells after synthesis | the same | 26,646 | the same | release-3.1 |
| top's own size | about 12,000 cells (estimate) | 7,280 | the same | 7,280 | the same | release-3.1 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 19 of 20 (partition), 28 of 30 and 17 of 20 (top) | the same RTL | 28 of 30 and 18 of 20, 29 of 30 and 18 of 20 | the same | release-3.1 |
| coverage | 90% of lines and branches | 100% and 100% (partition), 98.6% and 98.6% (top) | the same | 100% and 100%, 98.6% and 98.5% | the same | release-3.1 |

## Margins and worst paths

The base's figures are release 3.0's, rebuilt byte for byte, so none of its
margins moved. The derivative's margins that are thinner than release
3.0's, with their causes (details in `runs/release-3.1.rst`):

- Top setup at 160 MHz, +0.161 ns against +0.507 ns, and flat setup
  +0.163 ns against +0.117 ns: the path from the top's core reset
  synchronizer to the reset synchronizer of `u_part0`, the partition
  farthest from it on the smaller die, timed over one period.
- Top IR drop, 0.438% and 0.497% against 0.290% and 0.328% (limit 1.5%),
  and current density, 0.447 and 0.512 of the kit's limit against 0.339 and
  0.381: the same west-edge clock buffers as release 3.0
  (`clkbuf_4_1__f__00137_`), on a grid 2.7% narrower.
- Utilization, 52.24% against 52.95% (window 52% to 53%): the outline is
  sized for 52.5% from the first layout's routed area, and the final RTL
  routes 3,409 um2 less.
- Control mutants of the top's draw, 17 of 20 against 18 of 20: one of the
  three survivors is in the derivative's loader, which `t512_lockstep` and
  `t512_gate` catch, and the other two are release 2.0's known survivors,
  which `clean_snapshot` and `quiet_dump` catch (`doc/testbench.rst`). The
  partition's general draw kept the loader's gate enable with `strobe_d3`
  inverted, a power fault that no test caught until `t512_gate`.

Every other margin of the derivative is equal or better: partition setup
+0.231 and +1.002 ns, top setup +1.183 ns at 137.5 MHz, hold +0.068 and
+0.105 ns, skew 0.439 ns, farthest port register 0.231 ns, idle share
11.55% and 11.19%, power, outline and die.

The worst path of each derivative level at each grade, from the sign-off
runs (`make checks-t512`, step `worst-paths`):

| level | grade | check | slack | startpoint | endpoint |
|---|---|---|---|---|---|
| `mpa_part_t512` | fast | setup | +0.231 ns | `mix_valid_q[1]` | `u_path1.fir_low[1][23]` |
| `mpa_part_t512` | standard | setup | +1.002 ns | `u_loader.pend_first[80]` | output `scan_out[7]` |
| `mpa_part_t512` | both | hold | +0.068 ns | `drive_data[33]` register | `u_path1.out_q[0]` |
| `mpa_top_t512` | fast | setup | +0.161 ns | `u_core_reset_sync.sync_q` | `u_part0` (`rst_n`) |
| `mpa_top_t512` | standard | setup | +1.183 ns | `u_core_reset_sync.sync_q` | `u_part0` (`rst_n`) |
| `mpa_top_t512` | both | hold | +0.105 ns | `u_mix12.switch2` | `u_mix12.half_i[7][3]` |

The derivative's hold into its tap memory's pins is +0.114 ns at the fast
corner (`u_loader.ram_wdata[63]` to `A_DIN[63]`), repaired with the
partition's margin of 0.1 ns, against +0.054 ns into `A_ADDR[3]` in release
3.0.

### Release 3.0

Margins of the standard grade that are thinner than release 2.2's, with
their causes (details in `runs/release-3.0.rst`):

- Partition setup, +0.732 ns against +0.733 ns. The worst path is now the
  drive output port `drive_data[23]`, whose budget is a share of the
  period; the answer registers, which set release 2.2's figure, are fenced
  beside their pins and keep more.
- Flat hold, +0.054 ns against +0.088 ns. It is the partition's own hold
  into the tap memory's `A_ADDR[3]` from `u_loader.ram_addr[3]`, which the
  flow's repair margin of 0.1 ns leaves at this figure after extraction. The
  partition's own hold rose from +0.023 ns to +0.054 ns.
- Flat skew 0.514 ns and insertion 2.793 ns against 0.345 and 2.560 ns, and
  the farthest port register 0.263 ns from the top's mean against 0.168 ns
  (limits 0.7, 5.1 and 0.28 ns). At 6.250 ns the top's tree builder spread
  the top's register arrivals over 0.88 ns (layout-30); built without
  regard to the data paths, the top's tree still puts the dwell and monitor
  pipes' first gates 0.3 ns ahead of the rest, and the beam input register
  behind them.
- Sign-off `power_mw`, 11.542 and 54.315 mW against 11.484 and 53.953 mW
  (limits 12.83 and 58.63 mW): the retimed registers and the repair at
  6.250 ns. Idle power fell (10.182 against 10.503 mW) with the spare
  flops behind shut gates, and workload power rose (86.288 against
  85.271 mW).
- Utilization, 52.95% against 52.64% (window 52% to 53%): the new
  registers, paid for by tie cells shared at the memories' constant pins
  and the scan enable's own tree.

- Top IR drop, 0.290% against 0.252% (limit 1.5%), at the top's clock
  leaf buffers on the west edge (`clkbuf_leaf_0__00165_`), where the new
  tree has more buffers and the top draws more power.

Every other margin of the standard grade is equal or better: top setup
+1.289 ns, partition hold +0.054 ns, top hold +0.104 ns, flat setup
+1.139 ns, partition IR drop 0.044%, idle share 11.80%.

The worst path of each level at each grade, from the sign-off runs
(`make worst-paths`):

| level | grade | check | slack | startpoint | endpoint |
|---|---|---|---|---|---|
| `mpa_part` | fast | setup | +0.117 ns | `u_path0.fir_out[5]` | `u_path0.right_high[21]` |
| `mpa_part` | standard | setup | +0.732 ns | `drive_data[23]` register | output `drive_data[23]` |
| `mpa_part` | both | hold | +0.054 ns | `u_loader.ram_addr[3]` | `u_loader.u_ram0` `A_ADDR[3]` |
| `mpa_top` | fast | setup | +0.507 ns | `u_bridge.u_cfg_master.command_addr[5]` | `u_bridge.u_cfg_master.cfg_wdata[125]` |
| `mpa_top` | standard | setup | +1.289 ns | `u_part1` (`scan_out[6]`) | output `scan_out[14]` |
| `mpa_top` | both | hold | +0.104 ns | `u_dwell.u_pipe_part1.g_stage[0].data[4]` | `u_dwell.u_pipe_part1.g_stage[1].data[4]` |

## Spare cells

Each partition carries 16 clusters of 21 spare gates and flops (NAND2,
NOR2, AND2, OR2, XOR2, XNOR2, MUX2, A21OI, O21AI, inverters, a 4x buffer,
two flops with reset and a spare constant 1) and a spare clock gate, with
five tie cells each, and the top 12 clusters, placed after global placement
by `flow/spares.tcl`. The cluster's flops sit behind its clock gate, whose
enable is the Q of flop 0: after reset the gate is shut and the flops take
no clock power, and an ECO opens it by moving the enable onto the spare
constant 1. The constant holds the first seven spare gate inputs, so its
output has a net; tie cells low hold the rest. Outputs are open, every
spare is `dont_touch`, and the flops are off the scan chains.
`make spare-report` lists the spares by kind and level with their area,
leakage and clock power and the distance from each cell to a full cluster,
and fails on a short cluster, an untied input, a gate that is not held shut
or a lost `dont_touch`. The plan and its figures are in `doc/floorplan.rst`.

ECO 2 (release 2.2) was made by the metal-only stages of `flow/eco.mk` on
release 2.1's routed partition; `runs/eco-2.rst` records it. Its function
is part of the sources from release 3.0, and the stages stay for the next
ECO on release 3.0.

## What is closed and what is open

Release 3.1 signs off the derivative T512 at both grades beside release
3.0, and every target of both is met: in a clean checkout (release-3.1),
`make signoff` gave SIGNOFF PASS on the eight SG13G2 levels, the sky130
scope passed as far as a synthesis-only level reaches, and every project
check of the base and of the derivative passed but one, the derivative's
idle power, whose step was killed by hand by mistake; run alone on the same
build it passed (idle-power-t512-rerun). `make release` then gave SIGNOFF
PASS with the release bars on all eight levels (`runs/release-3.1.rst`). A
single pass of `make signoff` with every step passing was therefore not
made for release 3.1.

The derivative's plan was read before its RTL, and its faults are R73 to
R78 in `doc/design_review.rst`; the findings on release 3.0 taken up in
release 3.1 are R79 to R83. Each row has its test or run. There is no
`signoff/pending`.

Closed in release 3.1:

- Pin positions of every released level are committed under `pins/`
  (`scripts/pin_record.py`), and `make pin-check` fails on any pin that
  moved against the previous release, or on a derivative's pin off the
  base's edge, layer or order. No base pin moved; the derivative's pins
  keep release 3.0's edges, layers and order (R81).
- The FIR mutant that so-31's draw kept is proved equivalent to the RTL
  in both directions, and the record of the FIR's live bits is corrected
  (R79, `make fir-mutant-equiv`).
- The derivative's top plans its port registers' clock arrival after
  global route (`flow/grt.tcl`); its farthest port register is 0.231 ns
  from the mean (R82).

Open, and listed here with what limits it:

- R70 and R80: release 3.0's retimed units against release 2.2's. The
  whole partition from reset ended undecided (equiv-30). Unit by unit, the
  correlator is proved equal from reset in seconds, and the path equalizer
  was proved equal once (equiv-units-1, 1,051 s on about seven cores) but a
  repeat held to four cores ended undecided at its 20-minute budget
  (equiv-units-2), limited by release 2.2's 34-bit FIR sum, which has no
  register partner in release 3.0; a third try under the release run's load
  was stopped unfinished. `make signoff` runs the correlator's proof; the
  path equalizer's is `make retime-equiv-path_eq`, and the lockstep bench
  `retime_lockstep` still runs in `make unit-tests`.
- Release 3.0's top keeps its farthest port register 0.263 ns from its
  level's mean (limit 0.28 ns), since its tree is not rebuilt.
- Release 3.0's pins stay where release 3.0 moved them (180 of the
  partition's and 128 of the top's against release 2.2); from release 3.1
  on, every move is caught.
- The derivative's pending registers equal release 3.0's only outside a
  load and at every copy, and a tap-memory read may be answered up to two
  core cycles later or earlier than in release 3.0
  (`doc/specification.rst`, section Derivative T512). A write to the dwell
  being loaded in a stated window of cycles reaches the derivative's load
  and not release 3.0's; rewriting such a dwell is forbidden to software.
- The floorplan check reads the partition's planned routed cell area of
  release 2.1 (52.49%), which sizes the unchanged outline; the routed
  figure of 52.95% is judged by `make check-outline`.
- ECO 2's record stays as release 2.2 left it: nine masks changed where the
  aim was seven, and 69 held nets moved (`runs/eco-2.rst`).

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
  power is counted in no release. The memories' figures weight the
  Liberty's conditions by independent pin duties and are estimates.
- The timing views are written over the router's own extraction, which
  gives a little more wire capacitance than the hand-off SPEF, so their arcs
  are a little slow. The top is built and signed off with these views.
- Two mutants survive in the partition's general draw and two in its
  control draw (release-3.0). In the general draw, the loader's gate left
  closed in reset changes no port and `make memory-checks` catches it, and
  `history_busy` without its reset is argued equivalent in
  `doc/testbench.rst`. In the control draw, `~quiet_slot` held at 1 in
  `cfg_go` is caught by `make unit-tests` (`quiet_dump`), and the loader's
  gate enable with `cfg_req` held at 1 by `make unit-tests`
  (`loader_gate`). The command's draws differ between runs of the same
  RTL: so-31 also kept bit 0 of the shifted high halves in the FIR's high
  partial sum, inverted, and so-31 and release-3.0-try2 kept
  `cfg_mem_write` held at 1 in the accumulator memory's address select,
  which release-3.0 set aside by its rule on idle memory pins; `make
  memory-checks` catches that one (its rule on quiet idle pins, new in
  release 3.0). Why the draws differ was not traced. Each survivor stays a
  survivor of the command's own draw.
- A register left out of the core reset can pass every four-state run and
  the sign-off bench: the removed reset of `mix_valid_q` in `mpa_part` did
  (mix-valid-reset-1).
  `make power-up` shows that fault in 6 of its 64 random start states
  (power-up-mutant-1), so it catches such a fault only where some start
  carries the register's start value to the ports, and it leaves the
  design's assertions out (`doc/testbench.rst`, section Power-up runs).
- The command's `rtl` check rests 419 of 12,349 compare points in the
  partition on 20,000 random cycles, not on a proof (release-3.0).
- Current density holds via currents as mA per cut.
- The sky130 reference's reset crossing from `rst_n` is listed as `other`
  with a reason, because the crossing search counts a redundant term of its
  reset select as a path; the loads of `rst_n` were traced by hand. Its
  memories' address pins stay over their 0.04 ns slew limit, which its scope
  does not judge.
- Not run: the DRC deck's density rules, which are left to the chip's fill,
  and, in `make release`, the kit's extra DRC rules, which the command
  leaves out for a release of over 10,000 cells.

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

It runs the testbench with its mutants and its coverage check (90% of the
RTL's lines and branches), the memory-pin checks, the unit benches
(`make unit-tests`) and the power-up runs (`make power-up`), the testbench
with its coverage check, the memory-pin checks and the power-up runs on the
derivative's RTL with its sky130 stop (`make ci-t512`), the partition's
layout flow through placement with its floorplan check, the equivalence of
the placed partition netlist with the RTL, the reset-structure check, and
the early sign-off of every level.

Other targets:

| command | what it does |
|---|---|
| `make layout` | both SG13G2 levels from the RTL to GDS, a database after each stage |
| `make views` | the hand-off views of the standard grade under `build/handoff/` and of the fast grade under `build/handoff-f160/` (listed in `doc/integration.rst`) |
| `make views-readback`, `make views-readback-f160` | reads every hand-off view of a grade back with the tool that takes it |
| `make unit-tests` | the unit benches of the quiet dumps, clean snapshots, the loader's clock gate, the clip status's clearing writes, the retimed units against release 2.2's, and the derivative's loader against release 3.0's and its clock gate, three seeds each (`UNIT_TESTS_RTL` runs them on a copy of the RTL) |
| `make power-up` | the testbench's `power_up` run from 64 random start states of every register and memory bit of the design, one per seed, which must all pass (`POWER_UP_RTL` runs it on a copy of the RTL; `doc/testbench.rst`, section Power-up runs) |
| `make spare-report` | the spare cells of the routed layouts by kind and level, their distance table, and the checks on their ties and `dont_touch` |
| `make idle-power`, `make idle-power-f160` | the locked testbench's workload and idle runs on the final netlists at a grade's period: power by unit and class at the slow, typical and fast corners, judged at the slow corner against the grade's targets |
| `make flat-timing-f160`, `make flat-clocks-f160` | flat timing and clock arrivals of both levels with the core clock at 6.250 ns |
| `make pin-check` | the signal pins of both routed levels against release 3.0's pin files (`PIN_CHECK_MODE=derivative` with `PIN_CHECK_DEF` holds a derivative to the base's edges, layers and order) |
| `make pin-record PIN_RELEASE=N` | writes a release's pin files in `pins/release-N/` from the routed DEFs |
| `make antenna-strict` | the kit's antenna deck with diodes counted only at the layers where they join a net, on the top's GDS with the partitions merged |
| `make layout-t512`, `make views-t512` | the derivative T512's levels from its RTL to GDS, and its views under `build/handoff-t512/` and `build/handoff-t512-f160/` |
| `make checks-t512` | the project checks on the derivative's layouts, views and sign-off runs: memory checks, power-up runs, flat timing and clocks, outline, idle power at both grades, spare report, antennas, pins against release 3.0's, port record, current density, views read-back and worst paths |
| `make sky130-t512-stops` | elaborates the derivative on the sky130 wrappers and passes only if it stops at the wrapper that names the missing 512-word memory |
| `make fir-mutant-equiv`, `make retime-equiv` | the FIR mutant's proof, and release 3.0's retimed units against release 2.2's, each with its own budget |
| `make signoff` | rebuilds every level, runs the sign-off command on both levels of the base and the derivative at both grades and on the sky130 reference, and every project check and report (`SIGNOFF_ECO=N` adds an ECO's lane) |
| `make release` | the sign-off command with the release bars on the eight SG13G2 levels (`RELEASE_LEVELS` narrows it), on the databases of `make signoff` |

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
Liberty is written in a session of its own. The fast grade's views under
`build/handoff-f160/` are the same files but for the func constraints,
written with the core clock at 6.250 ns. Against release 2.2 every view of
both levels is new, with the same file names, ports, pin sides and layers;
pin places moved (`doc/integration.rst`, section Release 3.0 against release
2.2). The derivative T512's views have the same files and cell
names under `build/handoff-t512/` and `build/handoff-t512-f160/`, read back
by `make checks-t512`. They are built, never committed; `doc/integration.rst` lists every
file. `make views-readback` and `make views-readback-f160` read them back,
and other steps read some of them too:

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
| 3.1 | 1b134f8 (records and documents in the commits after it) | `make signoff`, then `make release`, in a clean checkout (release 3.0 and the derivative T512, both grades) | release-3.1 (`runs/release-3.1.rst`) |
| 3.0 | 5fc232d (records and documents in the commits after it) | `make signoff`, then `make release`, in a clean checkout (both grades) | release-3.0 (`runs/release-3.0.rst`) |
| 2.2 | fbe35b4, the last commit before release 3.0's work (release 2.2 at aa2f9b7, record fixed in c16bd6f) | `make signoff`, then `make release`, in a clean checkout (it rebuilds release 2.1 too) | release-2.2 (`runs/release-2.2.rst`) |
| 2.1 | 0f7011c (read-back fixed in aa2f9b7) | `make signoff`, then `make release`, in a clean checkout | release-2.1 (`runs/release-2.1.rst`) |
| 2.0 | 5e7d501 | `make signoff`, then `make release`, in a clean checkout | release-2.0 (`runs/release-2.0.rst`) |
| 1.1 | 4072d33 | `make signoff` in a clean checkout (it rebuilds release 1.0 too) | release-1.1 (`runs/release-1.1.rst`) |
| 1.0 | c344225, and 4072d33 as above | `make signoff` in a clean checkout | release-1 (`runs/release-1.rst`) |

### Release 3.1

Release 3.1 is commit 1b134f8: the derivative T512 beside release 3.0, with
pin records and their check, the FIR mutant's proof and the unit proofs
against release 2.2. `make signoff` from a clean checkout with an empty
`build/` and `HOME` (release-3.1) rebuilt release 3.0's databases byte for
byte and signed off the derivative's four levels, with every project check
passing but the derivative's idle power, which a mistaken kill stopped and
which passed when run alone on the same build; `make release` then passed
the release bars on all eight. A first try (release-3.1-try1, at
2d5d728) ran six lanes at once and lost the sign-off run of
`mpa_part_t512_f160` to the memory limit; 1b134f8 runs the derivative's
levels in the base's lanes. The run and what was not covered are in
`runs/release-3.1.rst`.

### Release 3.0

Release 3.0 is commit 5fc232d: ECO 2's function in the sources, the paths
that failed at 6.250 ns retimed, spare flops behind shut clock gates, and
one new layout on release 2.1's die, signed off at 137.5 MHz and 160 MHz.
`make signoff` from a clean checkout with an empty `build/` and `HOME`
(release-3.0) rebuilt layout-31's databases byte for byte and passed every
sign-off run and project check; `make release` then passed the release bars
on the four levels. A try at 383e7c2 had failed only `make port-record`,
on the spare clock gates, which 5fc232d counts. The run, its verdicts and
what was not covered are in `runs/release-3.0.rst`, the plan's record of
the fixed paths in `runs/speed-grade.rst`.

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
