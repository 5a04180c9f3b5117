R36: the skid's valid flags with the ready as last select
=========================================================

R34's worst path at sign-off ran from ``dma_ready`` through OR3, OR2 and INV into the DMA skid's
``spare_valid`` (-24.1 ps). The flag feeds the producer's ready, so its clock can't be moved late
like the heads'. Commit dbb6f95 forms both valid flags for ready high and for ready low, as the
timing patch already did for the head data, and lets the ready pick between them in ``rob_select``.
The new flags equal the old ones in every case, and the locked testbench, coverage (621 of 621
lines, 242 of 244 branches) and mutants (30 of 30, 20 of 20) pass on the patched sources.

The new netlist has 34,785 cells and 9,750.0 um2 after synthesis (35,363 and 9,800.0 um2 before),
and places at +0.5 ps with no negative slack (ideal clocks, SS). It was run with R35's tree stage
settings:

.. list-table::
   :header-rows: 1

   * - Point
     - R35 (no flag change)
     - R36
   * - Tree stage WNS / TNS (ps)
     - -5.2 / -122.8
     - -8.2 / -17.5 (``scan_en``), ``dma_ready`` -4.7
   * - Heads after the mean, tree stage estimate (ps)
     - 40.1
     - 34.0
   * - Global route, worst ``dma_ready`` path (ps)
     - -25.4 into a head
     - -19.9 into a head
   * - Global route, loop (ps)
     - n/a
     - -3.0

After the tree the flags' path reads +17.9 ps (``make fast-classes``), and at global route every
``dma_ready`` path left under 0 ends at a skid head. The heads are now what limits the port: their
late clock is held under the port skew bar, and their capture comes about 45 ps of OCV early
against the budget's reference. R36 was not routed.
