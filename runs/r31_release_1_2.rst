R31: release 1.2
================

A fresh clone of c363a8e at ``/work/rob-release4``, beside the locked limits, with ``build/``
linked to an empty folder. One command, with no ``SIGNOFF_FLAGS``::

    make -j2 signoff

It started at 03:20:06 and ended at 06:31:04 with exit status 0, after 3 h 10 min 58 s (18.8 h of user
time, 628% of one core on average, 16.9 GB peak resident set). It built synthesis to GDS and the
views of the base and the three ECO revisions, ran ``signoff run`` on all four, every own check
on each revision and the four hand-off folders. ``runs/signoff.csv`` at c363a8e holds the figures
of R28 (base), R29 (eco1, eco2) and R30 (eco3), written by ``--record`` in the working build, and
this run's ``record`` check compared with them.

The run repeated the working build byte for byte: all 25 databases that it wrote, from the base's
floorplan to eco3's final database, and the four synthesis netlists are the same files as those of
R28 (base), R29 (eco1, eco2) and R30 (eco3), compared with ``cmp``. The figures below are therefore
those of R28 to R30 as well. ``doc/images/layout.png`` is this run's ``final_cells.png``, which
``flow/reports.tcl`` draws from the base's final database; ``make spare-picture`` drew the same
``doc/images/spares.png`` as R28.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.005674 hold_slack_ns=0.005912 power_mw=211.09
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004109 hold_slack_ns=0.005689 power_mw=211.37 eco_cells=79
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004407 hold_slack_ns=0.005349 power_mw=211.37 eco_cells=17
   SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004398 hold_slack_ns=0.005291 power_mw=211.38 eco_cells=0

``lock``, ``goals`` (die area 21,870 um2) and ``record`` passed on all four, and ``frozen`` on
each ECO revision. Every own check passed on every revision, and every hand-off
folder was built (``HANDOFF PASS``, 33 files each, commit c363a8e clean). After the
make, ``signoff run --release`` ran on each revision with its own ``--out``; see `Release runs`_.
The per-check lines are in ``r31_signoff.txt``.

.. list-table:: Sign-off figures, release 1.1 (R23) against release 1.2 (R31)
   :header-rows: 1

   * - Figure
     - rob R23
     - rob R31
     - eco1 R23
     - eco1 R31
     - eco2 R23
     - eco2 R31
     - eco3 R31
   * - Setup WNS (ps)
     - +5.0
     - +5.7
     - +3.9
     - +4.1
     - +5.7
     - +4.4
     - +4.4
   * - Hold WNS (ps)
     - +4.5
     - +5.9
     - +4.6
     - +5.7
     - +4.1
     - +5.3
     - +5.3
   * - Power at TT (mW)
     - 210.95
     - 211.09
     - 211.23
     - 211.37
     - 211.24
     - 211.37
     - 211.38
   * - Static IR drop, worse rail
     - 1.42%
     - 1.22%
     - 1.42%
     - 1.22%
     - 1.42%
     - 1.22%
     - 1.22%
   * - ``eco_cells`` (added + moved)
     - n/a
     - n/a
     - 71
     - 79
     - 16
     - 17
     - 0
   * - ``nets_rerouted``
     - n/a
     - n/a
     - 20,289
     - 197
     - 20,322
     - 90
     - 29

The setup and hold figures are the worst over both modes and SS, TT and FF. Release 1.1's
``nets_rerouted`` comes from the rebuild of e562817 in R26, since R23's reports were not kept.

Worst paths
-----------

Sign-off's worst setup path (func, SS) and worst hold path (func, FF) of each revision, from
``build/signoff/NAME/timing``:

.. code-block:: text

   rob       setup +5.7 ps  u_trk.ack_req_psn[0]$_DFF_P_ to u_sack.edge_block_starts[1]$_DFF_P_
             hold  +5.9 ps  u_sack.u_queue.gen_entry[1].entry[92]$_DFF_P_ to gen_entry[0].entry[92]$_DFF_P_/SI
   rob_eco1  setup +4.1 ps  u_sack.u_queue.port_taken$_SDFF_PN0_ to u_stat.count_ack[31]$_SDFF_PN0_
             hold  +5.7 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_
   rob_eco2  setup +4.4 ps  u_trk.ack_req_psn[0]$_DFF_P_ to u_sack.edge_block_starts[1]$_DFF_P_
             hold  +5.3 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_
   rob_eco3  setup +4.4 ps  u_trk.ack_req_psn[0]$_DFF_P_ to u_sack.edge_block_starts[1]$_DFF_P_
             hold  +5.3 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_

The base's and eco2's setup path runs from the tracker's ACK request to the SACK block's edge
registers; eco1's from the SACK queue's port grant to the ACK counter. The hold paths are short
register-to-register paths at FF, one of them a scan input.

The base with and without spares
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R23, no spares)
     - Release 1.2 (R31, spares)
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

The spare set is 60 clusters of 20 LVT gates, a scan flop and a tie cell, denser at the tracker's
update stage, the register block and the status counters (Killdeer-ROB block plan, Spare cells).
55 spare flops are on ``clk`` and 5 on ``reg_clk``, all on the scan chains. ``make spare-picture``
draws them in ``doc/images/spares.png``.

ECOs that keep their wires
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
     - eco3
   * - Nets the edit touched / changed / unrouted
     - 166 / 112 / 42
     - 72 / 64 / 48
     - 29 changed: 28 routed, 1 trimmed
   * - Hold repair after the route
     - 8 delay cells, 16 nets changed
     - 1 delay cell, 2 nets changed
     - none (metal only)
   * - ``nets_rerouted``, release 1.1 (R26) / 1.2 (R31)
     - 20,289 / 197
     - 20,322 / 90
     - n/a / 29
   * - Setup / hold at sign-off, R23
     - +3.9 / +4.6 ps
     - +5.7 / +4.1 ps
     - n/a
   * - Setup / hold at sign-off, R31
     - +4.1 / +5.7 ps
     - +4.4 / +5.3 ps
     - +4.4 / +5.3 ps

``frozen`` passed on each ECO revision, its ``clock_tree`` item with the clock nets' rules put
back, and so did ``routing``. eco1 and eco2 stay within 300 cells (79 and 17). eco2's setup is
1.3 ps below release 1.1's, still above the plan's 3 ps. Its worst path is the base's worst path,
from the tracker's ACK request to the SACK block's edge registers, which reads +5.7 ps in the
base.

rob_eco3
--------

eco3 took 13 spare cells and added, moved, removed or resized none:

.. code-block:: text

   spare_052_flop     SDFHx1   HOLEFILL_EN, reg_clk, register block, chain kept
   spare_052_gate_14  AOI21x1  spare_052_gate_15 OAI21x1  spare_053_gate_1 INVx1     write and reset
   spare_052_gate_13  NOR3x1   spare_057_gate_14 AOI21x1  spare_057_gate_1 INVx1     read of axil_rdata[1]
   spare_052_gate_3   BUFx2                                                          the bit across the die
   spare_018_flop     SDFHx1   holefill_en_q, clk, by the ACK loads, chain kept
   spare_018_gate_5   NAND2x1  spare_019_gate_1 INVx1                                its next value and core reset
   spare_018_gate_9   NOR2x2   spare_018_gate_1 INVx1                                gate into the ACK loads

Layers changed: M1 to M5 and V1 to V4. Held by ``[frozen]`` ``layers``: V5, M6, V6 and M7, with
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``
(11 of 11). ``nets_rerouted`` is 29: the 28 routed nets and ``net15007``, whose branch to a scan
input was trimmed (R30). The scratch route took three rounds, as in R30.

Also in this base change
------------------------

- The SACK queue's clock gates ``gen_entry[0]`` and ``[1]`` are on the register tree (R28).
- The DMA skid's spare-entry clock gate is not moved: the tree stage reads it level with the free
  registers, and it still clocks its registers up to 40 ps ahead on the routed block (R25). It
  stays open.
- The closure ECO's timing reading is closed: it reads sign-off's parasitics from a session of
  its own with ``scan_en`` low (R26), and the port windows of the flow's stages are widened by the
  distance to sign-off's reference register (R28).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` in the release
checkout, each revision as soon as the make had signed it off, beside the make, whose time above
includes their load:

.. code-block:: text

   --release SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   04:54 to 05:03
   --release SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults      05:19 to 05:30
   --release SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults      05:55 to 06:05
   --release SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults      06:25 to 06:34

``lock`` and ``record`` passed in each. ``runs/signoff.csv`` was not written again: the make's
``record`` checks passed against it, and ``--release`` read it as committed at c363a8e.

Not checked
-----------

- DRC was judged on sign-off's sampled windows of this run and on the 39 seeded draws of R30 on
  the same layouts; the rest of each die had no DRC run.
- ``check-negatives`` did not run in this checkout; it ran on R28's base with the same scripts
  (R30).
- The views were tried only at ``check_views_top``'s top.
