R27: the spared base and its ECOs with kept wires
==================================================

The base of R25 taken on from detailed routing with the closure ECO that reads sign-off's
parasitics and routes only its changed nets (7e9ea1b), then eco1, eco2 and eco3 on it, 8 threads,
one stage at a time in ``build/``. eco2's route and eco3 were run by hand where the recipe of the
time stopped (below). This is a working build, not the release run: the flow's stamps were kept
with ``make -o`` for eco3, because the spare plan changed after the base was built.

Base
----

The closure ECO read setup -14.7 ps and hold -16.1 ps (SS) before repair, repaired to +10.2 and
+6.4 ps on its estimates, and took 253 cells (4 moved). It changed 577 nets, of which 324 lost
their wires, and its route ended with 0 markers in 1,018 s. The threshold swaps then went from
-6.2 to +4.6 ps of setup with 70 swaps.

.. code-block:: text

   SIGNOFF FAIL rob (not signed off): 28 passed; failed: record
     fail cell_area_um2: 5380.2, recorded as 5194.5 (within 104)
   setup_slack_ns=0.004314 hold_slack_ns=0.002402 power_mw=211.06 ir_drop_pct=1.21

``record`` fails as the plan expects, since the spares moved the cell area by 3.6%. Every other
check passed. Hold at SS is +2.4 ps, below the plan's 3 ps. The path is a fabric input:

.. code-block:: text

   fab_tdata[232] -> u_in.stg_wr_data[232]    sign-off +2.4 ps, closure stage +6.4 ps
   reference register arrival                  sign-off 338.2 ps, closure stage 342.1 ps
   capture clock arrival                       both 400.1 ps

The capture clock is the same in both readings, but the port budget counts from a reference
register that sign-off places 3.9 ps earlier than the flow does. In R23 the two readings agreed to
0.4 ps. The reference is a register behind one of the two SACK queue gates that the tree stage
moved. We have not yet found why the two picks differ.

ECOs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
     - eco3
   * - Nets the edit touched / changed
     - 166 / 112
     - 72 / 64
     - 23 / 23
   * - Nets that lost their wires
     - 42 (and 70 new)
     - 48, and 1 more on a retry
     - 23, routed alone
   * - Route
     - 840 s, 0 markers
     - 692 s, 0 markers
     - 2 rounds, 0 markers at changed nets
   * - Sign-off ``nets_rerouted`` (release 1.1)
     - 172 (20,289)
     - 80 (20,322)
     - 24 (none)
   * - Setup / hold at sign-off
     - +5.9 / +5.0 ps
     - +5.5 / +4.6 ps
     - -36.9 / +4.6 ps
   * - Verdict
     - FAIL on ``record`` only (cell area)
     - FAIL on ``record`` only (cell area)
     - FAIL on ``slack``, ``rtl`` and ``record``; ``frozen`` 10 of 10 and ``equiv`` pass

eco2's first route stopped at 50% of its first iteration with DRT-1231 on
``u_stat.count_holefill[16]/SE``, a scan enable pin of a net that the edit never touched: the
kept wires left it no access point. Its net (``net10238``) was taken off as well and the route
went through. ``scripts/route_retry`` now does that for the ECO and closure routes, up to four
times.

eco3
----

``flow/eco3.tcl`` took 10 spares and changed 23 nets:

.. code-block:: text

   spare_052_flop     SDFHx1_ASAP7_75t_R  49.734 117.720   HOLEFILL_EN, reg_clk, chain kept
   spare_052_gate_14  AOI21x1  spare_052_gate_15  OAI21x1  spare_053_gate_1  INVx1   write and reset
   spare_052_gate_13  NOR3x1   spare_057_gate_14  AOI21x1  spare_057_gate_1  INVx1   read of axil_rdata[1]
   spare_052_gate_3   BUFx2    spare_018_gate_9   NOR2x2   spare_018_gate_1  INVx1   gate into the ACK loads

The removed wires lay on M1 to M5 and V1 to V4, and the new ones too (M1 254 shapes, M2 1,067,
M3 963, M4 297, M5 39, V1 254, V2 461, V3 171, V4 26). M6, V6 and M7 did not change. The
first scratch route left markers at the changed nets, which the second round routed round.

eco3's own timing reading (``flow/metal_final.tcl``, sign-off's extraction, both corners) misses
setup at SS by 36.9 ps. Hold is +6.0 ps at SS and +4.6 ps at FF, and every path through the
nine spare gates has over 1.3 ns of setup slack. The miss is the new bit's path into the tracker:

.. code-block:: text

   reg_clk launch at spare_052_flop          418.9 ps (clk reaches the tracker at 346.6 ps)
   spare_052_flop/QN  SDFHx1, fanout 4        128.9
   spare_052_gate_3   BUFx2                    55.2
   spare_018_gate_9   NOR2x2                   58.8
   eco1's hole-fill cone to ack_credit_free   570.2
   required 1195.3 ps (inter-clock uncertainty 53 ps)    slack -36.9 ps

The cone from ``upd_holefill`` had about 100 ps to spare, and the bit arrives 72 ps later than
``clk``, from the register block 30 um away, through a weak flop and two spares. Every ``reg_clk``
spare flop of this base sits in the register block, so no other choice of spare shortens that path
much. The spare plan is corrected for the next base: one of the two clusters at the tracker's
update stage carries a ``reg_clk`` flop, and ``flow/eco3.tcl`` takes the ``reg_clk`` flop nearest
the ACK loads, which leaves the long wire on the write and read paths, timed at the ``reg_clk``
period. That base has not been built, so whether eco3 then meets setup is not shown.

eco3's sign-off read the same -36.9 ps. Its ``frozen`` check passed 10 of 10 with
``base_layers``, placement, clock tree, pins and layers M6, V6 and M7 held, and no cell was added,
moved, removed or resized. ``nets_rerouted`` is 24 against the edit's 23 nets, and we have not
found which net sign-off counts beyond them. ``equiv`` against the resynthesised RTL passed, but
``rtl`` failed:

.. code-block:: text

   fail registers: 16 of 6000 registers' next states differ from the RTL: u_csr.axil_rdata[1],
        u_trk.ack_req_valid, u_csr.cfg_holefill_en, u_in.ack_used[0], u_in.ack_used[1] and 11 more
   note: 5 registers of the RTL have no partner: u_trk.upd_count[3..0], u_trk.upd_credit
   note: 5 registers of the final netlist have no partner: u_trk.ack_credit_free, u_trk.state_word[24..27]

eco2's ``rtl`` check pairs these registers, so the pairing is lost in eco3's edit.
``u_csr.cfg_holefill_en`` is itself among the 16. The edit names the spare flop's QN net after the
RTL register so that ``equiv`` can pair it, but QN carries the inverted bit, and we take it that
``rtl`` pairs by that name with the true polarity, so every register in the bit's fan-out reads
as different. A flop that stores the inverted bit, so that QN is the true one, would test that.
Not tried.

Not run to the end in R27: the own checks, views and hand-off of eco1, eco2 and eco3 (only the
four-state runs of eco1 and eco2 finished, and passed), and ``--record``. The base's own checks
all passed: four-state, scan shift through 16 chains and 6,006 flops, own figures, views and views
at a top.
