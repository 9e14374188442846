Port record
===========

Aljezur-MPA is built for IHP SG13G2 and, as a flat synthesis-only reference,
for sky130 (levels in :doc:`specification`). Every cell that differs between
the two kits is reached through one of five wrappers, ``tap_ram``,
``acc_ram``, ``clock_gate``, ``sync_cell`` and ``reset_sync_cell``, which
have the same ports in ``rtl/ihp`` and ``rtl/sky130``. All other RTL is
shared, so a port to another kit replaces these five files and nothing
else.

.. list-table::
   :header-rows: 1
   :widths: 13 22 30 35

   * - wrapper
     - function
     - IHP SG13G2
     - sky130
   * - ``tap_ram``
     - tap memory, 256 words of 64 bits
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8``, one for bits 31:0
       (``u_macro_low``) and one for bits 63:32 (``u_macro_high``)
   * - ``acc_ram``
     - accumulator memory, 64 words of 64 bits
     - one ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` as for ``tap_ram``, of
       which words 0 to 63 are used
   * - ``clock_gate``
     - clock gate with test enable
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``sync_cell``
     - two-register synchronizer without reset
     - two ``sg13g2_dfrbpq_1`` with ``RESET_B`` held high
     - two ``sky130_fd_sc_hd__dfxtp_1``
   * - ``reset_sync_cell``
     - two-register reset synchronizer, cleared at once and released by the
       clock
     - two ``sg13g2_dfrbpq_1``
     - two ``sky130_fd_sc_hd__dfrtp_1``

The memory wrappers are instanced in the partition as ``u_loader.u_ram0``,
``u_loader.u_ram1`` and ``u_acc.u_ram``, whose places are given in
:doc:`floorplan`. The cell inside is ``u_macro`` in SG13G2 and
``u_macro_low`` and ``u_macro_high`` in sky130.

Memories
--------

Both kits' memories take address, data and controls at the rising clock edge
and deliver the read word within the same cycle. The shared RTL drives every
memory input from a register and captures the read word at the next edge,
from a registered read flag, so in both kits read data is used one cycle
after the edge that takes the address. Neither wrapper adds a register.

.. list-table:: ``tap_ram`` and ``acc_ram`` in IHP SG13G2
   :header-rows: 1

   * - wrapper port
     - ``tap_ram`` pin
     - ``acc_ram`` pin
   * - ``clk``
     - ``A_CLK``
     - ``A_CLK``
   * - ``cs``
     - ``A_MEN``
     - ``A_MEN``
   * - ``we``
     - ``A_WEN``, and inverted to ``A_REN``
     - ``A_WEN``, and inverted to ``A_REN``
   * - ``addr``
     - ``A_ADDR[7:0]``
     - ``A_ADDR[5:0]``
   * - ``wdata[63:0]``
     - ``A_DIN[63:0]``
     - ``A_DIN[63:0]``
   * - ``rdata[63:0]``
     - ``A_DOUT[63:0]``
     - ``A_DOUT[63:0]``

.. list-table:: ``tap_ram`` and ``acc_ram`` in sky130 (pins of port 0 on both macros)
   :header-rows: 1

   * - wrapper port
     - ``tap_ram`` pin
     - ``acc_ram`` pin
   * - ``clk``
     - ``clk0``
     - ``clk0``
   * - ``cs``
     - ``csb0``, inverted
     - ``csb0``, inverted
   * - ``we``
     - ``web0``, inverted
     - ``web0``, inverted
   * - ``addr``
     - ``addr0[7:0]``
     - ``addr0[5:0]``, with ``addr0[7:6]`` tied to 0
   * - ``wdata[63:0]``
     - ``din0[31:0]`` of ``u_macro_low`` and of ``u_macro_high``
     - as for ``tap_ram``
   * - ``rdata[63:0]``
     - ``dout0[31:0]`` of ``u_macro_low`` and of ``u_macro_high``
     - as for ``tap_ram``

.. list-table:: Tied memory pins
   :header-rows: 1
   :widths: 10 27 12 51

   * - kit
     - pin
     - value
     - reason
   * - SG13G2
     - ``A_DLY``
     - 1
     - the setting that the kit's datasheet recommends
       (RM_IHPSG13_1P_256x64_c2_bm_bist datasheet, Macro Interface Signal
       List)
   * - SG13G2
     - ``A_BM[63:0]``
     - all 1
     - every write is a whole word, because the partition assembles the
       halves of an APB write before it writes the memory
       (:doc:`interface`, Tap memories)
   * - SG13G2
     - ``A_BIST_EN``
     - 0
     - selects the functional port, as the design has no memory BIST
   * - SG13G2
     - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
     - unused while ``A_BIST_EN`` is 0, and held still to avoid floating
       inputs
   * - sky130
     - ``wmask0[3:0]``
     - all 1
     - whole-word writes, as in SG13G2
   * - sky130
     - ``clk1``, ``csb1``, ``addr1[7:0]``
     - 0, 1, 0
     - the read-only second port is not used. Its clock is held low and the
       port deselected, so it neither toggles nor has a timed arc.
   * - sky130
     - ``dout1[31:0]``
     - open
     - second port not used

``A_REN`` is the inverse of ``we``, so an enabled cycle is either a read or
a write and the SG13G2 write-through mode is never used. In SG13G2 the supply
pins ``VDD!`` and ``VDDARRAY!`` both join ``VDD`` (:doc:`floorplan`). The
sky130 reference is not placed, so ``vccd1`` and ``vssd1`` stay unconnected.

Read timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - behaviour
     - SG13G2
     - sky130
   * - read word launched by
     - the rising edge of ``A_CLK``
     - the falling edge of ``clk0``
   * - read data after a write or an idle cycle
     - the last word read, held
     - unknown from just after each rising edge until the next read
   * - timing views
     - slow, typical and fast
     - typical only, so every figure is an estimate

The read data behaviour between reads is that of each kit's Verilog model.
Because the capture registers load only in the cycle after a read, neither
the held word nor the unknown one is ever taken, and the wrappers have
nothing to absorb there.

The figures below are read from each kit's Liberty at the corners that the
flow uses, at 0.1 ns slews on the clock and inputs and 5 fF on the read
data, interpolated in the tables. Each is the worse of rise and fall, and
setup and hold are the worst over the inputs that the wrapper drives (run
ports-1, and the same in ports-2).

.. list-table::
   :header-rows: 1

   * - cell
     - corner
     - clock to read data
     - worst setup
     - worst hold
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - slow_1p08V_125C
     - 5.201 ns
     - 0.447 ns (``A_MEN``)
     - 0.995 ns (``A_DIN``)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - typ_1p20V_25C
     - 3.106 ns
     - 0.291 ns (``A_MEN``)
     - 0.577 ns (``A_DIN``)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - fast_1p32V_m55C
     - 1.911 ns
     - 0.205 ns (``A_MEN``)
     - 0.351 ns (``A_DIN``)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - slow_1p08V_125C
     - 5.202 ns
     - 0.447 ns (``A_MEN``)
     - 0.996 ns (``A_DIN``)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - typ_1p20V_25C
     - 3.105 ns
     - 0.291 ns (``A_MEN``)
     - 0.577 ns (``A_DIN``)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - fast_1p32V_m55C
     - 1.909 ns
     - 0.205 ns (``A_MEN``)
     - 0.351 ns (``A_DIN``)
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - TT_1p8V_25C (estimate)
     - 0.357 ns from the falling edge
     - 0.103 ns (every input)
     - -0.056 ns (every input)

At the SG13G2 slow corner the read word leaves 7.272 - 5.201 = 2.071 ns of
the period for the wire to the capture registers, their setup and the clock
uncertainty. The sky130 word is launched half a period late, so at 12.5 ns
and an even duty cycle it arrives 6.25 + 0.357 = 6.607 ns after the rising
edge and leaves 5.893 ns, an estimate that :doc:`constraints` derates by 10%.
The SG13G2 hold times of up to 1 ns at the slow corner are met by the hold
repair after the clock tree (:doc:`floorplan`, Clock tree).

Clock gates
-----------

.. list-table:: ``clock_gate``
   :header-rows: 1

   * - wrapper port
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``clk``
     - ``CLK``
     - ``CLK``
   * - ``en``
     - ``GATE``
     - ``GATE``
   * - ``test_en``
     - ``SCE``
     - ``SCE``
   * - ``gclk``
     - ``GCLK``
     - ``GCLK``

Both cells are latch-based gates for rising-edge registers, with the test
enable joined ahead of the latch, and have the same pin names. No pin is
tied. Synthesis infers further gates of the same cell on register banks
(:doc:`specification`, Clock gating). It names them ``clockgate$_N``, while
every wrapper gate is an instance ``u_cell``, which tells the two apart in
the netlists. In ports-2 only the SG13G2 partition has inferred gates. The
flat sky130 build has none, so its 50 gates are the wrapper gates alone.

Synchronizers
-------------

``sync_cell`` has no kit cell in either kit. It is two registers in RTL,
``meta_q`` and ``sync_q``, without reset, so that both edges of its input
are synchronized.

.. list-table:: ``sync_cell``
   :header-rows: 1

   * - register
     - SG13G2 synthesized
     - SG13G2 routed
     - sky130
   * - ``meta_q``
     - ``sg13g2_dfrbpq_1``
     - ``sg13g2_dfrbpq_1``, on no scan chain
     - ``sky130_fd_sc_hd__dfxtp_1``
   * - ``sync_q``
     - ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_1`` (one ``sg13g2_sdfrbpq_2`` at the top)
     - ``sky130_fd_sc_hd__dfxtp_1``

The SG13G2 library has no register without a reset, so ``RESET_B`` is held
high. The wrapper is instanced as ``u_reset_sync`` in the partition and as
``u_core_reset_sync``, ``u_bridge.u_cfg_master.u_request_sync`` and
``u_link_sync`` (``clk``) and ``u_bridge.u_apb_slave.u_acknowledge_sync``
and ``u_linked_sync`` (``pclk``) at the top.

``reset_sync_cell`` has the same two registers with an asynchronous clear
(``clear_n``) on both, so the output falls at once and rises two clock edges
after the clear is released. It is instanced twice in the APB slave, as
``u_bridge.u_apb_slave.u_reset_sync`` on ``presetn`` and as
``u_bridge.u_apb_slave.u_core_reset_sync`` on the core reset, whose flag is
the complement of the output. Both registers are ``sg13g2_dfrbpq_1`` after
synthesis and ``sky130_fd_sc_hd__dfrtp_1`` in sky130. The first stage is
left off the scan chains like that of ``sync_cell``, and the second becomes
``sg13g2_sdfrbpq_1``.

Instance counts
---------------

Counts are by instance in release 3.0's synthesized and routed netlists,
from ``make port-record`` in run release-3.0. The synthesized and routed
netlists of each SG13G2 level hold the same counts, but for the spare
clusters' clock gates, which the layout places (:doc:`floorplan`, section
Spare cells). The IHP chip is the top's own logic plus four partitions.
Release 1.0's counts (run ports-2) were 134 inferred gates a partition and
30 wrapper gates at the top.

.. list-table::
   :header-rows: 1

   * - cells
     - ``mpa_part``
     - ``mpa_top`` own logic
     - IHP chip
     - ``mpa_top_sky130``
   * - ``tap_ram`` memories
     - 2
     - 0
     - 8
     - 16
   * - ``acc_ram`` memories
     - 1
     - 0
     - 4
     - 8
   * - ``clock_gate`` cells
     - 5
     - 54
     - 74
     - 74
   * - gates inferred by synthesis
     - 360
     - 0
     - 1440
     - 0
   * - ``sync_cell`` registers, ``meta_q``
     - 1
     - 5
     - 9
     - 9
   * - ``sync_cell`` registers, ``sync_q``
     - 1
     - 5
     - 9
     - 9
   * - ``reset_sync_cell`` registers, ``meta_q``
     - 0
     - 2
     - 2
     - 2
   * - ``reset_sync_cell`` registers, ``sync_q``
     - 0
     - 2
     - 2
     - 2
   * - spare clusters' clock gates (routed only)
     - 16
     - 12
     - 76
     - 0

``make port-record`` runs ``scripts/port_record.py`` on
``build/mpa_part/synth/netlist.v``, ``build/mpa_part/views/mpa_part.v``,
``build/mpa_top/synth/netlist.v``, ``build/mpa_top/views/mpa_top.v`` and
``build/mpa_top_sky130/synth/netlist.v`` as they stand, and on the memories'
Liberty. It sorts the instances by cell and instance name as above, and
prints the counts and the timing table. It fails on a missing or unreadable
file, on a statement it cannot parse, on a netlist that is not flat or has
the wrong module, on a memory or gate of a cell that no wrapper of the kit
uses or that lies outside the wrappers, on a count that differs between a
level's synthesized and routed netlists (the spare clusters' clock gates,
``spare_C_R_slgcp_1_N``, which the layout places, are counted apart and
only in the routed netlists), and on an expected group that is
absent (memories, wrapper gates and synchronizers at every level, reset
synchronizers at the top, and inferred gates in the partition) or present
where none is expected. It was
seen to fail on a copy of the routed partition with its three memories
removed, on a copy with one unparsable line, on a copy of the routed top
without ``u_mixer_gate``, on a missing netlist and on a memory Liberty cut
in half, and, from release 3.0, on a routed partition with one spare clock
gate renamed and on a synthesized one holding a clock gate under a spare's
name.

The tied pins are taken from the wrappers and were not traced in the
netlists. The sky130 reference has no routed netlist, and its memory figures
rest on a typical-only view.

Derivative T512
---------------

The derivative's partition puts one ``RM_IHPSG13_1P_512x64_c2_bm_bist``
behind the wrapper ``tap_ram_512`` (``u_loader.u_ram.u_macro``) in place of
release 3.0's two ``RM_IHPSG13_1P_256x64_c2_bm_bist``, with the same tied
pins (BIST port off, full write mask, ``A_DLY`` high) and ``A_REN`` falling
with ``A_MEN``. Its accumulator memory, clock gates and synchronizers are
release 3.0's kinds. ``make checks-t512`` runs the port record on the
derivative's netlists with ``--tap-memory RM_IHPSG13_1P_512x64_c2_bm_bist``;
in run release-3.1 it counted, a partition, one tap memory and one
accumulator memory, 5 ``clock_gate`` cells and 337 gates inferred by
synthesis (26,317 instances synthesized), and four of each memory on the
chip. The sky130 wrapper has no 512-word memory, and ``make
sky130-t512-stops`` shows that elaborating the derivative for sky130 stops
at the module that says so.
