Testbench
=========

The testbench ``tb/mpa_tb.sv`` (module ``mpa_tb``) drives ``mpa_top`` at its
ports as the single instance ``dut`` and judges it only at its ports. A
command list, a core-side stream and the expected results come from
``tests/gen_cases.py``, which runs the bit-exact model ``model/mpa_model.py``
and writes one folder per run under ``tests/cases`` (``commands.hex``,
``core.hex``, ``drive.hex`` and ``acc.hex``). The generated files are
rewritten by ``python3 tests/gen_cases.py`` and are never edited by hand. The
clamp run's stimulus comes from ``tests/gen_clamp.py``, which the generator
calls. The
partition is tested through the same bench, with ``mpa_part`` standing as
``dut.u_part0`` (``designs/mpa_part.json``).

The bench runs in Verilator, as the sign-off command builds it, and in the
project's simulator with four-state registers. A run passes when its last
line is ``BENCH PASS``. Any ``BENCH FAIL`` line, failed assertion, APB access
left unanswered for 400 ``pclk`` cycles or the 2 ms watchdog fails it.

Operation
---------

A command sequencer reads ``commands.hex`` and performs APB reads and writes,
resets, idle time and checks. Core traffic (beams, monitor samples and dwell
strobes) is played from ``core.hex`` on ``clk``, either in line with the
commands or in the background while APB commands go on. Inputs change a
quarter period after the rising edge of their clock, and outputs are taken at
the falling edge. Both clocks run at their stated periods, ``clk`` at the
period that the sign-off command passes and ``pclk`` at 20 ns unless a run
gives ``+pclk_ns``.

The model does not know how the two clocks meet, so where an outcome depends
on it the generator writes every candidate. The accumulator check picks the
candidate history whose bank and window counts match, for the latency that
the drive checker measured, and then compares every word that the model
knows. Accesses open across a reset accept either of the outcomes that
:doc:`interface` allows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - contents
   * - ``test=workload``
     - four dwells, beams and monitor at full rate for 9,000 cycles with a
       strobe every 500 cycles, a swap written during the stream, register
       and tap reads during traffic, and both banks checked at the end, with
       the latency and window figures printed
   * - ``test=idle``
     - monitor only, with strobes, then swaps with the correlator off and
       both banks checked
   * - ``test=dwell``
     - strobe pairs at every spacing from 1 to 40 cycles with beams resuming
       at every offset, the waiting switch, overruns of every input, and a
       strobe between the halves of a tap write
   * - ``test=reset_core``
     - core resets during integration, during an open read and at every
       phase of an open write, accesses while the core is held in reset,
       both resets with an access made while the APB side links, a reset
       with ``test_mode`` high, and the held low halves after a reset
   * - ``test=reset_apb``
     - ``presetn`` during reads and writes at several points, accesses in the
       first cycle after release, ``presetn`` alone while the core streams
       (with the link timed), and a core reset shorter than a ``pclk`` period
       inside an access
   * - ``test=apb_map +pclk_ns=19.1``
     - every register and memory range, refused writes, unmapped and
       unaligned addresses, all-ones and all-zeros words through each
       partition's request path, the high-half latch, arming and the sticky
       status bits
   * - ``test=corners``
     - full-scale corner patterns on every path through five dwells, then
       one beam at a time
   * - ``test=bursts``
     - beam and monitor bursts after every gap from 1 to 40 cycles, a window
       whose only step comes with its closing sample and a window with empty
       lags
   * - ``test=swap``
     - a swap request four samples before a window end, refused writes to
       the integrating bank, and swaps while the monitor streams with
       accumulator reads during the dumps
   * - ``test=collisions``
     - tap writes and reads during a strobe every third cycle, so the
       accesses meet the loader's dwell reads at every phase, and writes and
       reads of the free bank during dumps
   * - ``test=clamp``
     - gain sums on both sides of the drive limits on every path, in I and
       Q, and the FIR saturated at -32768 with gains that show the value in
       the drive (`Drive clamp`_)

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - drive
     - every drive sample equals the model's, each partition keeps one
       latency, ``drive_data`` holds while ``drive_valid`` is low, and every
       partition gives one drive sample per accepted beam sample
   * - APB protocol
     - ``apb_pready`` is low while ``presetn`` is low and high only in an
       access phase, ``apb_pslverr`` comes only with ``apb_pready``,
       ``apb_prdata`` is zero outside a completing read, and neither control
       output is unknown
   * - reads
     - read data and ``apb_pslverr`` equal the model's, under the run's mask
   * - accumulator
     - the integrating bank bit and the full 32-bit ``WINDOWS0`` and
       ``WINDOWS1`` match a candidate history, and so does every known word
       of the banks checked
   * - ``ID``
     - the design's TAPS is the one the cases were generated for
   * - reset in access
     - an access answered without ``apb_pslverr`` across a core reset was
       made in full, and an access made while the core is in reset fails
   * - ``test_mode`` reset
     - with ``test_mode`` high, half a cycle after ``rst_n`` falls every
       partition's ``drive_valid`` and ``drive_data`` are zero, and
       ``drive_data`` was not zero before
   * - link time
     - the first access after a timed release of ``presetn`` completes no
       earlier than the 16th ``pclk`` edge after the release

The link time follows from the bridge's link sequence. The APB reset is
released through two registers, the tag is loaded in one cycle and the link
must hold for three more, so ``link_ready`` rises at the 6th edge. The core
side reports itself linked at least three ``clk`` periods later, after the
7th edge, which the synchronizer passes at the 9th, and the access starts at
the 11th. The earliest answer, from a top register, leaves the core side at
least four ``clk`` periods later, after the 12th edge, passes the
synchronizer at the 14th, and ``apb_pready`` rises at the 16th. The bound
holds while ``pclk`` is shorter than three ``clk`` periods.

The RTL carries its own assertions, which fail a run in both simulators:
``a_pready_pulse``, ``a_pslverr_with_pready``, ``a_prdata_zero``,
``a_pready_in_access``, ``a_one_outstanding``, ``a_request_held`` and
``a_tag_held`` in ``apb_slave``, ``a_req_pulse``, ``a_req_one_open``,
``a_start_idle``, ``a_issue_idle`` and ``a_wait_answered`` in ``cfg_master``,
``strobe_spacing`` in ``cfg_loader``, ``snapshot_spacing`` and
``one_memory_access`` in ``acc_ctrl``, ``paths_in_step`` in ``mpa_part``,
``pending_stable`` in ``path_eq`` and two in ``dwell_unit``. They are armed
only after their unit has been through a clocked reset.

The memory pins are checked by ``make memory-checks``, outside the sign-off
command, because the bench may not reach inside the design and the command's
mutant netlists are flat and drop the RTL's assertions. The target binds the
checkers of ``tests/memory_checks.sv`` into ``cfg_loader`` and ``acc_ctrl``
and runs every run that ``design.json`` lists, with the unchanged bench and
``+period_ns`` added last as the command does, in the project's simulator with
four-state registers. ``MEMORY_CHECKS_RTL`` names a copy of the RTL to run
instead of ``rtl``. A run passes when the simulator exits without error, the
log holds ``BENCH PASS`` and no ``BENCH FAIL``, all twelve checkers (three in
each partition) report at the end, and every reset checker saw at least one
reset edge. The target fails if any run fails.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - assertion
     - unit
     - rule
   * - ``pins_low_in_reset``
     - ``cfg_loader``, ``acc_ctrl``
     - after every rising edge of ``clk`` at which the unit's ``rst_n`` is
       low, ``ram_cs`` and ``ram_we`` of each of its memories are 0 and
       known. Edges at which ``rst_n`` is unknown, before the power-up reset
       reaches the unit, are not judged.
   * - ``enable_known``
     - ``acc_ctrl``
     - while ``rst_n`` is high, ``ram_cs`` and ``ram_we`` are never unknown
   * - ``enabled_for_write``
     - ``acc_ctrl``
     - while ``rst_n`` is high, ``ram_cs`` with ``ram_we`` high follows a
       cycle with ``write_now`` (a dump's write) or ``cfg_mem_write``
   * - ``enabled_for_taken_read``
     - ``acc_ctrl``
     - while ``rst_n`` is high, ``ram_cs`` with ``ram_we`` low follows a
       cycle with ``read_now`` or ``cfg_mem_read``, and two cycles later
       ``write_now`` or ``cfg_read_c2`` takes the read data into the dump's
       sum or the ``cfg_`` answer

The reset rule follows from the pin registers' synchronous reset and from
the coarse gate that is open while the unit's reset is asserted, so the
first edge inside a reset clears the enables. The enable rules are written
from the controller's own read and write requests and its read pipeline, not
from ``ram_cs``. A read of a word still armed to store counts as taken,
although the controller replaces its data with zero.

Unit benches
------------

Two power changes of release 2.0, the loader's clock gate (specification,
section Clock gating), the race of a clearing write with a clip and the fast
grade's retiming are invisible at the ports, or not reached by the locked
runs, so the bench cannot see them fail.
``make unit-tests`` runs a bench of its own for each, on three seeds, in the
project's simulator; ``UNIT_TESTS_RTL`` names a copy of the RTL to run instead
of ``rtl``. A run passes when the simulator exits without error and the log
holds the bench's ``PASS`` line and no ``FAIL``. The target is part of
``make ci`` and ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench
     - what it compares
   * - ``tests/units/quiet_dump_tb.sv``
     - two accumulator controllers on the same random stimulus (snapshots,
       swaps, ``cfg_`` reads and writes of the accumulator memory, resets):
       copy 0 takes the correlator's clean mark on zero snapshots and makes
       quiet dumps, copy 1 sees every snapshot as live and makes full dumps.
       Every ``cfg_`` answer, and the memory's words at the end, must be
       equal, and each seed must reach at least 20 quiet dumps.
   * - ``tests/units/clean_snapshot_tb.sv``
     - the correlator on random monitor and drive traffic with quiet spells:
       every snapshot marked clean must be all zero, and a bench model of the
       lag products says which snapshots must be live.
   * - ``tests/units/loader_gate_tb.sv``
     - the loader on random ``cfg_`` reads and writes of both tap memories,
       dwell strobes and core resets, with idle gaps of up to 300 cycles:
       its gated clock must have no rising edge in a cycle with no reset, no
       strobe within the last five cycles and no request open (from
       ``cfg_req`` to its ``cfg_done``), and must have edges in every
       request and strobe. Answers and pending dwell outputs are checked
       against a bench model, and each seed must see at least 50 idle
       windows.
   * - ``tests/units/clip_clear_tb.sv``
     - the partition with one clipping sample placed at every offset from
       -24 to +6 cycles from a ``PCLIP`` read and from a clearing write: the
       write must never lose a clip that a read at that offset would see.
   * - ``tests/units/retime_lockstep_tb.sv``
     - the retimed path equalizer and correlator beside release 2.2's
       (``tests/units/reference/``, commit efb9e07) on one random stimulus
       with full-scale samples, taps and gains, switches and ``corr_en``
       drops, from one reset: every output must be equal at every edge, and
       each seed must reach the FIR saturation and the drive clamp at both
       signs and close at least 50 windows.
   * - ``tests/units/t512_lockstep_tb.sv``
     - the T512 loader beside release 3.0's on one random stimulus with
       replacing strobes, trains of strobes, ``cfg_`` accesses that meet
       loads and resets in the middle of a load or an access. Each seed must
       reach at least 20 strobes replaced two cycles apart, 20 replaced three
       or four apart, 3 trains with an access, 100 copies, 100 accesses that
       meet a load, 10 writes of a dwell in flight and 10 resets in a load.
   * - ``tests/units/t512_gate_tb.sv``
     - the T512 loader on the stimulus of ``loader_gate``, with requests at
       least 23 cycles after the previous answer. Its gated clock must have
       an edge in every reset cycle, edges in every request and strobe, and
       no edge outside them. A strobe in cycle u allows edges up to the end
       of cycle u + 9, or u + 11 if a request is open during the load. The
       pending configuration is checked at u + 12, and each seed must see at
       least 50 loads met by an access.

Each was seen to fail on a bad copy of the RTL (run unit-1): with
``cfg_go`` not held off by ``quiet_slot`` in ``acc_ctrl``, ``quiet_dump``
fails on all three seeds; with ``snap_live`` tied to 0 in ``correlator``,
or with the term ``touched & ~corr_en`` (the wipe of a touched window) taken
out of the correlator's gate enable, ``clean_snapshot`` fails on all three
seeds, the second with a non-zero word in a window that should be empty.
The other bench passes in each case. ``loader_gate`` fails on all three
seeds on a copy with ``cfg_req`` held at 1 in the loader's gate enable, the
surviving mutant below, with a gated edge in every idle cycle, and passes
on ``rtl`` (run unit-3). ``retime_lockstep`` fails on all three seeds on a
copy whose ``gain_minus`` loads from ``valid_at[8]`` (``out_i`` differs from
cycle 19 to 72) and on one whose lag signs load from history entries 6+2l
and 7+2l (a snapshot word differs), and passes on ``rtl`` (run unit-4).

The stimulus of ``t512_lockstep`` keeps the top's rules as the loader sees
them. Strobes are at least two cycles apart, a marked sample comes no sooner
than eight cycles after the last strobe, and no strobe follows it within 16
cycles. The derivative's loader takes the strobe from the partition's ports,
as ``mpa_part`` connects it under ``MPA_T512``, and release 3.0's from the
input register a cycle later. Every cycle t below is counted at release
3.0's loader. The bench first fills both memories with ``cfg_`` writes of
every word of both paths. After that a strobe is often replaced two, three
or four cycles later, and trains of 50 strobes every three or four cycles
carry one access near their middle. Half of the accesses are aimed at a load
(requested from t - 2 to t + 7), and half go to the words of the dwell in
flight or of the next strobe.

Requests to a partition are whole APB transfers apart. The acknowledge of
an answer in cycle D leaves ``cfg_master`` at D + 2, crosses two ``pclk``
flops, and the next transfer toggles the request five ``pclk`` edges after
the first of them. The core side needs four more edges to raise ``cfg_req``
and the partition one to register it. With ``pclk`` at 19.1 ns and ``clk``
at 6.25 ns, the next request reaches the loader no sooner than D + 23, which
is 25 cycles after a write request and 28 after a read. The bench never
issues a request sooner than 23 cycles after the later of the two answers.

The copy of the path equalizers is modelled. The active taps take the
pending taps on the marked sample in cycle c, the active gains and index
take theirs in cycle c + 3, and the pending taps and index of each loader
must not change from c to c + 3. The bench compares:

.. list-table::
   :header-rows: 1

   * - what
     - when
   * - pending taps and index
     - from t + 7 of the last strobe, and at every copy
   * - whole pending configuration
     - from t + 11 of the last strobe until the next strobe
   * - pending gains and index
     - at every gain copy (c + 3)
   * - active configuration
     - every edge
   * - ``cfg_done`` of a write
     - must rise in the same cycle in both loaders
   * - read answer
     - equal data, at most two cycles after release 3.0's or earlier

A high-half write of word 2d + 1 of the dwell being loaded that is served
after release 3.0's read of that word and no later than T512's (from t + 2
to t + 3 for path 0 and to t + 5 for path 1) reaches T512's load only,
because a waiting write goes ahead of the loader's read. The gain of that
path may then hold either the old word or the written one. The bench tracks
the holding registers, accepts either gain there and counts the case. A
reset drops an access that neither loader has answered. The bench forces a
reset, in three of ten cases, while one loader has answered a read and the
other has not, and accepts the loss of the later answer there. ``+trace``
lists strobes, copies, accesses, answers and resets.

The bench passes on all three seeds with release 3.0's loader, behind a
one-cycle strobe register, in place of the derivative's. It fails on all
three seeds on a copy of that loader that reads word 2d + 1 before word 2d
(the pending configuration differs at the first load), and on a copy in
which a tap write that goes two cycles after a strobe never reaches the
memory (a later read answer or load differs). The derivative's loader passes all three
seeds, with read answers from five cycles before to two cycles after release
3.0's. On copies of it, a swapped word order fails all three seeds at the
first load after the fill (taps differ at t + 7), and a write dropped while
a load is in flight fails all three seeds at the next load of the written
dwell or outside a load.

The bounds of ``t512_gate`` are exact on ``rtl``. With the quiet window
starting at u + 9, seed 1 fails on a gated edge at the end of u + 9, and with
a slip of one cycle the gains of path 1 are not yet loaded at u + 11 on all
three seeds (run mut-t512).

Mutants
-------

The sign-off command plants one mutant at a time in the RTL as Yosys reads
it, without the RTL's assertions, and runs every run against it. A
mutant is caught when a run fails or hangs. The command draws its mutants,
so a mutant that a draw leaves out is tested by a targeted run: the same
mutation is made in a copy of the RTL, or selected in the command's own
mutated netlist, and the whole bench is run against it.

Some faults show only when requests meet. The partition input register
``cfg_wdata_q`` loads on ``cfg_req`` and otherwise reloads its own output, so
a fault that inverts one of its output bits makes that bit alternate after
the load: readers see it inverted in the first cycle, right in the second,
inverted in the third and so on. The loader and the accumulator controller
take the write data when their request goes, which is the second cycle after
the load unless a dwell read or a dump holds it back. A write that meets
nothing, such as every tap and accumulator write of ``test=apb_map``, stores
the correct word. Only a request held back by an odd number of cycles stores
the inverted bit, which ``test=collisions`` arranges with dwell reads and
dumps.

Two faults change only the memory pins, so no run of the bench fails on
them, and the command's mutant score counts both as survivors. One holds
``read_now | write_now`` at 1 in the next value of the accumulator
controller's ``ram_cs``, which enables the accumulator memory in every cycle
once the controller's gate has opened. The other drops the ``~rst_n`` term
of the loader's ``gate_enable``, so the tap memories' pin registers are not
clocked in reset. The memory checks catch both. Each mutation was made in a
copy of the RTL under ``build/memory-checks-scratch`` and run by
``make memory-checks`` with ``MEMORY_CHECKS_RTL`` and ``MEMORY_CHECKS_OUT``
pointing into that copy, and the target failed.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - mutation
     - failing assertion
     - runs failed
   * - ``ram_cs`` enable held high
     - ``enabled_for_taken_read``
     - 8 of 10, all but ``test=dwell`` and ``test=corners``, which never
       access the accumulator memory
   * - loader gate without ``~rst_n``
     - ``pins_low_in_reset``
     - 10 of 10, at the power-up reset in every partition

Survivors of release 2.0's control draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's control draw of release 2.0 (run so-20) left two survivors,
18 of 20 caught. ``~quiet_slot`` held at 1 in the accumulator controller's
``cfg_go`` lets a ``cfg_`` access go in the cycles that a quiet dump frees;
no run of the locked bench meets that timing, and ``make unit-tests``
(``quiet_dump``) fails on exactly this change on all three seeds (run
unit-1). The loader's gate enable with ``cfg_req`` held at 1 opens the
loader's clock gate in more cycles and changes no output. The command's
proof did not settle it, and it stays a survivor of the command's draw;
``make unit-tests`` (``loader_gate``) fails on exactly this change on all
three seeds (run unit-3).

The top's control draw (so-20) left two survivors, 18 of 20 caught, both in
a partition: ``any_step`` inverted in the correlator's ``snapshot_dirty``
(``touched | any_step``), which marks snapshots clean or live wrongly, and
``~quiet_step[0]`` held at 0 in the accumulator controller's
``quiet_slot``, which lets ``cfg_`` accesses meet the read cycles of a
quiet dump. The locked bench passes both. Each was made in a copy of the
RTL and run with ``make unit-tests`` (run unit-2): ``clean_snapshot`` fails
on the first and ``quiet_dump`` on the second, on all three seeds. The
top's general draw left one survivor, ``response_error`` left out of the
gate on ``apb_prdata``, argued equivalent below.

Survivors of the T512 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~

The command's draw on the derivative left four survivors in
``cfg_loader_t512``. Each was made in a copy of the RTL under ``build/mut``
and run with ``make unit-tests`` and with the memory checks as ``ci-t512``
runs them (run mut-t512). Only ``t512_lockstep`` and ``t512_gate`` read the
derivative's loader, so the other benches cannot change.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - mutation (line)
     - caught by
     - first failure
   * - ``~rst_n`` taken as 0 in ``gate_enable`` (65)
     - ``t512_lockstep``, ``t512_gate``, memory checks
     - pending taps of path 1 zero 7 cycles after a strobe, no gated edge
       in reset, ``pins_low_in_reset`` in 12 of 12 runs
   * - ``strobe_d3`` inverted in ``gate_enable`` (64)
     - ``t512_gate``
     - gated edge in the first idle cycle after an answer
   * - ``ram_read`` inverted in ``replace_read`` (133)
     - ``t512_lockstep``, ``t512_gate``
     - gains of path 1 differ outside a load, ``load_in_time``, gated edge
       at u + 10
   * - ``load_second[1]`` taken as 1 (231)
     - ``t512_lockstep``, ``t512_gate``
     - gains of path 1 unknown after the first access

Every row fails on all three seeds. The inverted ``strobe_d3`` only keeps the
gate open, so it changes no output and no memory pin, and ``t512_lockstep``
and the memory checks pass it. The memory checks also pass the last two rows,
because neither moves a memory pin out of its rules.

Mutants argued equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~

``history_busy`` of the correlator without its reset. The register is loaded
in every cycle with ``drv_valid`` or any ``history_valid`` bit, which the
partition reset clears asynchronously, so at the first clock edge inside a
reset it loads zero and from then on equals the reset version. A core reset
lasts at least three ``clk`` cycles, so this edge always comes. Before that
edge the register's only reader is the correlator's gate enable, which
``~rst_n`` already holds open. No other register and no port differs at any
time.

``response_error`` left out of the gate on ``apb_prdata`` in the APB slave's
answer cycle. The slave reads ``response_error`` and ``response_rdata`` only
in ``CHECK``, after the core side has answered, and every answer writes both.
Each answer that sets the error also sets the data to zero: a refused
request, an address that decodes nowhere, a failing top register, a
partition answer with ``cfg_err`` (a partition returns zero data with it) and
a broadcast. ``apb_prdata`` therefore loads zero in an error answer with the
gate or without it. An assertion of this rule placed in a copy of the RTL held
in every run and was reached in four of them.

Mutants proved equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 0 of the shifted high halves in the FIR's high partial sum inverted
(so-31). The shifted high halves and the rounding constant are zero in bits
7 to 0, so the fault adds 1 for each tap there, at most 3, and bits 33 to 8
of the high total, the only ones registered, do not change
(:doc:`constraints`, section Speed grades). The locked bench and the unit
benches pass on a copy of the RTL with this change (run mutant-fir-1), and
``make fir-mutant-equiv`` proves the mutated ``path_eq`` equal to
``rtl/path_eq.sv`` in both directions from any start state, with the fault
on every tap and on tap 0 alone (runs mutant-fir-2 and mutant-fir-3). With
``FIR_MUTANT_TERM=256`` the fault moves to bit 8, and the target fails
(run mutant-fir-4).

Drive clamp
-----------

The drive is clamped to -2047 to +2047 since release 1.1 (functional ECO 1),
where release 1.0 allowed -2048 (:doc:`specification`, Path equalizer). The
model clamps the same way, and ``test=clamp`` is the eleventh run of every
design file. Release 1.1 carried this change as patches to a copy of the
release 1.0 sources. Its sources are now the project's own, and the
generator reproduces the cases of release 1.1 exactly.

``test=clamp`` plays eleven dwells through beam 0 alone, which gives every
path the same sample. Eight dwells have unity taps and each place one of eight
gains on every path in turn. Their samples put the rounded gain sums, in I and
in Q, at -2049, -2048, -2047, +2047, +2048 and beyond +-4096 on every path, and
put the gain total exactly on the lower edge of the -2048 step and one unit
below its upper edge. Three dwells have every tap at 32767 and full-scale
patterns aimed at each path's bin, so the FIR saturates at -32768 in one part
and +32767 in the other. The gains (8192, -8193) in I and (8192, 8193) in Q
then give a rounded sum of 1, which a FIR saturating at -32767 would give as
2. The last dwell reaches sums near +-131072. The generator asserts all of
this before it writes the case.

The run was checked against mutations of ``saturate12`` and of
``saturate16``, each made in a copy of the RTL and run with the patched
testbench in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - mutation
     - ``test=clamp``
     - other ten runs
   * - lower bound -2048 in place of -2047
     - 216 errors
     - 5 fail, with 1 to 10 errors
   * - lower bound -2045
     - 248 errors
     - 6 fail, with 1 to 8 errors
   * - -2048 returned below the bound
     - 777 errors
     - 8 fail
   * - upper bound +2048
     - 192 errors
     - 6 fail
   * - +2046 returned above the bound
     - 767 errors
     - 8 fail
   * - ``saturate16`` low limit 0x8001
     - 66 errors
     - only ``test=corners`` fails, with 1 error

Release 1.0's testbench, unchanged, fails on release 1.1's partition netlist
in nine of its eleven runs, every mismatch being an expected 0x800 seen as
0x801. The target that showed this, ``make eco1-bench-r10``, is part of
commit 4072d33 (run bench-r10-1, ``runs/eco-1.rst``).

Clip status runs
----------------

``PCLIP`` (specification, section Clip status) came as ECO 2 in release 2.2
and is part of the sources from release 3.0. The model keeps a ``PCLIP``
state for each partition: a rounded gain sum outside -2047 to +2047 in I or
Q sets the path's bit, a write clears the bits written with 1, and a core
reset clears both. A clip counts from its sample in the model, while the RTL
sets the bit about 14 cycles later, so the cases read or clear ``PCLIP``
only with no sample in flight, or while every sample of a stream clips.

- ``test=clip_status`` (``tests/gen_clip.py``): each path clipping alone in
  I and then in Q, both paths, sums exactly on +-2047 (no clip), far past
  the limits, a clipping beam dropped as an overrun, clearing each bit alone
  and both, writes of 0, clearing during a stream in which every sample
  clips, core reset, the APB reset alone (bits kept), and reads of the
  partition's other registers while bits are set.
- ``test=apb_map`` does not list 0x1810 among the unlisted addresses and
  reads and writes it without ``pslverr``.

The twelve runs are the most that sign-off takes. On release 2.1's RTL the
new ``apb_map`` and ``clip_status`` fail (12 and 292 errors).

Power-up runs
-------------

``make power-up`` plays ``test=power_up`` from 64 start states, seeds 1 to
64, in which every register and memory bit of ``mpa_top`` starts at a random
0 or 1 drawn from the seed, as in silicon at power-on. The bench is the
unchanged ``tb/mpa_tb.sv``, which holds both resets low for the first eight
``clk`` cycles and judges the ports from the release on (section Checks). The
rules are those of :doc:`interface`, section Resets: the reset alone decides
every output, so each start must give the same ports. ``test=power_up``
(``tests/gen_cases.py``, run ``power_up``) is not one of the twelve sign-off
runs: beams from the first command on (every path drives zeros until the
first dwell switch), the control, status and window registers as the reset
leaves them, then a dwell switch and 400 cycles of beams and monitor at full
rate (200 beam samples) with the correlator on, and both banks checked. A seed passes when the
simulator exits 0, a line reads ``BENCH PASS`` and none reads ``BENCH FAIL``;
the target fails if any seed fails. ``POWER_UP_RTL`` names a copy of the RTL
to run instead of ``rtl``, and ``CHECKS_DESIGN``, ``CHECKS_DEFINES`` and
``FLOW_MEMORIES`` select the derivative as for ``make memory-checks``.
``make ci`` runs it on the base and on the derivative, and ``make signoff``
among the project's checks.

The four-state runs can't show a register that the reset leaves at its start
value when that value reaches only conditions: an unknown condition takes the
``else`` branch, so the unknown is dropped. A core reset during traffic
can't show it either: the top enters reset two edges before its partitions
(:doc:`interface`, section Resets), so such a register has loaded the top's
zero before its own reset holds it. With the reset of ``mix_valid_q``
removed from ``rtl/mpa_part.sv`` (the input register of both path
equalizers' valid), the sign-off command's bench and coverage on
``mpa_top`` and ``mpa_top_t512``, ``make memory-checks``, ``make unit-tests``
and ``make four-state`` all passed (run ``mix-valid-reset-1``). From a
random start the register keeps its start value while its partition is in
reset, and where that is 1 the path equalizer takes a sample at the first
edge after the release: a drive sample with no beam sample behind it, at the
ports of ``mpa_top``. That shows only in starts where no
edge loads a zero into the register before the release: the partition's
reset synchronizer starts in reset and keeps it, or takes the partition into
reset while the top's valid, still at its own start value, is 1. Run
``power-up-mutant-1`` found such starts in 6 of the 64 seeds (6, 9, 15, 42,
55 and 57), on the base and on the derivative alike; the unchanged RTL
passes all 64 on both (run ``power-up-1``). The seeds are fixed, so the target repeats exactly.

The design's assertions are left out of these runs (``SIM_RANDOM_START`` in
``tools/tools.mk``). With them kept, the unchanged RTL failed at 50 of the
64 seeds (run ``power-up-asserts-1``), with no ``BENCH FAIL``: 276 assertion
failures in ``cfg_master``, ``cfg_loader``, ``acc_ctrl``, ``dwell_unit``,
``correlator``, ``mpa_part`` and ``path_eq``, every one at the first ``clk``
edge. Where a unit's reset is low at power-on and rises at that edge, the
edge both resets the unit and arms its assertions through ``check_arm``, and
the attempts begun at that edge read the start state. The assertions are
judged in the four-state and sign-off runs only.

Known weaknesses
----------------

- The bench sees only ports, so the memory pins are checked only by
  ``make memory-checks``, outside the sign-off command. The command's mutant
  score still counts the accumulator enable held high and the loader's gate
  enable without ``~rst_n`` as survivors, although the memory checks catch
  both.
- The loader's gate fault is caught only at the power-up reset, where its pin
  registers stay unknown. At every later reset of the runs the pins are
  already low, so the unclocked registers hold the right value. A reset that
  arrived in a cycle with a tap memory access at the pins would show it, and
  none of the runs has one.
- A register left out of the reset shows in ``make power-up`` only in the
  start states that keep its start value to the ports, about one start in
  ten for ``mix_valid_q``. The 64 seeds are a sample of the start states,
  not all of them, and the design's assertions are not judged from a random
  start (section Power-up runs).
- The link-time bound is the only check on the three cycles of steady link
  that the APB side waits for. In simulation both synchronizers settle in the
  same cycle, so the metastability that the wait guards against is never
  seen.
- The model gives no timing across the clock domains, so APB accesses during
  traffic can be checked only against candidate outcomes, and latency is
  checked only as a bound.
- The window counts and ``DWELL_IGNORED`` are checked at small values only.
  A carry into their upper bits and the saturation of ``DWELL_IGNORED`` at
  0xFFFF are never reached.
