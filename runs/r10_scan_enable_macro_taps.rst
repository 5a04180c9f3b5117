R10: scan-enable tree, measured macro feeds and a 15 ps hold margin
===================================================================

``make gds`` at commit fdbe24f on a new machine, from synthesis. Three changes against R5 to R8.
The flow stages time func with ``scan_en`` free and give it the scan input budget, so that
placement repair builds its tree. Each macro clock tap takes the feed, from its nearest leaf up
towards the root, that brings its pins nearest 50 ps ahead of the register mean, through a feeder
buffer where that feed is driven far away. The hold margin went from 5 to 15 ps to cover the
6 to 10 ps that extraction took off the port paths in R8.

.. code-block:: text

   target 335.7 ps (free register mean 385.7 ps less 50 ps)
   u_plc.u_stg_0.u_macro        feed clk_regs                             wclk 342.2 ps
   u_trk.u_bm_6.u_macro         feed clknet_1_0_0_clk_regs                wclk 376.5 ps
   [INFO RSZ-0032] Inserted 4035 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 to R8
     - R10
   * - scan_en net
     - 5,967 pins on the port buffer
     - buffered by placement repair (14 loads on the port buffer)
   * - Staging macro wclk against the register mean at SS
     - 33 to 103 ps late
     - 24 to 72 ps early (clock tree stage)
   * - Hold buffers at the clock tree stage
     - 2,118
     - 4,035
   * - clk register spread at SS, clock tree / global route
     - 58.5 ps / not taken
     - 68.1 / 85.7 ps
   * - Setup WNS at SS, global route after repair
     - -7.1 ps
     - -32.5 ps (TNS -847)
   * - Setup WNS at SS, extracted after detailed route
     - +0.8 ps (R8)
     - -8.0 ps
   * - Router markers
     - 0
     - 0 (26 minutes at 8 threads)

The macro feeds work. The hold margin does not: with ``scan_en`` free the shift paths are timed
too, and a 15 ps margin on every one of them roughly doubled the hold buffers. The worst setup path
at global route is the window loop again, ``u_trk.rdq_match_1`` to ``u_trk.state_word[1]``, with
the launch clock at 436 ps and the capture at 376 ps (``r10_global_route_worst_path.txt``). We
went back to a 5 ps margin for the next run and left the residue on the port paths to the closure
stage, which repairs on extracted parasitics.

The first closure stage on this database stopped in setup repair with RSZ-0074, because
rebuffering reads global routes that the routed database does not have for every net. Setup is
now repaired there by sizing and Vt swaps only.

The ECO stage was tried on this database after fill, as a measure of its cost: eco1 added 70 cells,
removed 55 dead ones, moved 1 and resized 3, and its full reroute ended with 0 router markers.
Its timing was read only on global-route parasitics (-138.4 ps at SS), and it was not signed off.
