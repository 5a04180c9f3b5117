R28: release 1.2 candidate build of all four revisions
======================================================

The base built again from synthesis with the corrected spare plan and the port windows of the flow's
stages widened by the reference register's spread (cab93dd), then eco1, eco2 and eco3 on it (eco3
at 6f6303c and again at f5d681e), 8 threads, in ``build/``, one make target at a time with the upstream databases held by
``make -o``. Each revision was signed off once with ``--record``, which wrote its figures into
``runs/signoff.csv``, and its own checks were run. This is the working build before the release
commit, not the release run.

Reference register of the port budgets
--------------------------------------

R27's base missed the plan's 3 ps of hold at SS (+2.4 ps on ``fab_tdata[232]``) while the flow read
+6.4 ps. With both corners loaded, as in every stage of the flow, the SDC's reference register is the
one nearest the mean arrival at both corners together; sign-off loads one corner a session and takes
the register nearest the mean at that corner alone. Both registers stood within 0.34 ps of the SS
mean, but their early arrivals differed by 3.9 ps (342.1 and 338.2 ps), and a hold check counts from
the early arrival. A session on R27's final database with the SS corner alone read sign-off's +2.4 ps
and picked sign-off's register; with both corners it read +6.0 ps.

The flow's stages now set ``ROB_PORT_SPREAD``, and the SDC widens every port window by the largest
difference, at either corner and for the early and the late arrival, between its own pick and the
register that sign-off would take at that corner. On R27's final database the flow then read +2.4
ps, sign-off's figure. Sign-off and the hand-off views leave it unset and time the exact budgets. The
widening was 0.5 ps in the base's closure ECO, 4.0 ps in eco1's closure and 3.8 ps in eco2's.

Base
----

The closure ECO read setup -1.0 ps and hold -17.6 ps (SS) and -10.4 ps (FF) before repair, repaired
to +10.1, +6.1 and +6.0 ps on its estimates, and took 204 cells (1 moved). It changed 434 nets, of
which 230 lost their wires, and its route ended with 0 markers in 597 s. The threshold swaps took
setup from +0.3 to +4.3 ps with 23 swaps (4 of them flops). The final stage read setup +4.3 ps and
hold +5.8 ps (SS) and +5.7 ps (FF).

.. code-block:: text

   SIGNOFF PASS rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.005674 hold_slack_ns=0.005912 power_mw=211.09 ir_drop_pct=1.22
   setup/func/SS  +5.7 ps  u_trk.ack_req_psn[0]$_DFF_P_/QN to u_sack.edge_block_starts[1]$_DFF_P_/D
   hold/func/SS   +6.9 ps  fab_tdata[222] to u_in.stg_wr_data[222]$_DFF_P_/D
   hold/func/FF   +5.9 ps  u_sack.u_queue.gen_entry[1].entry[92]$_DFF_P_/QN to gen_entry[0].entry[92]$_DFF_P_/SI

The record column is the ``--record`` run itself, so ``record`` had nothing to compare. The own
checks all passed: four-state on RTL and netlist, scan shift through 16 chains and 6,006 flops (812
shift cycles), own figures, views, and views within 5 ps of flat timing at a top.

The base with and without spares, from sign-off and the own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R23, no spares)
     - R28 (spares)
   * - Function cells
     - 38,471
     - 38,968
   * - Spare cells
     - none
     - 1,320 (150.5 um2, 0.73% of the core)
   * - Cell area
     - 5,194.5 um2
     - 5,390.6 um2
   * - Utilization
     - 52.5%
     - 53.4%
   * - SLVT share
     - 3.6%
     - 4.0%
   * - Static IR drop
     - 1.42%
     - 1.22%
   * - Power at TT
     - 210.95 mW
     - 211.09 mW
   * - Setup / hold at sign-off
     - +5.0 / +4.5 ps
     - +5.7 / +5.9 ps

The layout picture with the spare cells marked is ``doc/images/spares.png``, drawn by
``make spare-picture`` from this run's final database: 60 clusters, 55 spare flops on ``clk`` and 5
on ``reg_clk`` (the four register-block clusters and the first of the update stage's).

Clock gates
-----------

The tree stage moved the SACK queue's gates ``gen_entry[0]`` and ``[1]`` (11.1 and 13.5 ps ahead of
the free mean of 383.5 ps at the tree stage) to ``clknet_1_0_0_clk_regs``, where their registers'
mean reads 391.2 and 394.7 ps. The DMA skid's spare-entry gate read level with the free registers
at the tree stage and was not moved; its lead on the routed block (R25) is still open.

eco1 and eco2
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - Nets the edit touched / changed / unrouted
     - 166 / 112 / 42
     - 72 / 64 / 48
   * - Route
     - 621 s, 0 markers, no retry
     - 673 s, 0 markers, no retry
   * - Sign-off ``nets_rerouted`` (release 1.1, R26)
     - 181 (20,289)
     - 88 (20,322)
   * - ECO cells (added + moved)
     - 71
     - 16
   * - Setup at sign-off (R23)
     - +4.1 ps (+3.9)
     - +4.4 ps (+5.7)
   * - Hold at sign-off (R23)
     - +5.7 ps (+4.6)
     - +1.05 ps (+4.1)
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed

Both sign off, and every own check passed on both (four-state, scan shift, own figures, views,
views at a top, power grid against the start). eco2's hold at FF, +1.05 ps, is below the plan's 3
ps. The path is ``fab_tdata[478]`` to ``u_in.stg_wr_data[478]``, 100 um from its input buffer:

.. code-block:: text

                                   eco1        eco2
   input479 (BUFx2)                16.9 (L)    23.4 (R, swapped by eco2's closure)
   wire net479 to the flop's D     34.5        13.1
   capture clock at the flop      229.1       229.2    ps at FF

``net479`` is none of eco2's changed nets, and it kept its pins, but its wire delay fell by 21 ps:
the detailed router moved it while it routed eco2's nets, as it moves neighbours on a routed block
whatever their wire type says. eco2's closure read -12.4 ps there after the route and its threshold
swaps reached -5.4 ps (widened by 3.8 ps), and no later step of an ECO adds a delay cell. So eco2 is
below the hold margin. The fix is a hold repair after the ECO's route, with the fill taken out and
put back, or routing eco1 and eco2 the way eco3 routes, with every other net held; neither is built.

eco3
----

The first eco3 on this base (6f6303c) took the ``reg_clk`` spare flop at the tracker's update stage
(``spare_050_flop``), as the corrected spare plan meant. Three things met on the way:

- The walk down the hole-fill flag's buffer tree now stops at a pin whose fan-out reaches a scan
  input, so the chain keeps its path (R27's edit had moved a buffer that fed the next flop's SI, and
  the scan shift check failed on R27's eco3 at chain 2).
- One ACK load, ``eco1_cell_41/A2``, sits behind that buffer on ``net15007``, a net that it shares
  with the scan input of ``u_trk.rd_flow[7]`` and that eco2's route put on M6. Gating the load
  changes that net, so its M6 wire has to come off. The edit now may remove old wires up to M6
  (``ECO3_REMOVE_TOP_LAYER``) while it routes only up to M5, and ``[frozen]`` ``layers`` holds V6
  and M7. M6 changes by that one net's removed wire; no M6 shape is added.
- The scratch route's corner-spacing markers came back round after round at three pins of existing
  cells on changed nets, since the router takes the held nets' special shapes without corner
  spacing. A marker's other net is now copied as obstructions within a micron of it, to which the
  router keeps every rule, and the third round was clean.

Its sign-off:

.. code-block:: text

   SIGNOFF FAIL rob_eco3 (not signed off): 28 passed; failed: slack, record
     fail setup/func/SS: -0.09067 ns, spare_050_flop/QN to u_trk.ack_credit_free$_SDFF_PN0_/D; 8 of 14255 endpoints miss
   frozen 9 of 9 (base_layers, placement, clock_tree, ports, pins, pin_order, outline, V6, M7)
   cells added, moved, removed and resized: 0; nets_rerouted 25, the edit changed 25 nets
   rtl and equiv pass; hold +0.84 ps at FF on fab_tdata[478], eco2's path

``rtl`` passes now that the spare flop's QN net keeps its name. ``nets_rerouted`` equals the
changed nets: R27's extra net was the QN net's rename. ``record`` has no row for eco3, as expected.

The setup miss is worse than R27's -36.9 ps. The ``reg_clk`` tree reaches the spare flop at the
tracker at 423.2 ps against 347.6 ps for ``clk`` at the captured flop, the flop's QN drives the long
wires to the read term and the write logic in the register block (157 ps at 154 ps slew), and the
path through the gate into eco1's cone to ``ack_credit_free`` then needs 570 ps more, against a
clk period less 53 ps of inter-clock uncertainty. No placement of a ``reg_clk`` flop meets it: the
bit has to reach the tracker in the clk domain.

The second eco3 (f5d681e with fb66f2a's route and splice scripts, which the merge ce6b34e joins, in a
worktree whose ``build/`` took the base, eco1 and eco2 of this run as they are) takes the bit into the clk domain at the tracker. ``rob_eco3``'s RTL now holds
``holefill_en_q`` in ``rob_trk``, on ``clk``, set by the core reset and loaded from
``cfg_holefill_en`` each cycle, and the gate takes it in place of the register block's bit. The bit
then acts one ``clk`` cycle later, within the ``CTRL`` rule, and the bench's mid-traffic case holds
to that rule: bench, coverage (585 of 585 lines, 224 of 226 branches) and mutants (30 of 30, 20 of
20) pass. ``flow/eco3.tcl`` keeps the ``reg_clk`` spare flop in the register block for the bit and
takes a ``clk`` spare flop by the ACK loads for ``holefill_en_q``, with a NAND2 that sets it from the
nearest net of the core reset. It took 13 spares and changed 28 nets:

.. code-block:: text

   spare_052_flop     SDFHx1   49.7 117.7  HOLEFILL_EN, reg_clk, register block, chain kept
   spare_052_gate_14  AOI21x1  spare_052_gate_15 OAI21x1  spare_053_gate_1 INVx1     write and reset
   spare_052_gate_13  NOR3x1   spare_057_gate_14 AOI21x1  spare_057_gate_1 INVx1     read of axil_rdata[1]
   spare_052_gate_3   BUFx2                                                          the bit across the die
   spare_018_flop     SDFHx1   55.6  85.1  holefill_en_q, clk, by the ACK loads, chain kept
   spare_018_gate_5   NAND2x1  spare_019_gate_1 INVx1                                its next value and core reset
   spare_018_gate_9   NOR2x2   spare_018_gate_1 INVx1                                gate into the ACK loads

The scratch route took three rounds (11 markers, then 2, then none). New wires: M1 308 shapes, M2
1,241, M3 1,038, M4 266, M5 44, V1 308, V2 524, V3 148, V4 29. Removed: wires of the changed nets on
M1 to M6 and V1 to V5, the M6 and V5 ones all of ``net15007``. eco3's own reading had setup +4.4 ps
(eco2's worst path) and the spare paths +107.9 ps from ``spare_018_flop`` and +568.3 ps from
``spare_052_flop`` at SS.

.. code-block:: text

   SIGNOFF PASS rob_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.004362 hold_slack_ns=0.001174 power_mw=211.37
   frozen 9 of 9 (base_layers, placement, clock_tree, ports, pins, pin_order, outline, V6, M7)
   cells added, moved, removed and resized: 0; nets_rerouted 28, the edit changed 28 nets
   setup/func/SS +4.4 ps  u_trk.ack_req_psn[0]$_DFF_P_/QN to u_sack.edge_block_starts[1]$_DFF_P_/D
   hold/func/FF  +1.17 ps fab_tdata[478] to u_in.stg_wr_data[478]$_DFF_P_/D (eco2's path)

This run was made with ``--record``, and its rows were added to ``runs/signoff.csv``. Its hold is
eco2's, below the plan's 3 ps, and stays so until eco2 is repaired, since eco3 can't add a cell.
Its own checks all passed: four-state on RTL and netlist, scan shift through 16 chains and 6,007
flops with both taken flops on their chains, own figures, views, views within 5 ps of flat timing
at a top, and the power grid unchanged against eco2. ``make handoff`` built its folder.

Spare plan: the ``reg_clk`` spare flop at the update stage (``SPARE_DENSE``) served no purpose in the
end, since a bit that gates the tracker has to be taken there on ``clk``; the update stage's ``clk``
spare flop served. The next base can put that cluster's flop back on ``clk``.

Not yet run
-----------

The release run: one ``make -j2 signoff`` from an empty ``build/`` at the release commit, then
``--release`` on each revision. eco2's hold margin is to be repaired first, which changes eco2 and
eco3 and their recorded figures.
