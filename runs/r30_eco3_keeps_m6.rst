R30: eco3 keeps M6
==================

eco3 built again on R29's eco2 at 796452e, from a worktree whose ``build/`` took R28's base and R29's eco1
and eco2 as they are, 8 threads, then signed off once with ``--record`` and its own checks run.

Cause
-----

In R28 and R29, eco3 changed M6 and V5 by removing wire alone. One ACK load of the hole-fill flag,
``eco1_cell_41/A2``, hangs on ``net15007``, which ``rebuffer15007`` drives. The same net also
feeds the scan input of ``u_trk.rd_flow[7]``, right beside the buffer. The edit moved the ACK load
to the gated flag, so ``net15007`` lost a pin and all of its wire came off. eco2 had routed the
31 um branch to the load on M6:

.. code-block:: text

   - net15007 ( eco1_cell_41 A2 ) ( u_trk.rd_flow\[7\]$_DFF_P_ SI ) ( rebuffer15007 Y )
     NEW M6 ( 39612 79184 ) ( 51084 * )
     NEW M6 ( 56844 78736 ) ( 69660 * )

Fix
---

The edit now leaves the ACK load and the M6 branch in place. ``rebuffer15007`` takes the gated
flag at its input instead (``eco3_holefill_ack_n``). The scan input of ``rd_flow[7]`` moves to the
buffer's input net ``net15008``, which still carries the raw flag, so the chain keeps its value.
This rule applies to a non-inverting buffer whose own net has the SI and whose other loads take
only the ACK. ``net15007`` then only loses its SI pin. ``flow/trim_wire.py`` removes the branch to
that pin from the net's wire in the edit's DEF, and ``flow/metal_splice.tcl`` writes the trimmed
wire into the database. The net is not routed again:

.. code-block:: text

   net15007: 3 of 39 paths taken off
     M3 ( 39609 88428 ) ( * 88443 )
     M2 ( 39609 88443 ) VIA23
     M3 ( 39609 88428 ) VIA34

The trim stops if any kept pin loses its wire, if the removed pin still has one, or if the wire
falls apart. ``make check-negatives`` now has a case where a kept pin's box is reached by no wire,
and the tool stops there. With the old wires removed only up to M5 (``ECO3_REMOVE_TOP_LAYER``),
``[frozen]`` ``layers`` now holds V5, M6, V6 and M7.

Result
------

The edit took the same 13 spares. 28 nets were routed again and one was trimmed. The scratch
route took three rounds (17 markers, then 2, then none). New wires: M1 309 shapes, M2 1,312,
M3 1,110, M4 254, M5 20, V1 309, V2 568, V3 155, V4 13. Old wires came off only on M1 to M5 and
V1 to V4. eco3's own reading was unchanged: setup +4.4 ps, hold +4.4 ps (SS) and +4.0 ps (FF).
Its spare paths had at least +59.4 ps of setup (``spare_018_gate_9``, the NOR into the ACK loads,
SS) and +12.9 ps of hold (FF).

.. code-block:: text

   SIGNOFF PASS rob_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004398 hold_slack_ns=0.005291 power_mw=211.38 eco_cells=0
     setup/func/SS +4.4 ps  u_trk.ack_req_psn[0]$_DFF_P_ to u_sack.edge_block_starts[1]$_DFF_P_
     hold/func/FF  +5.3 ps  u_plc.u_dma_skid.spare_data[315]$_DFF_P_ to u_plc.last_flags[7]$_DFFE_PP_
     frozen 11 of 11 (base_layers, placement, clock_tree, ports, pins, pin_order, outline, V5, M6, V6, M7)
     nets_rerouted 29: the 28 routed nets and the trimmed one

``routing``, ``lvs`` (metal and vias traced to the cells' pins), ``rtl`` and ``equiv`` pass. The
own checks passed: four-state on RTL and netlist, scan shift through 16 chains and 6,007 flops
(814 shift cycles) with ``rd_flow[7]`` fed from ``net15008``, own figures, views, views within
5 ps of flat timing at a top, and the power grid unchanged against eco2.

.. list-table::
   :header-rows: 1

   * - Figure
     - R29
     - R30
   * - Layers changed
     - M1 to M6, V1 to V5 (M6 and V5 by removal)
     - M1 to M5, V1 to V4
   * - Layers held by ``[frozen]``
     - V6, M7
     - V5, M6, V6, M7
   * - Nets routed / trimmed / ``nets_rerouted``
     - 28 / 0 / 28
     - 28 / 1 / 29
   * - Setup / hold at sign-off
     - +4.4 / +5.3 ps
     - +4.4 / +5.3 ps
   * - Spares taken
     - 13
     - 13

Own checks on bad inputs
------------------------

``make check-negatives`` ran on R28's base after this change. Its SLVT case first failed to build
its bad input, because odb refused to swap a spare gate (``ODB-0368`` at ``spare_014_gate_4``,
dont_touch). The case has stopped at the spares since R25, and the script now leaves them out
(08a3ac3). After that fix, all 12 cases failed on their bad inputs, the trim's among them:

.. code-block:: text

   NEGATIVE PASS own_figures/slvt_share: OWN-FIGURES FAIL: slvt_share_percent 52.05 is above 35
   NEGATIVE PASS trim_wire/kept_pin_unreached: trim_wire: no wire reaches the kept pin at (5950, 950, 6050, 1050)
   CHECK-NEGATIVES PASS: all 12 checks failed on their bad inputs

Sampled DRC draws
-----------------

Each sign-off run's ``drc`` checks 48 of the die's 238 windows, and ``--seed`` draws others. Beside
R29 and R30, ``signoff run signoff/NAME.toml --only drc -j 6 --seed N``, each with its own
``--out``, ran two at a time on the layouts in ``build/``. Every draw passed with ``PASS drc 3 of 3
items passed``, in 289 to 352 s:

.. list-table::
   :header-rows: 1

   * - Layout
     - Seeds
   * - ``rob``, R28
     - 2 to 9
   * - ``rob_eco1``, R29
     - 2 to 9
   * - ``rob_eco2``, R29
     - 2 to 9
   * - ``rob_eco3``, R29
     - 2 to 7
   * - ``rob_eco3``, R30
     - 1 to 9

One more draw with seed 8 started 45 s before R30's eco3 took the place of R29's in ``build/eco3``.
Which of the two it read is not known, so it is not counted above. As in R22, which windows each draw picked was not read, so the draws' overlap is not known.
The rest of each die has had no DRC run.

Not checked
-----------

The trim reads only the path forms that the router writes here: segments, single vias named
``VIAmn`` and patches. Any other form stops it. It was run on this one net alone.
