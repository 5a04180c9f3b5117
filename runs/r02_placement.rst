R2: placement at the specification's clock
==========================================

``make place`` on the full RTL: floorplan sized from the synthesized area at 48%, grid,
global placement (timing and routability driven), repair_design and detailed placement.

.. code-block:: text

   stage place
   setup_wns_ps -0.9
   setup_tns_ps -1.4
   hold_wns_ps 14.4
   core_um 130.680 x 157.680
   utilization_pct 49.2
   slvt_cells 595 (1.9%)

The worst path (``r02_place_worst_path.txt``) is the window loop, from ``u_trk.rdq_match_1``
through the forwarding select's buffer tree, the classification and the advance, into the
state write register. An earlier RTL missed by 110 ps from the staging macro read to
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
     - -0.9
     - window loop

The issue's target for this stage is -47 ps, 5% of the period. Global-route estimates show
no overflow and 37% use of M3, the busiest layer. Not checked here: hold with a real tree,
shift mode, and congestion after detailed routing.
