R6: global route and repair
===========================

``global_route -congestion_iterations 50`` on the R5 database, timing with global-route
parasitics, repair, and an incremental reroute.

.. code-block:: text

   M3              562324        226652           40.31%             0 /  0 /  0
   Total          2616329        617207           23.59%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -66.0 ps
     - -7.1 ps (TNS -8.7)
   * - Hold WNS at FF
     - -22.7 ps
     - -1.8 ps
   * - Utilization
     -
     - 53.1%
   * - SLVT share
     -
     - 4.8%

The worst setup path is the window loop, ``u_trk.rdq_match_1`` to ``u_trk.bitmap_write[8]``
(``r06_global_route_worst_path.txt``). Next is ``dma_ready`` into the DMA skid's head register
at -0.5 ps: the 520 ps budget leaves 358 ps for a fan-out to 576 flops. The worst hold path at
FF is ``fab_tdata[463]`` into ``u_in.stg_wr_data[463]``. The incremental reroute after repair
printed no congestion table, so the absence of overflow after repair rests on its finishing
without an error. We started detailed routing at -7.1 ps, inside the 50 ps that the flow allows
for it, and leave the rest to the ECO stage on the routed database.
