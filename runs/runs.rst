Runs
====

Each row is one run of the flow or of ``signoff`` that decided something. The report
excerpts beside this file are copied from ``build/flow/reports/``, which the flow's
``flow/reports.tcl`` writes at every stage. Setup figures are at the SS corner, hold at the
corner named. Areas are standard-cell area plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - 66d8067
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,360
     - ``r01_first_synthesis.rst``
   * - R2
     - 66d8067
     - detailed placement
     - +0.2
     - 0.0
     - +14.3 (SS, ideal clocks)
     - 0 (global route)
     - n/a
     - 49.8% of the core
     - ``r02_placement.rst``
   * - R3
     - b3b6e69
     - ``signoff --early`` on the placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r03_early_signoff.rst``
   * - R4
     - b3b6e69
     - clock tree (stopped in its report)
     - -41.0
     - -73
     - +10 (SS and FF together)
     - n/a
     - n/a
     - +3.5% hold buffers
     - ``r04_first_clock_tree.rst``
   * - R5
     - 66d8067
     - clock tree
     - -2.2
     - -4.4
     - +3.1 (FF)
     - n/a
     - n/a
     - 52.7% of the core
     - ``r05_clock_tree.rst``
   * - R6
     - d9ee372
     - global route and repair
     - -7.1
     - -8.7
     - -1.8 (FF)
     - 0
     - n/a
     - 53.1% of the core
     - ``r06_global_route.rst``
   * - R7
     - d9ee372
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - 53.1% of the core
     - ``r07_detailed_route.rst``
   * - R8
     - fd9c20c
     - fill, extraction, GDS
     - +0.8
     - 0.0
     - -9.8 (SS), -7.1 (FF)
     - 0
     - 0 router markers
     - 53.1% before fill
     - ``r08_final.rst``
   * - R9
     - 2d5e0b1
     - ``signoff`` timing, layout and structure groups on R8
     - +0.8
     - 0.0
     - -6.2 (SS), -5.0 (FF)
     - 0
     - 0 (signoff routing check)
     - n/a
     - ``r09_signoff_timing_layout.rst``
   * - R10
     - fdbe24f
     - fill and extraction, closure stage skipped
     - -8.0
     - -93
     - +1.1 (FF)
     - 0
     - 0 (router)
     - 53.2% at global route
     - ``r10_scan_enable_macro_taps.rst``
   * - R11
     - 4b138b4
     - complete ``signoff run`` on the R10 database
     - -8.0
     - -39
     - -1.7 (FF)
     - n/a
     - 0 judged (drc on 48 windows)
     - 5,339 um2 of cells
     - ``r11_first_complete_signoff.rst``
   * - R12
     - this record's commit
     - fill and extraction after the threshold-swap closure
     - +0.8
     - 0.0
     - -2.4 (FF)
     - 0
     - 0 (router)
     - 52.4% before fill
     - ``r12_base_closure.rst``
   * - R13
     - this record's commit
     - complete ``signoff run`` on R12
     - +2.8
     - 0.0
     - -1.4 (SS), -2.4 (FF)
     - 0
     - 0 (routing and drc pass)
     - 5,174 um2 of cells
     - ``r13_signoff_base.rst``
   * - R14
     - 4940127, then 48560de and 429caee in the same clone
     - clean-checkout rebuild to detailed route, two closure ECOs, ``signoff run`` of the second
     - -5.4 (flow); signoff setup passes
     - -5.4 (flow)
     - -0.6 (SS, signoff)
     - 0
     - 0 (router); 14,793 M2 min-area faults in signoff (patches dropped)
     - 52.4% before fill (R12)
     - ``r14_closure_eco.rst``
   * - R15
     - c8b077d
     - ``make -j2 signoff`` from the closure stage in R14's clone
     - +3.2 (signoff)
     - 0.0
     - -0.6 (SS, signoff), FF met
     - 0
     - 0 (routing and drc pass)
     - 5,194 um2 of cells
     - ``r15_clean_signoff.rst``
   * - R16
     - 5a1cab9, closure stage at 86e2e83
     - closure onwards and ``signoff run`` of the base: SIGNOFF PASS
     - +3.2 (signoff)
     - 0.0
     - +1.7 (signoff)
     - 0
     - 0 (routing and drc pass)
     - 5,194 um2 of cells
     - ``r16_base_signoff_pass.rst``
   * - R17
     - 4540458; eco2 again at 14b6d84
     - ``make -j2 signoff`` from an empty ``build/``: base SIGNOFF PASS, eco1 and eco2 signed off after the fixes (``--record``)
     - +3.2 (signoff); eco1 +3.6, eco2 +4.0
     - 0.0
     - +1.7 (signoff); eco1 +2.1, eco2 +2.1
     - 0
     - 0 (routing and drc pass, also on four more drc draws)
     - 5,194 um2 of cells
     - ``r17_clean_signoff.rst``
   * - R18
     - ed343e4 (R17's databases, nothing rebuilt)
     - final report timed as sign-off times it, on all three revisions
     - +3.2 (flow, equal to signoff); eco1 +3.6, eco2 +4.0
     - n/a
     - +1.7 (flow, equal to signoff); eco1 +2.3, eco2 +2.0
     - n/a
     - n/a
     - n/a
     - ``r18_timing_correlation.rst``
   * - R19
     - f932f98 and ed343e4 (eco1 only, on R17's base)
     - eco1 in two checkouts at different paths, byte for byte equal
     - +1.0 (flow, closure)
     - n/a
     - +3.2 (flow, closure)
     - 0
     - n/a
     - n/a
     - ``r19_eco_repeatability.rst``
   * - R20
     - 8b67abf, then ebc0491 (swaps onward)
     - ``make -j2 signoff`` from an empty ``build/`` in three invocations: all three revisions SIGNOFF PASS, every own check passes, hand-off built
     - +3.2 (signoff); eco1 +0.9, eco2 +3.8
     - 0.0
     - +3.6 (signoff); eco1 +2.8, eco2 +3.5
     - 0
     - 0 (routing and drc pass)
     - 5,194 um2 of cells
     - ``r20_release.rst``
   * - R21
     - 97b12d7
     - one ``make -j2 signoff`` from an empty ``build/`` (3 h 19 min): all three revisions SIGNOFF PASS, every own check passes, hand-off built, every database equal to R20's; ``--release`` on each; the views fail ``check_views_top``
     - +3.2 (signoff); eco1 +0.9, eco2 +3.8
     - 0.0
     - +3.6 (signoff); eco1 +2.8, eco2 +3.5
     - 0
     - 0 (routing and drc pass)
     - 5,194 um2 of cells
     - ``r21_release.rst``
   * - R22
     - 97b12d7 layouts (built in R20 and R21)
     - further draws of sign-off's sampled DRC on each revision's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in 58 draws (55 seeded, 3 default)
     - n/a
     - ``r22_drc_draws.rst``
   * - R23
     - e562817
     - one ``make -j2 signoff`` from an empty ``build/`` (2 h 57 min): all three revisions SIGNOFF PASS, every own check passes (views at a top among them), hand-off built; ``--record`` and ``--release`` on each; release 1.1
     - +5.0 (signoff); eco1 +3.9, eco2 +5.7
     - 0.0
     - +4.5 (signoff); eco1 +4.6, eco2 +4.1
     - 0
     - 0 (routing and drc pass)
     - 5,194 um2 of cells
     - ``r23_release.rst``
   * - R24
     - R21's base databases
     - the detailed router run on routed databases as they are, after extraction, and with clock rules off
     - n/a
     - n/a
     - n/a
     - n/a
     - 212 to 280 markers read back; 1,374,609 after extraction; 0 without clock rules
     - n/a
     - ``r24_eco_readback.rst``
   * - R25
     - ae6dd94
     - the base with 60 spare clusters, global placement to GDS, sign-off; the closure ECO's repair crashed twice before it estimated from placement; spare supply pins found on no net
     - +6.0 (signoff)
     - 0.0
     - +3.8 (signoff)
     - 0
     - 0 (routing and drc pass)
     - 5,381 um2 of cells
     - ``r25_spared_base.rst``
   * - R26
     - e562817 and trials of 7e9ea1b's scripts
     - release 1.1 rebuilt for its ``nets_rerouted``; kept-wire reroute and the closure ECO's own extraction tried on it
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers after the kept-wire routes
     - n/a
     - ``r26_kept_wires.rst``
   * - R27
     - 7e9ea1b to 23b5d05
     - the spared base with the new closure ECO, eco1 and eco2 with kept wires, eco3 on spares; sign-off of each
     - +4.3 (signoff); eco1 +5.9, eco2 +5.5
     - 0.0
     - +2.4 (signoff); eco1 +5.0, eco2 +4.6
     - 0
     - 0 (routing and drc pass)
     - 5,380 um2 of cells
     - ``r27_release_1_2_build.rst``
   * - R28
     - cab93dd to f5d681e
     - the base from synthesis with the corrected spare plan and the widened port windows, eco1, eco2 and eco3 on it (eco3 twice, the second with the bit taken into clk at the tracker); sign-off of each with ``--record``
     - +5.7 (signoff); eco1 +4.1, eco2 +4.4, eco3 +4.4 (first eco3 -90.7)
     - 0.0
     - +5.9 (signoff); eco1 +5.7, eco2 +1.05, eco3 +1.17
     - 0
     - 0 (routing and drc pass)
     - 5,391 um2 of cells
     - ``r28_release_1_2_candidate.rst``
   * - R29
     - 1de46f3
     - eco1, eco2 and eco3 built again on R28's base with the hold repair after each ECO's route; sign-off of each with ``--record``
     - eco1 +4.1, eco2 +4.4, eco3 +4.4 (signoff)
     - 0.0
     - eco1 +5.7, eco2 +5.3, eco3 +5.3 (signoff)
     - 0
     - 0 (routing and drc pass)
     - 5,394 um2 of cells (eco3)
     - ``r29_eco_hold_repair.rst``
   * - R30
     - 796452e
     - eco3 built again with the split buffer and the trimmed net, so that V5 to M7 stay eco2's; sign-off with ``--record``
     - eco3 +4.4 (signoff)
     - 0.0
     - eco3 +5.3 (signoff)
     - 0
     - 0 (routing and drc pass)
     - 5,394 um2 of cells
     - ``r30_eco3_keeps_m6.rst``
   * - R31
     - c363a8e
     - one ``make -j2 signoff`` from an empty ``build/`` (3 h 11 min): all four revisions SIGNOFF PASS with ``lock`` and ``record``, every own check passes, hand-off built; ``--release`` on each; release 1.2
     - +5.7 (signoff); eco1 +4.1, eco2 +4.4, eco3 +4.4
     - 0.0
     - +5.9 (signoff); eco1 +5.7, eco2 +5.3, eco3 +5.3
     - 0
     - 0 (routing and drc pass)
     - 5,391 um2 of cells (base)
     - ``r31_release_1_2.rst``
   * - R32
     - 7ff9b4d
     - ``rob_fast`` placement trials at 833 ps: the unchanged ``rob_eco3`` RTL, then the timing patch (TURN stage, ready as the last skid select, registered counter events, 20 select copies, window test by equal compares), and two ideas taken out
     - -62.2 unchanged, +0.3 with the patch (placement, ideal clocks)
     - -38,186, 0.0
     - +14.3 (placement)
     - n/a
     - n/a
     - 9,800 (synthesis, with the patch)
     - ``r32_fast_placement.rst``
   * - R33
     - bfb167e
     - ``rob_fast`` tree stage and global route, five trials: the spare gate onto the register tree, GRT-0228 met and passed by, the ready cones on SLVT, the skid heads one clock buffer later
     - -1.1 (tree stage), -14.2 without ``scan_en`` (global route)
     - -1.6, -1,276
     - +0.4 (global route, SS)
     - 0
     - n/a
     - n/a
     - ``r33_fast_tree.rst``
   * - R34
     - d1e923a
     - ``rob_fast`` routed and closed, two closure rounds, sign-off: SIGNOFF FAIL on ``slack`` (``dma_ready`` to the DMA skid), ``clocks`` (port skew) and ``record`` (no row yet); every own check run passes
     - -24.1 (signoff)
     - -502.2 (final stage)
     - +6.0 (signoff)
     - 0
     - 0 (routing and drc pass)
     - 5,826 um2 of cells
     - ``r34_fast_route.rst``
   * - R35
     - b234894
     - ``rob_fast`` third attempt: one late clock buffer held under 30 ps after the mean, halved slew limit at the tree stage; routed with no marker, still in its closure rounds when recorded
     - -5.2 (tree stage), -25.4 (global route), -23.7 (routed), -31.8 (first closure round)
     - -122.8 (tree stage)
     - -6.8 (routed, SS)
     - 0
     - 0 (router)
     - n/a
     - ``r35_fast_third_attempt.rst``
   * - R36
     - dbb6f95
     - ``rob_fast`` with the skid's valid flags behind the ready's last select, R35's settings: placed, tree, global route; not routed
     - +0.5 (placement), -8.2 (tree stage), -19.9 (global route)
     - 0.0, -17.5, -1,747
     - +4.5 (global route, SS)
     - 0
     - n/a
     - 9,750 (synthesis)
     - ``r36_valid_flags.rst``

   * - R37
     - 5ff23ff to 8287fcf
     - ``rob_fast`` with the skid entries taking turns behind a registered pointer: routed, two closure rounds (the second with one repeater), views, sign-off with ``--record``: SIGNOFF PASS; every own check passes and the hand-off folder is built
     - +6.5 (signoff), -27.2 (placement), -1.3 (global route)
     - 0.0 (final stage)
     - +6.0 (signoff)
     - 0
     - 0 (routing and drc pass)
     - 5,734 um2 of cells
     - ``r37_fast_skid_entries.rst``
   * - R38
     - ef1642d
     - release 1.3 candidate: one ``make -j3 signoff SIGNOFF_FLAGS="-j 3"`` from an empty ``build/`` (not ended after 4 h 58 min): 3 of 5 levels SIGNOFF PASS in the make; the four released revisions' databases equal to a rebuild of c363a8e and ``rob_fast``'s to R37's by ``cmp``; ``--release`` on the levels that had signed off; a first attempt ran out of memory in eco1's route
     - +5.7 (base), +6.5 (``rob_fast``), signoff
     - 0.0
     - +5.9 (base), +6.0 (``rob_fast``), signoff
     - 0
     - 0 (routing and drc pass)
     - 5,391 (base) and 5,734 (``rob_fast``) um2 of cells
     - ``r38_release_1_3.rst``
   * - R39
     - fb079fb
     - release 1.3: one ``make -j3 signoff SIGNOFF_FLAGS="-j 4"`` from an empty ``build/`` in 5 h 49 min (over the 4.5 h aim): all five levels SIGNOFF PASS with ``lock`` and ``record``, every own check passing, five hand-off folders; every database equal by ``cmp`` to a rebuild of c363a8e (four released revisions) and to R37 (``rob_fast``); ``--release`` on each
     - +5.7 (base), +4.1 (eco1), +4.4 (eco2, eco3), +6.5 (``rob_fast``), signoff
     - 0.0
     - +5.9 (base), +5.7 (eco1), +5.3 (eco2, eco3), +6.0 (``rob_fast``), signoff
     - 0
     - 0 (routing and drc pass)
     - 5,391 (base) and 5,734 (``rob_fast``) um2 of cells
     - ``r39_release_1_3.rst``
   * - R40
     - f26a63b to d153caa
     - every level laid out again after the reset change, in the working build, with ``signoff run --record`` and every own check: ``rob`` to ``rob_eco3`` SIGNOFF PASS, ``rob_fast`` fails ``clocks`` (port skew 48.8 ps against 41.65 ps); eco3's script found the CTRL write enable in two parts and removed an M6 wire
     - +5.9 (base), +5.3 (eco1), +4.9 (eco2), +5.2 (eco3), +10.0 (``rob_fast``), signoff
     - 0.0
     - +6.0 (base), +6.0 (eco1), +5.7 (eco2), +5.9 (eco3), +6.0 (``rob_fast``), signoff
     - 0
     - 0 (routing and drc pass)
     - 5,396 (base) um2 of cells
     - ``r40_reset_repair.rst``
   * - R41
     - 3ee2e6c
     - ``rob_fast``'s clock tree edited on the closed database (7 leaf buffers to LVT, one clock pin moved, 2 nets routed again), then its second closure round: SIGNOFF PASS with ``--record``, port skew 34.6 ps against 41.65 ps, every own check
     - +7.1 (``rob_fast``), signoff
     - 0.0
     - +6.0 (``rob_fast``), signoff
     - 0
     - 0 (routing and drc pass)
     - 5,790 (``rob_fast``) um2 of cells
     - ``r41_fast_tree.rst``
   * - R42
     - fcb79f9
     - release 1.4: every level rebuilt from an empty ``build/`` in a fresh clone (``make -j3 gds eco3``, ``make fast``), each database equal by ``cmp`` to R40's and R41's working build, then ``signoff run --release`` and every own check on each level beside the locked limits: all five SIGNOFF PASS with ``lock`` and ``record``; five hand-off folders
     - +5.9 (base), +5.3 (eco1), +4.9 (eco2), +5.2 (eco3), +7.1 (``rob_fast``), signoff
     - 0.0
     - +6.0 (base), +6.0 (eco1), +5.7 (eco2), +5.9 (eco3), +6.0 (``rob_fast``), signoff
     - 0
     - 0 (routing and drc pass)
     - 5,396 (base) and 5,790 (``rob_fast``) um2 of cells
     - ``r42_release_1_4.rst``
   * - R43
     - fcb79f9
     - release 1.4 as one ``make -j3 signoff SIGNOFF_FLAGS="--release -j 4"`` from an empty ``build/`` in a fresh clone beside the locked limits, 4 h 21 min 55 s: all five SIGNOFF PASS with the release bars, every own check, five hand-off folders, every database equal by ``cmp`` to R42's; 19 seeded DRC draws on ``rob`` and ``rob_fast`` pass
     - +5.9 (base), +5.3 (eco1), +4.9 (eco2), +5.2 (eco3), +7.1 (``rob_fast``), signoff
     - 0.0
     - +6.0 (base), +6.0 (eco1), +5.7 (eco2), +5.9 (eco3), +6.0 (``rob_fast``), signoff
     - 0
     - 0 (routing and drc pass)
     - 5,396 (base) and 5,790 (``rob_fast``) um2 of cells
     - ``r43_release_1_4_make.rst``
