R24: reading a routed database back into the detailed router
=============================================================

Every ECO takes all signal wires off and routes the block again, because the plan said that the
router reads a routed database's own wires back with about 548,000 false M3 markers. That full
reroute is what moved eco1's untouched ``place7885`` net by 1.4 fF in release 1.0. We ran
``detailed_route`` (the layers of ``flow/route.tcl``, 4 threads, one session at a time) directly
on copies of R21's base databases to find where those markers come from. The runs went beside
the release build R23, under a memory guard that stopped our own session when free memory fell
below 6 GB.

.. list-table::
   :header-rows: 1

   * - Input
     - Markers after iteration 0
     - Notes
   * - ``route/rob.odb``, before closure and fill
     - 280 (Metal Spacing, M1 164, M2 116)
     - the same 280 after iteration 1; wires unchanged
   * - ``final/rob.odb``, after fill
     - 212 (Metal Spacing, M1 94, M2 118)
     - wires unchanged
   * - ``route/rob.odb`` after ``extract_parasitics``
     - 549,852 at 30%, 1,374,609 at 100%
     - then 890 broken nets, 5,682 pins not visited, crash (signal 11)
   * - ``final/rob.odb``, rules off the 64 clock nets with a CTS non-default rule
     - 0
     - every net's shapes as they were
   * - ``final/rob.odb``, wires off 155 signal nets, the rest kept
     - 320, then 212 after iteration 1
     - 38,635 of 38,638 kept signal nets came out unchanged

So the large count comes from ``extract_parasitics``, which ``flow/closure_eco.tcl`` runs at its
start, and which was in the session where R14 tried to route only the changed nets. Extraction
keeps the geometry but rewrites every net's wire as chained paths (778,645 DEF routing statements
become 97,591), drops all 60,365 router patches and leaves 239 zero-length segments:

.. code-block:: text

   Completing 100% with 1374609 violations.
   Error: net13968 2 pin not visited #guides = 15                  (5,682 lines)
   Error: checkConnectivity break, net dma_data[76]                 (890 lines)
   Command terminated by signal 11

A database that was never extracted reads back with only the 212 to 280 spacing markers. None
is on M3 and 2 of the 212 lie within 50 nm of a patch. Each involves one of the 64 clock nets
with a non-default rule (36 nm spacing on M1 to M3), and 211 of 212 lie within 60 nm of a TAPER
point of that net's pin-access shapes, mostly against a rail (27 nm to VSS on M2, for example).
The router writes those shapes back without the TAPER keyword, so we infer that it reads them
without the taper and holds them to the rule's spacing. Sign-off holds these nets to the LEF's
18 nm. ``-clean_patches`` was started on the original route and stopped at 40%, since the
patches were not the cause.

Fix, not made in release 1.1
-----------------------------

An ECO can keep the wires of every net that it does not change if its reroute reads a database
that was never extracted and the clock nets' rules are off during the route and put back after.
``flow/eco.tcl`` does not extract, so its database qualifies; ``flow/closure_eco.tcl`` would read
the routed database again in a session of its own, as ``flow/eco_route.tcl`` already does. Keeping
wires saves about a third of the router's time, since iterations 0 and 1 still visit the whole
block (about 11 minutes each at 4 threads).

Not checked
-----------

- A kept-wire reroute run to the router's end. The run with 155 nets off was limited to two
  iterations, and its repeat without the clock rules was stopped by the memory guard at 80% of
  iteration 0 (94 markers, all from the rerouted nets).
- Timing of a kept-wire ECO against the full reroute.
- Marker classes after extraction, since the router crashed before writing its report.
- Putting the clock rules back after a reroute, and what sign-off's routing and frozen clock
  checks make of the result.

Scripts, logs and marker reports of these runs stayed in the scratch folder of the machine they
ran on and are not in the repository.
