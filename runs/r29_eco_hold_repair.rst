R29: hold repair in the ECO revisions
=====================================

eco1, eco2 and eco3 built again on R28's base at 1de46f3, 8 threads, in ``build/``, one make
target at a time with the upstream databases held by ``make -o``. The base was not built again:
its stages are unchanged but for ``flow/closure_eco.tcl``, whose base path runs as before. Each
ECO revision was signed off once with ``--record`` and its own checks were run. This is the
working build before the release commit, not the release run.

Cause
-----

In R28, eco2 signed off with +1.05 ps of hold at FF, below the plan's 3 ps, on ``fab_tdata[478]``
to ``u_in.stg_wr_data[478]``. eco2's detailed route had moved ``net479``, a net that the edit never
changed, and its wire delay fell from 34.5 to 13.1 ps. The threshold swaps made the path's only
cell RVT and stopped at -5.4 ps in the flow's reading. No later step of an ECO could add a delay
cell.

Fix
---

Each ECO revision now closes in three steps after its route:

1. The threshold swaps, as before, on a copy in ``build/ecoN/final/swaps``.
2. ``flow/closure_eco.tcl`` with ``CLOSURE_ECO_HOLD_ONLY=1`` on the swapped database. Its
   parasitics come from ``flow/extract.tcl`` in a session of its own, as in the base's closure ECO.
   It adds delay cells where hold is still under the swaps' 4 ps margin, takes the fill out,
   legalizes the new cells with every other cell locked, and unroutes only the changed nets.
   ``flow/eco_route.tcl`` then routes them in a session of its own and puts the fill back.
3. The threshold swaps again, for the nets that the second route moved.

Setup and slew repair are left out of step 2, because they would resize start cells of paths
that the ECO never touched. A first try ran step 2 before the swaps. It read eco1 at -2.4 ps (SS)
and -0.6 ps (FF) and added 95 delay cells for misses that the swaps alone had mended in R28, so
it was stopped before its route and the swaps now run first.

.. code-block:: text

   eco1 swaps      before setup -1.7 hold -2.4   after setup +4.1 hold +2.7   77 swaps (4 flops)
   eco1 hold ECO   before hold SS +4.2 FF +2.7   repaired FF +4.1   8 cells, 16 nets changed, route 323 s, 0 markers
   eco1 swaps      setup +4.1 hold +4.1          no repair needed
   eco2 swaps      before setup +4.4 hold -12.6  after setup +4.4 hold -5.5   3 swaps
   eco2 hold ECO   before hold SS +2.6 FF -5.5   repaired FF +4.0   1 cell, 2 nets changed, route 464 s, 0 markers
   eco2 swaps      setup +4.4 hold +4.0          no repair needed

eco2's one delay cell sits between the port ``fab_tdata[478]`` and ``input479``. The fill is
counted against each ECO's start. eco1 kept 508,598 of its 509,087 fill cells in place (508,638
after its first route), and eco2 kept 508,782 of 508,920 (508,787 after its first route).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 R28
     - eco1 R29
     - eco2 R28
     - eco2 R29
     - eco3 R28
     - eco3 R29
   * - Setup WNS at sign-off
     - +4.1 ps
     - +4.1 ps
     - +4.4 ps
     - +4.4 ps
     - +4.4 ps
     - +4.4 ps
   * - Hold WNS at sign-off
     - +5.7 ps
     - +5.7 ps
     - +1.05 ps
     - +5.3 ps
     - +1.17 ps
     - +5.3 ps
   * - ``eco_cells`` (added + moved)
     - 71
     - 79
     - 16
     - 17
     - 0
     - 0
   * - ``nets_rerouted``
     - 181
     - 197
     - 88
     - 90
     - 28
     - 28
   * - Power at TT
     - 211.37 mW
     - 211.37 mW
     - 211.37 mW
     - 211.37 mW
     - 211.37 mW
     - 211.38 mW

.. code-block:: text

   SIGNOFF PASS rob_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004109 hold_slack_ns=0.005689 power_mw=211.37 eco_cells=79
     setup/func/SS +4.1 ps  u_sack.u_queue.port_taken$_SDFF_PN0_ to u_stat.count_ack[31]$_SDFF_PN0_
     hold/func/FF  +5.7 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_
   SIGNOFF PASS rob_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004407 hold_slack_ns=0.005349 power_mw=211.37 eco_cells=17
     setup/func/SS +4.4 ps  u_trk.ack_req_psn[0]$_DFF_P_ to u_sack.edge_block_starts[1]$_DFF_P_
     hold/func/FF  +5.3 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_
   SIGNOFF PASS rob_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004407 hold_slack_ns=0.005293 power_mw=211.38 eco_cells=0
     setup/func/SS +4.4 ps  u_trk.ack_req_psn[0]$_DFF_P_ to u_sack.edge_block_starts[1]$_DFF_P_
     hold/func/FF  +5.3 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_
     frozen 9 of 9 (base_layers, placement, clock_tree, ports, pins, pin_order, outline, V6, M7)

``fab_tdata[478]`` is no longer among eco2's ten worst hold paths at FF. Each run was made with
``--record``, which rewrote the revision's rows in ``runs/signoff.csv``, so ``record`` had nothing
to compare. The own checks passed on all three: four-state on RTL and netlist, scan shift (eco3:
16 chains, 6,007 flops, 814 shift cycles), own figures, views, views within 5 ps of flat timing at
a top, and the power grid against the start. ``make handoff`` then built the four hand-off
folders (``HANDOFF PASS``, 33 files each), rob's from R28's base.

eco3
----

eco3's edit on the new eco2 took the same 13 spares and changed the same 28 nets as in R28, and
``net15007`` again lost its M6 wire. The scratch route took three rounds (18 markers, then 3, then
none). New wires: M1 307 shapes, M2 1,281, M3 1,081, M4 256, M5 29, V1 307, V2 554, V3 151, V4 19.
Sign-off's ``nets_rerouted`` is 28, equal to the changed nets, and no cell was added, moved,
removed or resized. eco3's own reading had setup +4.4 ps and hold +4.4 ps (SS) and +4.0 ps (FF);
its spare paths had at least +567.3 ps of setup and +12.0 ps of hold (``spare_052_flop`` at FF).
Its hold at sign-off is now eco2's, +5.3 ps.

Not run
-------

The release run, one ``make -j2 signoff`` from an empty ``build/`` at the release commit with
``--release`` on each revision after it, is still to be made. The base was not rebuilt here, and
its R28 figures stand in ``runs/signoff.csv``.
