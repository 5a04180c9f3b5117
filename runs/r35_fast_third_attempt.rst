R35: rob_fast, third attempt
============================

The third attempt starts from R32's timing patch (commit b234894, the netlist and placement of
R34) with the tree stage changed in two ways, each from R34's sign-off:

- The skid heads keep one late clock buffer, and a leaf group whose latest register lands more
  than 30 ps after the free mean takes a BUFx12f in place of the BUFx4. All 123 groups did, and
  the heads then sat 40.1 ps after the mean by the estimate (late derate, SS) against 49.1 ps in
  R34, which sign-off read as 44.0 ps against its 41.65 ps bar.
- The tree stage's repair halves the slew limit (``CTS_REPAIR_SLEW_MARGIN`` of 50), to split nets
  like R34's ``place11370`` before routing.

.. list-table::
   :header-rows: 1

   * - Point
     - R34
     - R35
   * - Tree stage WNS / TNS (ps)
     - -1.1 / -1.6
     - -5.2 / -122.8
   * - ``dma_ready`` after the tree, ``make fast-classes`` (ps)
     - +23.5
     - +13.9
   * - Global route WNS without ``scan_en`` (ps)
     - -14.2
     - -25.4
   * - Heads after the mean, tree stage estimate (ps)
     - 49.1
     - 40.1

With less late clock, ``dma_ready`` into the heads is 11 ps worse at global route, as expected.
Detailed route ended with no marker. Before the closure ECO the routed block read -23.7 ps of setup
and -6.8 and -6.9 ps of hold (SS, FF). The closure ECO's repair reached -6.4 ps of setup on its
own estimate, on ``dma_ready`` again, and after its route and the swaps the block read -31.8 ps
(TNS -2,935 ps, hold +6.5 and +5.4 ps), every path under 0 from ``dma_ready``. The run was in its
second closure round when this record was committed, so its final figures and sign-off are not
recorded. R34's second round gained 8.9 ps, which would leave this attempt well short as well.
