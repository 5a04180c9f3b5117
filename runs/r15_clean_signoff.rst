R15: clean-checkout sign-off of the closed base and both ECO revisions
=======================================================================

``make -j2 signoff`` in the clone of R14, pulled to c8b077d. Synthesis to detailed routing did
not run again: their stage hashes matched those of R14's run at 4940127, which R14 showed to repeat
R12 byte for byte. Everything from the closure stage on ran in this invocation, at 8 threads a
stage.

Closure stage
-------------

``r15_closure.txt`` (the closure ECO, then the threshold swaps); the figures repeat those of R14's
second attempt exactly, since the patch fix changes the order of writing and extraction only:

.. code-block:: text

   before setup_wns_ps -20.4 hold_wns_ps -5.3 slew_violations 40 cap_violations 0
   repaired (estimated wires on changed nets) setup_wns_ps 10.0 hold_wns_ps 6.0 slew_violations 0
   cells_added 253 cells_moved 6 nets_on_new_guides 532 nets_on_kept_guides 39219
   router_drc_markers 0
   after setup_wns_ps -42.6 hold_wns_ps 1.3 slew_violations 0 cap_violations 0
   (threshold swaps) after setup_wns_ps -5.4 hold_wns_ps 1.3 ... hold_swaps 0

The final stage (``r15_final_summary.txt``) reads setup -5.4 ps at SS on one endpoint, the
``dma_ready`` input into the DMA skid, and hold +1.7 ps at SS and +1.3 ps at FF, on the flow's own
extraction.

Sign-off of the base
--------------------

``signoff run signoff/rob.toml`` (``r15_signoff_rob.txt``), 10 minutes beside the eco1 stage:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        40 of 42 items passed
           fail hold/func/SS: -0.000601 ns (at least 0), fab_tdata[131] to u_in.stg_wr_data[131]; 1 of 14192 endpoints
           fail hold/shift/SS: (the same path)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 48 of the die's 238 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN rob (not signed off): 27 passed; open: slack

   setup_slack_ns=0.003172  hold_slack_ns=-0.000601  power_mw=210.95  ir_drop_pct 1.42 (9.93 mV)
   synth_cells=31206  placed_cells=38471  utilisation_pct 52.5  lines 100%  branches 99.1%
   mutants 100%, control mutants 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (R12 base)
     - R15
   * - Setup WNS, both modes, all corners
     - +2.8 ps
     - +3.2 ps (``r15_signoff_worst_setup_ss.txt``: ``u_trk.rdq_match_1`` to ``u_trk.bitmap_write[1]``)
   * - Hold WNS
     - -2.4 ps at FF, -1.4 ps at SS, 15 endpoints
     - -0.6 ps at SS, 1 endpoint; FF met
   * - Scan-enable slew at FF
     - 40 pins over 320 ps
     - none over
   * - Placed cells
     - 38,218
     - 38,471
   * - IR drop, power
     - 1.42%, 210.9 mW
     - 1.42%, 211.0 mW

The hold miss (``r15_signoff_worst_hold_ss.txt``) is a fabric data input whose input delay is
referenced to the clock pin of ``u_in.stg_wr_data[414]``, 340.9 ps after the port at SS in
signoff's timing, while the capturing flop ``u_in.stg_wr_data[131]`` is clocked at 401.7 ps from
another leaf. The flow's own extraction read the worst SS hold as +1.7 ps, so the closure ECO's
6 ps margin did not reach this path. Setup passed in signoff, where the flow's extraction read
-5.4 ps on the ``dma_ready`` input path.

ECO revisions
-------------

eco1 on the R15 base, ``eco1_patch.txt`` and its closure:

.. code-block:: text

   cells_added 70  cells_removed 54  cells_moved 1  cells_resized 3
   Reroute: 166 changed nets on new guides, 39655 nets on the routed database's guides
   (threshold swaps) before setup_wns_ps -11.9 hold_wns_ps 0.1 ... after setup_wns_ps -11.9

``signoff run signoff/rob_eco1.toml`` (in the make run):

.. code-block:: text

   PASS  frozen, lvs, drc, routing, electrical, equiv, gatesim, ir, power, goals (5 of 5) ...
   FAIL  slack        fail hold/func/SS and hold/shift/SS: -0.001632 ns, fab_tdata[131] to u_in.stg_wr_data[131]; 1 endpoint
   FAIL  sdc          fail input_delay/func, output_delay/func: scan_in[*], scan_out[*]: no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for rob_eco1: run once with --record, and commit it
   SIGNOFF FAIL rob_eco1 (not signed off): 26 passed; failed: slack, sdc, record

Setup passed in signoff, where the flow read -11.9 ps. The hold miss is the base's, 1 ps worse. The
sdc failure was the configuration's: rob_eco1.toml and rob_eco2.toml lacked the scan ports'
func-mode budget that rob.toml has (fixed in 75412d5, and pulled into the clone before eco2's
sign-off; ``flow/closure.tcl`` was held at c8b077d's content there, which eco2's stage hash had
recorded).

eco2 did not finish: its threshold swaps took back four size changes and the next timer query
stopped with ``[ERROR STA-2204] get_property ... is not an object`` (``flow/closure.tcl``), so
make stopped before eco2's GDS, its sign-off and the scan shift and figures scripts. Commit 86e2e83
moves the size take-back after every timer query. eco2 has no sign-off on this base.
