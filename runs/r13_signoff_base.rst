R13: complete sign-off of the routed base
=========================================

``signoff run signoff/rob.toml --record`` on the R12 database, every group, both modes, SS, TT and
FF on signoff's own extraction. It took 11 minutes and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 48 of the die's 238 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   OPEN  slack        38 of 42 items passed
           fail hold/func/FF: -0.002378 ns (at least 0), u_in.stg_wr_data[503]$_DFF_P_/QN to
                u_plc.u_stg_7.u_macro/wdata_in[55]; 11 of 14192 endpoints miss
           fail hold/func/SS: -0.00144 ns (at least 0), fab_tdata[244] to u_in.stg_wr_data[244]$_DFF_P_/D
   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 40 pins over; worst u_cpl.u_cpl_skid.spare_data[11]$_DFF_P_/SE 0.3323 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row rob:clocks:slew/*: remove the row
   SIGNOFF FAIL rob (not signed off): 25 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (R8 database)
     - R13 (R12 database)
   * - Setup WNS, both modes, all corners
     - +0.8 ps
     - +2.8 ps
   * - Hold WNS at SS / FF
     - -6.2 / -5.0 ps
     - -1.4 / -2.4 ps
   * - Worst clock-pin slew at TT
     - 78.7 ps
     - 39.0 ps
   * - Register clock skew (signoff)
     - not taken
     - 95.2 ps
   * - Port skew
     - not taken
     - 34.0 ps
   * - Static IR drop, worst rail
     - not run
     - 1.42% (9.9 mV)
   * - Power at TT on the workload
     - not run
     - 210.9 mW (187.7 mW macros)
   * - DRC, LVS, routing
     - routing only, passed
     - all pass

The clock slew row in ``signoff/pending`` was stale, since the clock-pin slew now passes, so it was
removed. A second run of the clocks, slack and electrical groups with the new pending list
(``--only``) gave clocks 16 of 16 and left slack and electrical open, so every item that fails in R13
now stands in ``signoff/pending``. A first run on this database, before the
closure stage wrote a swap list instead of a database, found 156 open nets and thousands of routing
markers (R12 gives the cause). The hold misses and the scan-enable branch stand in
``signoff/pending``. DRC ran on a sample of 48 windows, as the command does by default, so the rest
of the die was not checked by the deck. The macros' timing and power rest on typical-only views and
are estimates. The ECO revisions were not run on this database.
