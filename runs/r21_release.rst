R21: release build of all three revisions in one make
=====================================================

A fresh clone of 97b12d7 at ``/work/rob-release2``, beside the locked limits, with ``build/``
linked to an empty folder. One command, with no ``SIGNOFF_FLAGS``::

    make -j2 signoff

It started at 20:55:38 and ended at 00:15:02 with exit status 0, after 3 h 19 min 23 s
(20.0 h of user time, 633% of one core on average, 17.0 GB peak resident set). It built
synthesis to GDS and views of the base, both ECO revisions, ran ``signoff run`` on all three,
every own check on each revision, and the three hand-off folders. Nothing was kept from an
earlier build, and no stamp was written by hand.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS lock 2 of 2; PASS goals 6 of 6 (die_area_um2 21870); PASS record 20 of 20
     setup_slack_ns=0.003172 hold_slack_ns=0.003637 power_mw=210.95
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     PASS frozen 7 of 7; PASS goals 7 of 7; PASS record 21 of 21
     setup_slack_ns=0.00092 hold_slack_ns=0.002847 power_mw=211.23 eco_cells=71
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     PASS frozen 7 of 7; PASS goals 7 of 7; PASS record 21 of 21
     setup_slack_ns=0.003783 hold_slack_ns=0.003464 power_mw=211.24 eco_cells=16

``record`` compares each run's figures with ``runs/signoff.csv`` as R20 wrote it, and every
figure came out equal. The per-check lines are in ``r21_signoff.txt``. After the make,
``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` ran on each
revision, one at a time:

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (00:15 to 00:29)
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults      (00:29 to 00:44)
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults      (00:44 to 00:57)

.. list-table::
   :header-rows: 1

   * - Figure
     - rob
     - rob_eco1
     - rob_eco2
   * - Setup WNS, sign-off (ps)
     - +3.2
     - +0.9
     - +3.8
   * - Hold WNS, sign-off (ps)
     - +3.6
     - +2.8
     - +3.5
   * - Power at TT (mW)
     - 210.95
     - 211.23
     - 211.24
   * - Own checks
     - 4 of 4 pass
     - 5 of 5 pass
     - 5 of 5 pass
   * - Hand-off
     - ``HANDOFF PASS``, 30 files
     - ``HANDOFF PASS``, 30 files
     - ``HANDOFF PASS``, 30 files

Repeat of R20
-------------

R20 built the same inputs (ebc0491, whose flow files equal 97b12d7's) in another checkout,
``/work/rob-release``, in three invocations. Every database, netlist, Liberty view and LEF of
the two builds is byte for byte equal: 38 files, from ``flow/synth/rob.v`` through the base's
closure and final databases to both ECO revisions' ``final/rob.odb``. The ten SPEF files differ
only in their ``*DATE`` line, and the GDS files only in the date fields of the library and cell
records (1 BGNLIB and 178 BGNSTR records in the base, 181 in eco1, same length). So eco2, whose
repeat had rested on eco1's in R19, has now been built twice at two paths with the same result,
and the picture ``doc/images/layout.png`` (the base's ``final_cells.png``) is the same file in
both runs.

eco1's setup margin
-------------------

eco1 signs off with 0.9 ps of setup where the base has 3.2 ps. The worst path is the same in
both, from the ``dma_ready`` input through the DMA skid buffer's enable tree to
``u_plc.u_dma_skid.out_data[186]``. Before its threshold swaps the eco1 closure reads +1.0 ps
on it, against +3.7 ps in the base's final report:

.. code-block:: text

   base final                                   eco1 closure, before swaps
   6 24.1 16.6 25.3 1012.8 v place7885/Y (BUFx10_ASAP7_75t_SL)    6 25.5 17.5 25.6 1013.9 v place7885/Y
   4 10.2 20.3 76.2 1089.0 v place7884/Y (BUFx12f_ASAP7_75t_SL)   4 10.3 20.6 77.9 1091.7 v place7884/Y
   ...                                 slack 3.7                  ...                      slack 1.0

The ECO stage takes every signal wire off and routes the whole block again, with the untouched
nets on their old guides (``flow/reroute.tcl``). ``place7885``'s net is not one that eco1
changed, but its new detailed route carries 1.4 fF more, and the path loses 2.7 ps. Every
logic cell on it is already SLVT, and the swap step leaves flops alone, so it has nothing to
swap and stops at +1.0 ps, short of its 3 ps aim. Only a resize, a buffer or a route held to
the base's wires would win the margin back. None was tried, because the release inputs were
fixed before this was traced.

Views against a top
-------------------

``scripts/check_views_top`` (added after this commit, at e6c7689) ran on the three hand-off
folders of this run. It fails at every corner of every revision, exactly as on R20's views:

.. code-block:: text

   rob:      CHECK-VIEWS-TOP FAIL: 6492 port checks where the view is more than 5 ps optimistic ...
   rob_eco1: CHECK-VIEWS-TOP FAIL: 6494 port checks ...
   rob_eco2: CHECK-VIEWS-TOP FAIL: 6496 port checks ...
   worst at SS (base): setup +34.5 ps at fab_tdata[27], hold +152.6 ps at axil_awready

``write_timing_model`` writes one table for each clock-to-output arc, from the longest path,
so output hold at the top is read from that path, and the input constraints carry no OCV.
The views are therefore fit for setup budgeting with margin, and not for hold. The hand-off's
netlist and SPEF must be used for timing across the block's ports, as the integration notes
now say under Hand-off views.

Not checked
-----------

DRC judges sampled windows. The make's sign-off runs and the release runs each drew the same 48
of the 238 windows for a revision. The views were not regenerated or corrected.
