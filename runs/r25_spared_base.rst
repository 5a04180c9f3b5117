R25: the base with spare cells
===============================

The first build of the base with spare cells, from global placement to GDS, at ae6dd94 with the
closure ECO of release 1.1. Synthesis, floorplan and grid were the release 1.1 rebuild's (R26),
whose stamps matched. 8 threads, one stage at a time.

Spares
------

``flow/spares.tcl`` runs after global placement and before the scan chains are stitched. It
placed 60 clusters, 48 on the 15 um grid and 12 around the three dense regions:

.. code-block:: text

   Spare region u_trk.upd_*: 12 cells, centre 39.44 95.91 um
   Spare region u_csr.*: 152 cells, centre 52.57 121.23 um
   Spare region u_stat.*: 230 cells, centre 50.25 112.75 um
   Spares: 60 clusters, 1320 cells
   Chain 15: 156 flops

That is 1,200 gates, 60 tie cells and 60 flops (4 on ``reg_clk``, on chain 15), 150.5 um2 or
0.73% of the core. ``check_floorplan`` passed 67 of 67 at global placement with the spare flops
on their chains. On the placed database sign-off's ``equiv``, ``structure`` and ``crossings``
passed with the spares in, so the tied flops and open gates need no listing.

Two faults
----------

The closure ECO's ``repair_timing -setup`` stopped twice with signal 11, first in buffer removal
(``UnbufferMove`` to ``makeBufferedNet``), then with buffer removal skipped in
``GlobalRouter::addDirtyNet`` under a threshold swap. Release 1.1's base never hit it. On a
database where every net is routed the resizer estimates changed nets from global routes and
keeps the router's callbacks live. The closure ECO now tells repair that the design is not
routed and estimates from placement, with buffer removal still skipped. The third attempt ran
through.

The first sign-off found 2,520 supply pins on no net, all on the 1,260 ``dont_touch`` spare
gates and tie cells, because ``global_connect`` passes over ``dont_touch`` instances (the
spare flops are not ``dont_touch`` and were joined). ``grid`` failed and ``ir`` could not run.
The final stage now lifts the flag around ``global_connect``. After that change ``grid`` passed
7 of 7 on the rebuilt final database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (release 1.1)
     - R25
   * - Sign-off setup WNS
     - +5.0 ps
     - +6.0 ps
   * - Sign-off hold WNS
     - +4.5 ps
     - +3.8 ps
   * - Power at TT
     - 210.95 mW
     - 211.07 mW
   * - Cell area (sign-off)
     - 5,194.5 um2
     - 5,380.9 um2
   * - Checks failed
     - none
     - grid, ir (supply pins), record (cell area moved 3.6%)

Every other check passed, ``drc``, ``lvs``, ``equiv``, ``gatesim`` and ``mutants`` among them.
That sign-off read the first final database, before the supply fix, and the later part of the
run read the rebuilt one, so its figures stand for R25 only as a trial.

Clock gates
-----------

The tree stage moved two of the SACK queue's gates (``gen_entry[0]`` and ``[1]``, 11 and 13 ps
ahead of the free mean at the tree stage) to ``clknet_1_0_0_clk_regs``. ``scripts/clock_spread.tcl``
on the final database at SS, against the release 1.1 rebuild:

.. code-block:: text

   release 1.1  q0.0 343.9  q0.01 378.4  q0.5 399.4  q0.99 435.0  earliest_2pct u_plc.u_dma_skid 86 u_sack.u_queue 34
   R25          q0.0 331.9  q0.01 372.0  q0.5 404.6  q0.99 424.1  earliest_2pct u_plc.u_dma_skid 121

The SACK queue has left the earliest 2%. The DMA skid's spare-entry gate read 383.9 ps at the
tree stage against a free mean of 383.5 ps, so it was not moved, and on the routed block its
registers still lead the first percentile by up to 40 ps. The estimate at the tree stage does
not see that lead, and a move decided on routed arrivals would reroute clock nets after the
closure, which we did not try.
