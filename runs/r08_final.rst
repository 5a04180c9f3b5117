R8: fill, extraction and GDS of the routed base
===============================================

``make gds`` on the R7 database: filler cells of the three flavours in every row, the final
database, DEF and netlist, parasitics extracted with the platform's RCX rules, timing at SS
and FF with the SDC sourced after the tree, and the GDS streamed by KLayout with the platform's
layer map (the fakeregfile macros stay empty cells). The cell counts and utilization in
``r08_final_summary.txt`` include the 513,046 filler cells.

.. code-block:: text

   setup_wns_ps_ss 0.8
   hold_wns_ps_ss -9.8
   setup_wns_ps_ff 147.8
   hold_wns_ps_ff -7.1

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (global route)
     - R8 (extracted)
   * - Setup WNS at SS
     - -7.1 ps
     - +0.8 ps
   * - Hold WNS at SS
     - +1.0 ps
     - -9.8 ps
   * - Hold WNS at FF
     - -1.8 ps
     - -7.1 ps

Setup is met on extracted parasitics; the worst path is still the window loop
(``u_trk.rdq_match_1`` to ``u_trk.bitmap_write[11]``). Hold fails on the fabric input ports: the
worst path runs from ``fab_tdata[228]`` into ``u_in.stg_wr_data[228]``
(``r08_final_worst_hold_ss.txt``). The input delay's minimum is 0 ps from the mean clock
arrival, so a port flop whose clock arrives later than the mean needs delay on its data pin. We
plan to fix these by an ECO stage on this database (hold buffers on the flagged port paths only)
rather than by another full route.

These figures are the flow's own. ``signoff run`` on this database was started for the timing
and layout groups only and had not finished when this record was written.
