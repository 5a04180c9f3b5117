R2: placement at the specification's clock
==========================================

``make place`` on the full RTL: floorplan sized from the synthesized area at 48%, grid,
global placement (timing and routability driven), repair_design and detailed placement.

.. code-block:: text

   stage place
   setup_wns_ps 0.2
   setup_tns_ps 0.0
   hold_wns_ps 14.3
   cells 33240
   core_um 130.680 x 157.680
   utilization_pct 49.8
   slvt_cells 583 (1.8%)

The worst path (``r02_place_worst_path.txt``) runs from the ACK request register
``u_trk.ack_req_psn`` into the encoder's EDGE stage (``u_sack.edge_block_starts``). The window
loop, from ``u_trk.rdq_match_1`` through the forwarding select's buffer tree, the classification
and the advance into the state write register, is within a few picoseconds of it. An earlier RTL missed by 110 ps from the staging macro read to
``dma_addr``, because ABC turns the 64-bit address add into a long OR chain. The placement
side now precomputes address flags when the beat is written, and that path has 98 ps of
slack.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst path
   * - first placement
     - -11.8
     - staging read to ``dma_addr``
   * - R2
     - +0.2
     - ACK request to EDGE stage

We set the target for this stage at -47 ps, 5% of the period. Global routing after placement
(``r02_place_congestion.txt``) shows no overflow on any layer and 39.7% use of M3, the busiest.
The core was frozen at this outline: the synthesized area of a later RTL gave 131.76 x
158.76 um, where the grid could not close its M2 rails under the staging row (PDN-0179). Not checked here: hold with a real tree,
shift mode, and congestion after detailed routing.
