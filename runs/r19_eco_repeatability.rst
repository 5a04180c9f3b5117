R19: the ECO stage repeats
==========================

eco1 on R16's base (byte for byte R17's) and one patched netlist gave setup +2.1 and hold +1.5 ps
in one checkout and +3.6 and +2.1 ps in another. We ran the eco1 stage of 1ec1c0f again in two
fresh checkouts at different paths (``/var/cache/c1a`` and a longer one), on R17's base database
and eco1 netlist, with the DEF and the guides written just before ``detailed_route``.

Cause
-----

The router's input was the same in both: the DEF and the guide file were byte for byte equal, so
the patch, its placement, repair and global route repeat. The router's second track assignment
pass was not:

.. list-table::
   :header-rows: 1

   * - Run
     - Second track assignment (DRT-0186)
     - Router markers after the first pass
   * - R17's checkout
     - 21,009 vertical, 32,409 horizontal wires
     - 11,904
   * - earlier trial checkout (R16 base)
     - 21,020 vertical, 32,442 horizontal
     - 11,857
   * - first checkout, this run
     - 21,009 vertical, 32,409 horizontal
     - 11,904
   * - second checkout, longer path
     - 21,048 vertical, 32,509 horizontal
     - 11,836

The thread count was pinned at 8 in all of them. The detailed route ran at the end of the ECO's
long session, after the netlist parse, the patch, repair and a global route, so the router's
objects sit wherever that session's heap put them, and the working directory's length is one of
the things that shifts it. The base's own route, which starts in a fresh session from a saved
database, came out byte for byte equal in R15, R16 and R17 in three checkouts. So we saved the
ECO's database with its guides just before the router and routed it in a fresh session: three
fresh sessions at three paths gave the same track assignment (21,060 and 32,503 wires).

We also found one address-ordered list in ``flow/eco.tcl``: the nets whose dead drivers start the
sweep were sorted as object handles. It didn't change this patch (the DEFs matched), but the
order of the removals sets the ids that later cells take, so it is now sorted by name.

Fix
---

``flow/eco.tcl`` and the closure ECO now end by taking the wires off and writing
``eco_guides.odb``. ``flow/eco_route.tcl`` routes it in a session of its own, adds the fill where
the stage is an ECO revision, and writes ``eco.odb``. eco1 with the scripts of f932f98 and ed343e4, in two checkouts
at different paths (``/var/cache/c1n-a`` and ``/var/cache/c1n-second-checkout-at-another-path/rob``):

.. code-block:: text

   eco_guides.odb, eco.odb, rob.odb, rob.def, rob.v, swaps.txt      equal in both checkouts
   rob.odb SHA-256 ab8154e7247ac09c...                              both
   [INFO DRT-0186] Done with 20966 vertical wires ... 32437 horizontal wires   both
   before setup_wns_ps -9.1 hold_wns_ps 2.7                          closure, both
   after setup_wns_ps 1.0 hold_wns_ps 3.2 ... hold_swaps 1           closure, both

The eco1 patch is unchanged: 50 cone cells, 70 added, 54 removed, 1 moved, 3 resized.

Not checked
-----------

Two checkouts are not three runs, and eco2 and the base's closure ECO were not repeated here; the
release run (R20) builds all three from one commit. The setup figure above is the flow's own
(within 0.3 ps of sign-off's, R18) and was not signed off in this run.
