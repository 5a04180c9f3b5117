R26: release 1.1 rebuilt, and ECOs that keep their wires
==========================================================

R23's reports were not at hand, so release 1.1 was rebuilt at e562817 in a clone beside the
locked limits (``make -j2 eco`` from an empty ``build/``, 8 threads). Its eco2 route was killed
once by the kernel for want of memory, while two other routes ran, and went through when run
again. ``signoff run --only frozen`` on each ECO revision gave release 1.1's figures:

.. list-table::
   :header-rows: 1

   * - Revision
     - Nets the patch touched
     - Cells added / removed / moved
     - ``nets_rerouted``
   * - ``rob_eco1``
     - 166
     - 70 / 54 / 1
     - 20,289
   * - ``rob_eco2``
     - 71
     - 16 / 7 / 0
     - 20,322

Every ECO took all signal wires off, so about half of the block's nets came back with other
wires.

Kept wires
----------

The fix that R24 found was then built and tried on this rebuild's databases, one trial at a
time at 8 threads. ``flow/reroute.tcl`` takes the wires off only the nets whose pins changed or
that touch a new, moved or resized cell, and gives every other net its own guides back.
``flow/eco_route.tcl`` takes the non-default rules off the 64 clock nets for the detailed route
and puts them back after it. The database that is rerouted was never extracted.

.. list-table:: eco1 on the rebuilt base
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Kept wires
   * - Nets that lost their wires
     - every signal net
     - 42, and 70 new nets
   * - Router markers by iteration
     - 0 at the end
     - 504, 24, 13, 0
   * - Route time
     - not measured
     - 680 s, 15.7 GB peak
   * - Nets whose wires differ (``scripts/compare_wires``)
     - 20,174
     - 50 (41 rerouted, 9 neighbours)
   * - Sign-off ``nets_rerouted`` (``frozen`` 7 of 7, ``routing`` 6 of 6)
     - 20,289
     - 235

Sign-off counts more nets than ``compare_wires`` finds changed. The router writes the clock
nets back without their TAPER keywords when their rules are off, and we take it that
``nets_rerouted`` counts those encodings too.

Closure ECO reading
-------------------

The closure ECO now extracts the routed database in a session that saves no database, and
repairs in another session that reads that SPEF for each corner with ``scan_en`` held low.
On this rebuild's base final database that reading and sign-off's ``slack`` agree:

.. code-block:: text

                   closure reading   sign-off
   setup SS             +5.28         +5.009   (out_data[358])
   hold SS              +4.86         +4.794   (stg_wr_data[200])
   hold FF              +4.46         +4.463   (u_csr.write_address[8])

Its repair first crashed in the global router, as in R18, until repair was told that the design
is not routed (see R25). Two closure trials on the rebuilt routed database then rerouted 273 and
275 nets, with 0 markers after five iterations, and hold stayed within 0.1 ps of the repair's
estimate after the route. Setup fell about 14 ps from the repair's +10.1 ps on the
``dma_ready`` fan-out, which the threshold swaps take up.

Not checked here: eco2 with kept wires on this rebuild, and the trials' databases through fill
and a full sign-off. Both were done on the spared base (R27).
