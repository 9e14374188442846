Constraints
===========

Each level has one SDC file in ``constraints/``: ``mpa_part.sdc`` for the
partition, ``mpa_top.sdc`` for the top with each partition as a hardened block
timed by its own view, and ``mpa_top_sky130.sdc`` for the flat sky130
reference. The files name ports only, never a module's pins, so that
synthesis, the layout flow and sign-off read them alike. Every port budget
counts from the mean clock arrival at the registers (``at_mean_arrival``), so
the clock tree's insertion delay does not consume it.

Modes
-----

The variable ``SIGNOFF_MODE`` selects the mode. Sign-off sets it for each mode
and synthesis reads the files in ``func``. The layout flow leaves it unset and
gets the ``layout`` mode, which has the func clocks but leaves ``scan_en``
free, so that repair in the flow also sees the shift paths and fixes their
hold. It holds ``test_mode`` at 0, because the reset bypass only acts while
the resets are held, and gives ``scan_en`` no input budget at the func
period, because it is static in func and moves only at the shift period
(run place-1 in ``runs/place-trial.rst`` timed both at 7.272 ns and missed
by 0.476 ns on these test-only paths).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
     - read by
   * - ``func``
     - 0
     - 0
     - 7.272 ns, or ``CORE_PERIOD``
     - 20 ns
     - synthesis (at 6.250 ns), sign-off
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns
     - sign-off
   * - ``layout``
     - free
     - 0
     - 6.250 ns
     - 20 ns
     - the layout flow

The sky130 reference has the ``func`` mode only, with ``clk`` at 12.5 ns and
``pclk`` at 20 ns, and holds ``scan_en`` and ``test_mode`` low because it is
not scanned.

Every clock has an uncertainty of 0.22 ns for setup and 0.05 ns for hold. Cell
and net delays are derated by 5% early and late. The sky130 memory has a
typical view only, so its own delays are derated by 10% each way. Fan-out is
limited to 8, as the IHP library already requires.

The partition's timing views are written with the environment variable
``TIMING_VIEW`` set, which leaves out the input drivers. A driver's delay
would otherwise count into every arc of the view.

Speed grades
------------

One layout is signed off at two core periods (``doc/specification.rst``,
section Speed grades). The SDC files read the core period from the variable
``CORE_PERIOD`` in the ``func`` mode, 7.272 ns where it is unset; the
``layout`` mode always takes the fast grade's 6.250 ns, and synthesis reads
``func`` at 6.250 ns. Sign-off levels ``mpa_part`` and ``mpa_top`` judge the
standard grade and ``mpa_part_f160`` and ``mpa_top_f160`` the fast grade,
with the same files, ``CORE_PERIOD`` = 6.250 as a mode variable, the locked
limits of their level and a goal ``period_ns`` of at most 6.25, so that the
fast grade cannot pass at a slower clock. The partition's port budgets are
shares of the period, so they scale with the grade, and the top reads a view
of the partition written for its own grade. The shift mode is the same in
both grades.

Measurement
~~~~~~~~~~~

Run m625-1 timed release 2.2's routed layouts (the ECO partition and release
2.1's top) with sign-off's extraction and the core clock at 6.250 ns, slow
corner. The partition missed on 108 of 8,013 endpoints, worst -0.289 ns; the
top on 3 of 4,771, worst -0.207 ns, and on the partition view's minimum
period (6.615 ns, its own worst internal path). Hold is unchanged by the
period.

.. list-table:: Failing endpoints at 6.250 ns (run m625-1)
   :header-rows: 1
   :widths: 30 8 10 52

   * - from, to
     - count
     - worst ns
     - cause
   * - ``mix_valid_q``, ``mix_switch_q`` to ``u_path*.fir_high``, ``fir_low``
     - 27
     - -0.289
     - fanout: one input register selects the operands of every FIR product
       in both paths (about 200 mux selects), through a buffer tree and an
       ``a22oi_1`` that took 0.78 ns at 0.88 ns slew, then the 16x8 product
   * - ``u_path*.valid_at`` to the gain products and ``gain_sum``
     - 23
     - -0.216
     - fanout: ``valid_at[9]`` selects all 48 gain operand bits besides its
       place in the valid pipe, and ``valid_at[10]`` the 33-bit add or
       subtract
   * - ``u_corr.history_sign``, ``stage_sum``, ``stage_difference`` to
       ``u_corr.snapshot``, ``integrator``
     - 48
     - -0.216
     - logic depth and fanout: each lag's sign is the OR of two history
       entries, whose Q carries 55 fF, ahead of the sign select, the negate
       and the 20-bit add
   * - ``u_path*.fir_high``, ``fir_low`` to ``fir_sum``; ``left_high``,
       ``fir_out`` to the gain stage
     - 9
     - -0.109
     - logic depth: six product halves and the rounding constant in one
       34-bit sum; the gain sum of four halves
   * - ``u_acc.armed_c2`` to ``u_acc.ram_wdata``
     - 1
     - -0.032
     - memory write-data select
   * - top: ``u_mix12.pre1_q`` to ``u_mix12.word_q[5]``
     - 3
     - -0.207
     - logic depth: the constant product by 23170 and its rounding in one
       cycle
   * - top: the partition view's minimum period
     - 4
     - -0.365
     - the partition's own worst path, as above

No failing path starts or ends at a memory or a port. The answer registers
(``cfg_rdata``) and ``scan_out[14]``, which an estimate from release 2.2's
slack had put on the list, pass at 6.250 ns.

Changes
~~~~~~~

Each change removes the cause found above without a new pipeline stage, so
the latency stays 14 cycles on every path:

- ``rtl/mpa_part.sv``: each path equalizer gets its own copy of the
  ``mix_valid`` and ``mix_switch`` input registers, which halves the select
  fanout of each.
- ``rtl/path_eq.sv``: the FIR sum is split into two partial sums in cycle 7
  (high halves with the rounding constant, low halves), which cycle 8 adds
  before it rounds and saturates. The sum is the same modulo its width. The
  high partial sum registers bits 33 to 8 (26 of 34), since its eight low
  bits are zero. The low partial sum registers 27 bits, but only bits 26 to 8
  are live. The high partial sum adds zero to bits 7 to 0 of the sum, so
  nothing carries out of them into the rounded bits, and synthesis drops
  their registers (45 live bits in all). Whatever reaches the eight low bits
  of the high total is lost in the same way while it stays under 256. Bit 0
  of the shifted high halves inverted, a survivor of so-31, adds at most 3
  there (one for each tap) and changes no output (``make fir-mutant-equiv``,
  run mutant-fir-2). The gain stage's operand selects and its add or
  subtract take three registers of their own, loaded with ``valid_at[8]``
  and ``valid_at[9]`` at the edge that loads ``valid_at[9]`` and
  ``valid_at[10]``.
- ``rtl/correlator.sv``: each lag's mark and signs are registers, loaded
  from the history entries that move into the lag's place at the same edge,
  so the integrators' add starts from a register. The history is one entry
  shorter.
- The memory write-data path, the gain sum, the correlator's
  ``stage_sum`` and ``stage_difference`` paths and the top's constant
  product are left to the layout flow's repair at 6.250 ns, as are the
  undersized cells on the paths above. Sign-off at 6.250 ns gives their
  slack (``make worst-paths``).

The select copies and the lag registers equal the registers that they stand
beside at every edge. The FIR's partial sums are new state. Release 3.0's
partition netlist is therefore compared with release 2.2's function from the
reset, with registers free, by a sequential equivalence run against the RTL
that merged ECO 2 (run equiv-30). Unit by unit, release 3.0's correlator is
proved equal to release 2.2's from the reset, with every output in the same
cycle, and the path equalizer was proved once in the same way but does not
repeat within the budget of 20 minutes on four cores (``make retime-equiv``,
runs equiv-units-1 and equiv-units-2, ``runs/unit-proofs.rst``). The locked
bench, sign-off's equivalence of the netlists with the RTL, and the unit
benches of the correlator (``clean_snapshot``) and the clip flags
(``clip_clear``) run on the new RTL too. The sky130 reference shares the RTL
and keeps its 12.5 ns clock.

Acceptance before routing: timing of the placed partition and top in the
func mode at 6.250 ns (``place_func_f160.rpt``), slow corner, with scan
flops, clock gates, OCV and uncertainty in, within 5% of the period
(-0.3125 ns or better). The layout mode reads worse there, because it also
times ``scan_en`` at the core period, and is not used to judge. A placement
that passes only admits the layout to routing: the grade stands on sign-off
of the routed layout at 6.250 ns, and the standard grade is the same layout
at 7.272 ns. The released layout placed at +0.205 ns (partition) and
-0.015 ns (top) in that report (layout-31).

Derivative T512
~~~~~~~~~~~~~~~

The derivative's levels (``doc/specification.rst``, section Derivative T512)
use the same SDC files, modes and variables, and the same grades: levels
``mpa_part_t512`` and ``mpa_top_t512`` at 7.272 ns and ``mpa_part_t512_f160``
and ``mpa_top_t512_f160`` with ``CORE_PERIOD`` = 6.250. The 512x64 memory
has the same setup and hold on its address pins as the 256x64 one in the
kit's Liberty, but reads in 6.42 to 6.56 ns at the slow corner, against 5.16
to 5.30 ns. A read taken in the next cycle would miss by about 0.6 ns at
6.250 ns before any wire, so the derivative takes each read two cycles after
the memory's read edge:

- both SDC files give every path from the derivative's tap memory
  (``u_loader.u_ram.u_macro``) two cycles for setup and one for hold; the
  cell exists only in the derivative, so release 3.0's timing is unchanged;
- the loader never reads the memory in the cycle between a read and its
  capture, except to read for a strobe that replaces the load the earlier
  read belongs to, whose data is then dropped; the assertion
  ``read_spacing`` in ``rtl/cfg_loader_t512.sv`` checks this in every
  simulation of the derivative (the locked bench, ``t512_lockstep`` and
  ``t512_gate``), which the sign-off command's exceptions check asks of a
  multicycle path;
- the pending and answer registers take the read data straight from the
  memory, with no capture row, and their load enables come from registers.

Hold into the new memory's pins is repaired with the partition's margin of
0.1 ns, like release 3.0's into ``A_ADDR[3]``; it is +0.114 ns at the fast
corner (``A_DIN[63]``, run hold-t512).

Acceptance before routing: placed timing of ``mpa_part_t512`` at 6.250 ns,
slow corner, with scan flops, clock gates, 5% OCV and the setup uncertainty,
comes within 5% of the period (worst slack no worse than -0.313 ns). It was
+0.221 ns (layout-t512-2).

Port registers at the derivative's top. The top's farthest port register was
0.263 ns from the level's mean arrival in release 3.0, set by the builder's
general result: the first gates of the dwell and monitor pipes were reached
0.3 ns early. The derivative's top is a new layout, so its flow plans their
arrival: after global route (``flow/grt.tcl``), each gate that clocks top
port registers is delayed a buffer at a time while its registers' mean
arrival stays more than ``PORT_CLOCK_AIM`` (0.05 ns) before the top's mean
at the slow corner; the base's tree is not rebuilt. On the derivative every
such gate already stood within a buffer's step of the aim, the monitor
input's gate farthest at -0.148 ns, so no delay cell was added, and the flat
figure is 0.231 ns at a partition's drive register (release-3.1).

Hold repair
~~~~~~~~~~~

Release 2.1's partition hold at sign-off was +0.022 ns, on ``scan_in[7]``
into ``u_loader.capture[2]``: the flow had repaired to 0.1 ns at global
route, read 0.046 ns after routing, and sign-off's extraction read 0.024 ns
less. In the layout mode every partition input now has an input delay of
-0.05 ns for hold, so the flow repairs port paths to 0.15 ns while every
other path keeps the margin of 0.1 ns. A margin of 0.15 ns on every path
gave +0.073 ns at sign-off (timing-23) with 2,000 um2 more of hold buffers
and delay cells than the input delays, which gave +0.072 ns (timing-25), and
the utilization window could not take that area.

Area
~~~~

Release 3.0 keeps release 2.1's outline, whose 53% edge leaves about
4,700 um2 above release 2.1's routed cells. The new registers, the spare
clock gates and the repair at 6.250 ns took more than that, so the layout
found area of its own:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - change
     - partition utilization
     - run
   * - the RTL at 6.250 ns, as planned
     - 53.9%
     - layout-23
   * - answer fence, FIR partial sums trimmed
     - 53.5%
     - layout-24
   * - the memories' constant pins share tie cells (616 to 138), port hold
       by input delay
     - 53.04%
     - layout-25
   * - ties shared within 100 um (81)
     - 53.03%
     - layout-26
   * - synthesis at 7.272 ns instead of 6.250 ns
     - 53.3%, not taken
     - layout-27
   * - ``scan_en`` without setup in the layout mode
     - 53.2%, not taken
     - layout-28
   * - a scan-enable tree of 601 buffers before repair
     - 52.95%
     - layout-29, layout-30

Top ports
---------

The top's budgets are the specification's port targets. Inputs are driven by
``sg13g2_buf_4``, clocks included, and the minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - load
   * - ``beam_valid``, ``beam_data``
     - ``clk``
     - 2.6 ns
     -
     -
   * - ``monitor_*``, ``dwell_*``
     - ``clk``
     - 3.3 ns
     -
     -
   * - ``drive_valid``, ``drive_data``
     - ``clk``
     -
     - 3.6 ns
     - 20 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 8 ns
     -
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 8 ns
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in[35:0]``
     - ``clk``
     - 0.3 T
     -
     -
   * - ``scan_in[36]``
     - ``pclk``
     - 0.3 T
     -
     -
   * - ``scan_out[35:0]``
     - ``clk``
     -
     - 0.5 T
     - 10 fF
   * - ``scan_out[36]``
     - ``pclk``
     -
     - 0.5 T
     - 10 fF

T is the period of the port's clock in the mode. The test ports have no
target in the specification. Scan inputs arrive within 30% of the period, as
at a partition's boundary. Scan outputs may leave as late as half the period,
because the partitions' chains end at their west edges and still cross the top
to the south edge. In the shift mode the functional ports keep the budgets
that they have in the func mode.

The sky130 reference keeps the share of the period that each budget has in
SG13G2. At 12.5 ns this gives 4.47 ns for the beam bus, 5.67 ns for monitor
and dwell, and 6.19 ns for the drive bus. The APB budgets stay at 8 ns, as
``pclk`` is unchanged.

Partition boundary
------------------

Every partition input is captured in a register beside its pin and every
output leaves a register beside its pin. The specification shares the period
at the boundary so that an input arrives at the pin, and an output leaves it,
within 30% of the period, counted from the partition's own mean clock
arrival. An input that arrives 0.3 T after the clock edge is described by an
input delay of 0.3 T, which leaves 0.7 T for the pin-to-register path inside.
An output that must leave within 0.3 T of the edge has 0.7 T outside, which is
its output delay.

.. list-table::
   :header-rows: 1

   * - mode
     - T
     - input delay (0.3 T)
     - output delay (0.7 T)
   * - ``func``
     - 7.272 ns
     - 2.182 ns
     - 5.090 ns
   * - ``shift``
     - 40 ns
     - 12 ns
     - 28 ns

The rule covers every port of the partition, the test ports included.
``rst_n`` leaves a register of the top's reset synchronizer, so it is timed
as data. Outputs carry 20 fF on the drive bus and 10 fF elsewhere, as at the
top.

Asynchronous inputs and crossings
---------------------------------

``rst_n`` and ``presetn`` are asynchronous. Each enters a two-register
synchronizer of its own clock, ``rst_n`` on the data pin of
``u_core_reset_sync`` and ``presetn`` on the clears of
``u_bridge.u_apb_slave.u_reset_sync``. Each path from them is bounded by
``set_max_delay -ignore_clock_latency`` to one period of that clock, so that
the first register sees an edge within one cycle, and their hold checks are
cut. In the
layout mode they also get an input delay of 0, which only keeps the flow's own
check of unclocked inputs quiet. The bound still rules there.

``clk`` and ``pclk`` meet only in the APB bridge. Every path between them is
bounded to one ``clk`` period in each direction, with hold cut, and no false
path or clock group removes the bound. The bound is derived from the
handshake. The request tag and the held request registers change on the same
``pclk`` edge. The tag passes ``u_request_sync`` and one more register, and
the command registers load only when both show the new tag, two ``clk`` edges
after the synchronizer's output has changed. Data that arrives within one
``clk`` period of its launch has settled by the time the synchronizer's first
register has taken the tag and passed it on, so it is stable two periods
before it is used. On the way back the answer registers and the acknowledge
tag change on one ``clk`` edge, and the APB side loads the answer two ``pclk``
edges after its synchronizer shows the tag, so the same bound leaves more
margin there.

The crossings that the sign-off crossing check needs are these.

.. list-table::
   :header-rows: 1

   * - from
     - into
     - scheme
     - modes
   * - ``rst_n``
     - ``u_core_reset_sync``
     - synchronizer
     - func
   * - ``presetn``
     - ``u_bridge.u_apb_slave.u_reset_sync``
     - reset
     - func
   * - ``u_core_reset_sync.sync_q``
     - ``u_bridge.u_apb_slave.u_core_reset_sync``
     - reset
     - func
   * - ``rst_n``, ``presetn``
     - every register, through the synchronizers' bypass
     - other
     - shift
   * - ``u_bridge.u_apb_slave.request_tag``, ``link_ready``
     - ``u_bridge.u_cfg_master.u_request_sync``, ``u_link_sync``
     - synchronizer
     - all
   * - ``u_bridge.u_cfg_master.acknowledge_tag``, ``core_linked``
     - ``u_bridge.u_apb_slave.u_acknowledge_sync``, ``u_linked_sync``
     - synchronizer
     - all
   * - ``u_bridge.u_apb_slave.request_write``, ``request_addr``, ``request_wdata``
     - ``u_bridge.u_cfg_master.command_*``, loaded on the synchronized tag
     - qualified
     - all
   * - ``u_bridge.u_cfg_master.response_error``, ``response_rdata``
     - ``apb_pslverr``, ``apb_prdata``, loaded on the synchronized tag
     - qualified
     - all

``test_mode`` and ``scan_en`` are held by case analysis in each sign-off mode
and cross nothing there.

Exceptions
----------

Every exception below has its reason written above it in the file. None lies
inside one clock.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - files
     - exception
     - reason
   * - all
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both are static in a mode: low in func, high for the whole shift
   * - top, sky130
     - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (one ``clk``
       period) and from ``presetn`` (one ``pclk`` period)
     - asynchronous inputs into two-register synchronizers
   * - top, sky130
     - ``set_false_path -hold`` from ``rst_n`` and from ``presetn``
     - hold has no meaning for an asynchronous input
   * - top, sky130
     - ``set_max_delay -ignore_clock_latency`` between ``clk`` and ``pclk``,
       one ``clk`` period each way
     - asynchronous clocks that meet only in synchronizers and in held data
       qualified by a synchronized tag
   * - top, sky130
     - ``set_false_path -hold`` between ``clk`` and ``pclk``
     - hold has no meaning between asynchronous clocks

Ports without a target
----------------------

The locked limits give budgets only to the functional ports of the top in the
func mode. The sign-off configuration gives the others, from the rules above:
the partition's ports at 30% in and 70% out in both modes, the top's scan
ports at 30% in and 50% out, the top's functional ports in the shift mode at
their func budgets, and ``sg13g2_buf_4`` (``sky130_fd_sc_hd__buf_4`` in the
reference) as the driver of every input.
