R14: clean-checkout rebuild and the first closure ECO
=====================================================

``make signoff`` in a fresh clone of commit 4940127, with ``build/`` empty, and then the same
clone pulled to 48560de, which put the closure ECO (``flow/closure_eco.tcl``) ahead of the
threshold swaps. Synthesis to detailed routing ran once, at 8 threads.

Rebuild
-------

Every stage up to detailed routing repeated R12: the clock tree and global route summaries are
byte for byte those of R12, and detailed routing again ended with 0 violations. Synthesis took
33 seconds, the clock tree stage 20 minutes and detailed routing 28 minutes.

The first closure ECO
---------------------

.. code-block:: text

   before setup_wns_ps -20.4 hold_wns_ps -5.3 slew_violations 40 cap_violations 0
   repaired (estimated wires on changed nets) setup_wns_ps -20.4 hold_wns_ps 3.0 slew_violations 0
   cells_added 71 cells_moved 0 nets_on_new_guides 142 nets_on_kept_guides 39427
   router_drc_markers 0
   after setup_wns_ps -27.6 hold_wns_ps -1.7 slew_violations 0 cap_violations 0
   (threshold swaps) after setup_wns_ps -1.6 hold_wns_ps 1.2 ... hold_swaps 1
   [ERROR DPL-0033] detailed placement checks failed.    (fill, final stage)
    place10422 (BUFx12f_ASAP7_75t_SL) overlaps _43430_ (NOR3x1_ASAP7_75t_R)

The repair of slew (2 buffers) and hold (69 buffers, 3 ps margin) took the estimated hold from
-5.3 to +3.0 ps and removed the 40 slew misses. A first attempt to route only the 142 changed nets
failed: the detailed router read the routed database's own wires back with 548,370 markers on M3
in its first pass, at its small patches, whether the other nets kept their guides or not. Taking
every signal wire off and keeping the routed database's guides for the 39,427 nets that the ECO
left alone routed clean in about 25 minutes, but moved the worst setup path by 7.2 ps and the worst
hold path by 4.7 ps. Then the swap repair took one buffer from BUFx6f to BUFx12f, a size change
that the stage is meant to exclude, and fill stopped on the overlap.

That led to commit d3bbe08: the closure ECO repairs setup too, by sizing and buffers with a 10 ps
margin, and hold with a 6 ps margin, to cover the reroute's movement; the threshold swaps keep every
cell's starting size.

The second closure ECO
----------------------

The same clone at 429caee, ``make -j2 signoff`` from the closure stage on:

.. code-block:: text

   before setup_wns_ps -20.4 hold_wns_ps -5.3 slew_violations 40 cap_violations 0
   repaired (estimated wires on changed nets) setup_wns_ps 10.0 hold_wns_ps 6.0 slew_violations 0
   [INFO RSZ-0051] Resized 106 instances: 17 up, 0 up match, 0 down, 89 VT
   [INFO RSZ-0049] Cloned 13 instances.
   [INFO RSZ-0032] Inserted 237 hold buffers.
   cells_added 253 cells_moved 6 nets_on_new_guides 532 nets_on_kept_guides 39219
   router_drc_markers 0
   after setup_wns_ps -42.6 hold_wns_ps 1.3 slew_violations 0 cap_violations 0
   (threshold swaps) after setup_wns_ps -5.4 hold_wns_ps 1.3 ... hold_swaps 0
   (final) setup_wns_ps_ss -5.4 setup_tns_ps_ss -5.4 hold_wns_ps_ss 1.7 hold_wns_ps_ff 1.3

The reroute put a 112.8 ps wire on a cloned BUFx4 on the ``dma_ready`` fanout into the DMA skid,
so the setup repair's estimate of +10 ps became -42.6 ps; nine threshold swaps (three of them
size changes by the swap move, kept at their starting size) took it to -5.4 ps on
one endpoint, by the flow's own extraction. ``signoff run signoff/rob.toml`` on that database:

.. code-block:: text

   OPEN  slack        40 of 42 items passed
           fail hold/func/SS: -0.000601 ns (at least 0), fab_tdata[131] to u_in.stg_wr_data[131]; 1 of 14192 endpoints
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row rob:electrical:slew/*: remove the row
   FAIL  routing      fail rules/Min_Area/M2: 14793 ... Corner_Spacing/M3: 2095 ...
   FAIL  lvs          fail gds/wires: 336312 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          (the same GDS faults)
   SIGNOFF FAIL rob (not signed off): 23 passed; failed: routing, drc, lvs, electrical; open: slack

Setup passed in both modes at every corner in signoff, where the flow read -5.4 ps on the
``dma_ready`` input path. Hold missed by 0.6 ps on one fabric port path at SS, and the
scan-enable slew miss was gone. The routing faults came from the closure ECO writing its database
after ``extract_parasitics``, which drops the router's patches; the eco1 trial above, whose stage
writes before any extraction, passed ``signoff run signoff/rob_eco1.toml --only routing`` (6 of 6).
The GDS was still the first attempt's: its DEF has no recipe, and under ``-j2`` make did not remake
the GDS after the final stage. Commit 8b3ef32 fixes both, and changes no timing, so the hold row in
``signoff/pending`` names the 0.6 ps miss.

ECO reroute on kept guides, trial on the R12 database
------------------------------------------------------

``make -o build/flow/final/rob.odb eco1`` with the kept-guide reroute, then
``flow/closure.tcl`` and ``flow/closure_apply.tcl`` on its result by hand, and ``signoff run
signoff/rob_eco1.toml --only slack,electrical,frozen``:

.. code-block:: text

   cells_added 70  cells_removed 54  cells_moved 1  cells_resized 3  nets_touched 166
   Reroute: 166 changed nets on new guides, 39402 nets on the routed database's guides
   [INFO DRT-0199]   Number of violations = 0.
   PASS  frozen       5 of 5 items passed
   FAIL  slack        fail setup/func/SS: -0.00157 ns, u_trk.rdq_match_1 to u_trk.bitmap_write[1]
                      fail hold/func/FF: -0.002808 ns, u_in.stg_wr_data[503] to u_stg_7 wdata_in[55]
   FAIL  electrical   fail slew/func/FF: 31 pins over; worst u_cpl.u_cpl_skid.spare_data[11] SE 0.328 ns
   (threshold swaps on the eco1 database)
   before setup_wns_ps -1.6 hold_wns_ps -2.8 ... slew_violations 31
   after setup_wns_ps 1.4 hold_wns_ps -2.8 ... slew_violations 31 hold_swaps 2

Against the base's +2.8 ps in R13, the kept-guide reroute moved setup by 4.4 ps, where the R10
trial's reroute from new guides had moved the window loop by about 20 ps. The hold and slew misses
are the base's own (R13). Seven threshold swaps took the revision's setup to +1.4 ps, which is why
each ECO revision now ends with the same swap stage as the base.

Register clock spread, traced on the R12 database
--------------------------------------------------

``scripts/clock_spread.tcl`` on the R12 final database at SS (``r14_clock_spread_r12.txt``):

.. code-block:: text

   registers 5950
   arrival_ps_q0.0 343.8   q0.01 378.1   q0.5 399.4   q0.99 435.4   q1.0 443.7
   earliest_2pct_groups u_plc.u_dma_skid 98 u_sack.u_queue 22
   latest_2pct_groups u_in.in_hdr 28 u_trk.rdq_above 21 u_trk.rdq_psn_bit 20 u_trk.bitmap_write 9 ...

Between the first and the 99th percentile the registers' arrivals lie within 57.3 ps, about R5's
58.5 ps. The 99.9 ps from end to end come from two groups. The earliest registers sit behind the
completion and DMA skids' spare-entry clock gates and the SACK queue's gates: the tree builder hung
those gates on the macro tree's leaf ``clkbuf_leaf_1_clk``, four buffers from the port, and that
tree by design runs about 50 ps ahead of the register tree, whose root sits behind three delay
buffers (``delaybuf_12`` to ``_14``). The earliest register is eight stages from the port. The
latest registers are leaves of the register tree in the tracker and the input header stage, eleven
stages from the port. The
gated groups are early by the macro lead, which eases hold into them and costs setup into them;
setup passes there in R13. Moving the gates onto the register tree is open.
