R40: resets asserted on a clock edge, every level laid out again
=================================================================

Both reset synchronizers used to clear their output asynchronously, and every other register took
that output as a synchronous reset, so the fall of ``rst_n`` or ``reg_rst_n`` reached thousands of
D pins at no fixed point in the cycle. An output could show a partly reset beat, descriptor,
notice or configuration, and any such flop could go metastable. A flow-init command was also lost
when ``rst_n`` fell in the ``clk`` cycle before ``INIT_BUSY`` would fall: the register block took
``init_ack`` at the same edge at which the core forgot it.

The fix (f26a63b) samples each reset port through two plain flops on its own clock, from which
every register takes the reset at the third edge after the port falls. A second, asynchronously
cleared pair gates only ``fab_tready``, the AXI4-Lite readies, ``axil_bvalid`` and
``axil_rvalid``. ``u_csr`` ends a flow-init command only on an acknowledgement from a core out of
reset, and ``INIT_BUSY`` reads 0 from that cycle. An ``INIT_CMD`` write that meets the end of the
previous command is held one ``reg_clk`` cycle, because a bench probe found such a write ignored
while ``INIT_BUSY`` read 0. The bench's ``resets`` run gained four cases. Three fail on the RTL
before the change: the flow-init sweep (the reset in cycle 9), the outputs at a reset (core valids
dropped at the first edge, AXI4-Lite valids not dropped at once), and a second ``INIT_CMD`` write
answered as the first command ends (on the RTL without the held write). The fourth, a reset pulse
that no edge samples, fails on an output gate whose first flop keeps no reset, the two mutants
that survived the first mutation runs (c1f993e).

Every level was laid out again in the working build, with the flow's settings unchanged and 8
threads a stage. A first attempt (16:09) was stopped in detailed routing when the held write
changed the RTL. The second started at 17:10. The base's final database was written at 18:19,
``rob_fast``'s at 18:40, eco1's at 18:40 and eco2's at 18:56. eco3's metal-only stage failed
twice before it ran through at 19:30 (d153caa): its script looked up ``axil_bvalid`` and
``axil_rvalid``, now ``bvalid_q`` and ``rvalid_q``, and expected one net for the CTRL write
enable, which synthesis now folds into the gate that loads ``cfg_enable``. The script finds the
byte enable and the CTRL select apart and joins them with two spares. Then the hole-fill flag,
whose loads the edit moves, ran on M6 in this eco2 layout, so the edit may now remove wires up to
M6 and the frozen layers are V6 and M7.

The first sign-off of the base failed ``crossings`` because the reset entry still named
``sync_reset_n``, which the raw reset no longer reaches (cc6e7ec). Every level was then signed off
with ``--record``, which wrote the figures below into ``runs/signoff.csv``.

Stages
------

.. code-block:: text

   rob       place +5.3  tree 0.0  global route -7.8 (TNS -614)  routed, 0 markers
             closure ECO: -19.9 extracted, 149 cells added, 4 moved; swaps: -34.6 -> +2.8 (154 swaps, 40 flops)
   rob_fast  place -18.0  tree -1.6  global route -9.1 (TNS -29.6)
             closure ECO: -2.2 extracted, 125 cells added; second round: +9.6, no repair needed
   eco1      90 cells added, 2 moved, 154 nets changed; closure +1.9 ps setup, +5.5 ps hold
   eco2      13 cells added, 51 nets changed; closure +4.9 ps setup, +5.7 ps hold
   eco3      14 spares taken, 29 nets changed and routed, 2 splice rounds; +5.2 ps setup, +5.9 ps hold

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.005918 hold_slack_ns=0.005999 power_mw=211.16
   SIGNOFF PASS rob_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.005275 hold_slack_ns=0.006018 power_mw=211.43 eco_cells=92 nets_rerouted=230
   SIGNOFF PASS rob_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004856 hold_slack_ns=0.005656 power_mw=211.44 eco_cells=13 nets_rerouted=80
   SIGNOFF PASS rob_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.005197 hold_slack_ns=0.005908 power_mw=211.44 eco_cells=0 nets_rerouted=29
   SIGNOFF FAIL rob_fast (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.010034 hold_slack_ns=0.006043 power_mw=240.94 port_skew_ns=0.0488

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rob``
     - ``rob_eco1``
     - ``rob_eco2``
     - ``rob_eco3``
     - ``rob_fast``
   * - Setup WNS (ps)
     - +5.9
     - +5.3
     - +4.9
     - +5.2
     - +10.0
   * - Hold WNS (ps)
     - +6.0
     - +6.0
     - +5.7
     - +5.9
     - +6.0
   * - Power at TT (mW)
     - 211.16
     - 211.43
     - 211.44
     - 211.44
     - 240.94
   * - Static IR drop, worse rail
     - 1.45% (10.18 mV)
     - 1.46% (10.25 mV)
     - 1.46% (10.25 mV)
     - 1.46% (10.25 mV)
     - 1.81% (12.70 mV)
   * - Utilization
     - 53.5%
     - 53.5%
     - 53.5%
     - 53.5%
     - 55.4%
   * - Port skew (ps)
     - 26.5
     - 26.3
     - 24.8
     - 25.1
     - 48.8
   * - ECO cells, nets rerouted
     - n/a
     - 92, 230
     - 13, 80
     - 0, 29
     - n/a
   * - Coverage, lines and branches
     - 100.0%, 99.1%
     - 100.0%, 99.1%
     - 100.0%, 99.1%
     - 100.0%, 99.1%
     - 100.0%, 99.2%

Against release 1.3 (R39) the base has 116 more function cells (39,084 against 38,968), 44 fewer
spare cells (1,276 in 58 clusters, since the clusters follow the placed cells), SLVT at 5.1%
against 4.0%, and static IR drop of 1.45% against 1.22%. The worst setup path is still
``dma_ready`` into the DMA skid's head registers, and the worst hold path a scan input.
``doc/images/rob_r40.png`` is the base's ``final_cells.png`` from this run.

``make cell-mix`` on the base's final database:

.. code-block:: text

   kind            R        L       SL    total   area_um2   SL_pct
   logic       25346     1675     1624    28645     4267.8      5.7
   hold         3936        0        0     3936      286.9      0.0
   repair          0     4746      307     5053      446.3      6.1
   clock        1320       63       67     1450      249.0      4.6
   spare         116     1160        0     1276      145.5      0.0
   function cells 39084, SLVT 1998 (5.1%)

Reset tree in the netlists
--------------------------

No zero-delay simulation shows the reset tree's skew, so ``scripts/reset_tree`` reads each final
netlist (``runs/r40_reset_tree.txt``). On every level each reset port reaches only the first flop
of its synchronizer and the clears of the two gate flops, and those four gate flops are the only
ones with an asynchronous pin. Every register whose next state depends on a reset takes it from
``sync_reset_n`` of a synchronizer, itself a register. The core's reaches registers on ``clk``
and, through the flow-init end (the held ``INIT_CMD`` write and ``INIT_BUSY``), 65 or 66
registers on ``reg_clk``, a path that sign-off times as one between the two synchronous clocks.
The register domain's reaches registers on ``reg_clk`` only. The other 160 registers that
synthesis maps with a synchronous reset take it from their own logic (the sweep and the tracker's
write-back), outside both cones. The base:

.. code-block:: text

   core reset: \u_rst_sync.sync_reset_n$_DFF_P_ clocked by clk; its forward cone reaches 1213 registers and macros:
       1148 D pins of registers on clk
         65 D pins of registers on reg_clk
   register reset: \u_reg_rst_sync.sync_reset_n$_DFF_P_ clocked by reg_clk; its forward cone reaches 101 registers and macros:
        101 D pins of registers on reg_clk
   port rst_n reaches: u_rst_sync.first_stage$_DFF_P_/D, u_rst_sync.gate_first_stage$_DFF_PN0_/RESETN, u_rst_sync.gate_last_stage$_DFF_PN0_/RESETN
   port reg_rst_n reaches: u_reg_rst_sync.first_stage$_DFF_P_/D, u_reg_rst_sync.gate_first_stage$_DFF_PN0_/RESETN, u_reg_rst_sync.gate_last_stage$_DFF_PN0_/RESETN
   flops with asynchronous set or reset pins: 4: u_reg_rst_sync.gate_first_stage$_DFF_PN0_, u_reg_rst_sync.gate_last_stage$_DFF_PN0_, u_rst_sync.gate_first_stage$_DFF_PN0_, u_rst_sync.gate_last_stage$_DFF_PN0_
   registers with a synchronous reset outside both cones: 160: u_parse.slot_psn[]$_SDFF_PP0_ (24), u_trk.bitmap_write[]$_SDFF_PN0_ (128), u_trk.every_last[]$_SDFF_PP0_ (4), u_trk.state_word[]$_SDFF_PP0_ (4)

``rob_fast``
------------

``rob_fast`` misses one check, ``clocks``, at a port skew of 48.8 ps against the bar of 41.65 ps
(5% of 833 ps): 33 of its 2,216 port registers lie outside the bar. One is
``u_plc.u_dma_skid.entry_1[436]``, the only sink of a leaf buffer of its own
(``clkbuf_6_59__f_clk_regs``), 48.8 ps ahead of the reference register. The other 32 are
``u_in.in_hdr`` registers, 0.2 to 1.8 ps past the late side of the bar. R37's layout met the bar at
37.4 ps with the same flow, so the miss comes from where this placement and tree put those
registers. It is open: no ECO of the tree was made, and the grade is not signed off at d153caa.
Every other check of the grade passes, setup at +10.0 ps and hold at +6.0 ps.

A scratch session of the flow's own timing on the final database (its arrivals are offset from
sign-off's) tried two edits without writing them back. Swapping the 26 BUFx8 leaves that clock
``u_in.in_hdr`` from RVT to LVT took the latest ``in_hdr`` arrival 12 ps earlier. Resizing the
lone leaf's BUFx16f to a BUFx8 took ``entry_1[436]`` 10 ps later, which is what the bar needs,
but it changes the buffer's footprint, so both of its nets would be routed again, and the later
clock eats into the 6 ps of hold on scan paths into that leaf's registers.

Other checks, and what was not run
----------------------------------

Every own check passed on all five levels (four-state, scan shift through 16 chains, own figures,
views, views at a top, the power grid of each ECO, and ``rob_fast``'s footprint and skid checks).
``make handoff`` built the folders of ``rob`` to ``rob_eco3`` (``HANDOFF PASS``, 33 files each)
and refused ``rob_fast``'s, whose sign-off failed. ``make check-negatives`` ran on R40's base,
with its four-state case changed for the renamed flop, and all 14 cases failed as they must, in
12 min (``NEGATIVE PASS four_state/bvalid_reset: cycle 3 after reset: axil_bvalid is x``). CI
passed 8 of 8 at d153caa in 18 min 12 s, in a clean clone with an empty HOME.

No clean-checkout ``make signoff`` was run at d153caa, so the databases above have not been
repeated, and no ``--release`` run was made.
