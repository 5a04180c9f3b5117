R23: release 1.1
================

A fresh clone of e562817 at ``/work/rob-release3``, beside the locked limits, with ``build/``
linked to an empty folder. One command, with no ``SIGNOFF_FLAGS``::

    make -j2 signoff

It started at 06:36:01 and ended at 09:33:02 with exit status 0, after 2 h 57 min 0 s (18.6 h of
user time, 669% of one core on average, 16.9 GB peak resident set). It built synthesis to GDS and
views of the base and both ECO revisions, ran ``signoff run`` on all three, every own check on
each revision (``check_views_top`` among them for the first time) and the three hand-off folders.
A study of the ECO's reroute (R24) ran beside it at 4 threads.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.005009 hold_slack_ns=0.004463 power_mw=210.95
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.003929 hold_slack_ns=0.004616 power_mw=211.23 eco_cells=71
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.005668 hold_slack_ns=0.004053 power_mw=211.24 eco_cells=16

``lock``, ``goals`` (die area 21,870 um2) and ``record`` passed on all three; ``record`` compared
with release 1.0's ``runs/signoff.csv``, within its 2% bar. Every own check passed on every
revision, and every hand-off folder was built (``HANDOFF PASS``, 33 files each, commit e562817
clean). After the make, ``signoff run --record`` and ``signoff run --release`` ran on each
revision, each with its own ``--out``, as listed under `Release runs`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - rob (R21)
     - rob (R23)
     - rob_eco1 (R21)
     - rob_eco1 (R23)
     - rob_eco2 (R21)
     - rob_eco2 (R23)
   * - Setup WNS, sign-off (ps)
     - +3.2
     - +5.0
     - +0.9
     - +3.9
     - +3.8
     - +5.7
   * - Hold WNS, sign-off (ps)
     - +3.6
     - +4.5
     - +2.8
     - +4.6
     - +3.5
     - +4.1
   * - Threshold swaps (of them flops)
     - 44 (0)
     - 53 (1)
     - 60 (0)
     - 60 (6)
     - 1 (0)
     - 1 (0)
   * - Power at TT (mW)
     - 210.95
     - 210.95
     - 211.23
     - 211.23
     - 211.24
     - 211.24

The setup and hold figures are the worst over both modes and SS, TT and FF.

What changed in the base
------------------------

The base's stages up to detailed routing repeated R21 byte for byte (floorplan to route were
compared). The closure stage changed in two ways, so the base's closure, fill and GDS differ
from release 1.0:

- Its margins went from 3 to 4 ps. The swaps read up to 0.4 ps more hold slack than sign-off
  (eco1's ``fab_tdata[200]`` input path, 3.2 against 2.8 ps in a trial on R21's eco1), so 3 ps at
  the swaps did not give 3 ps at sign-off. The derivation in the plan is corrected.
- When the logic of a path still under the setup margin is all SLVT, its flops take the next
  faster flavour, one at a time, each kept only if hold stays above its margin and no setup path
  gets worse.

The base kept every swap of release 1.0 and took 9 more: 5 cells to LVT, 3 to SLVT and one to
RVT, with one scan flop (``u_plc.u_dma_skid.out_data[186]``) from RVT to LVT. Its closure read
+5.3 ps setup and +4.5 ps hold, against +3.2 and +3.7 ps. The layout picture is unchanged.

eco1's setup
------------

In release 1.0 eco1 ended at +0.9 ps on ``dma_ready`` to ``u_plc.u_dma_skid.out_data[186]``:

.. code-block:: text

   R21   v place7885/Y (BUFx10_ASAP7_75t_SL)   25.6   1013.9
         ^ u_plc.u_dma_skid.out_data[186]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)
         -36.3   library setup time          1.0 ps slack (closure reading)

That flop is now an LVT flop in the base, and eco1's own closure moved six more flops of the
skid buffer (``out_data[304]``, ``[308]``, ``[320]``, ``[349]``, ``[356]``, ``[358]``) to LVT:

.. code-block:: text

   Closure: 53 logic swaps for setup, setup 2.5 ps, hold 3.2 ps
   Closure: flop u_plc.u_dma_skid.out_data\[358\]$_SDFFE_PN0P_ to SDFHx1_ASAP7_75t_L kept, setup 2.6 ps, hold 3.2 ps
   ...
   Closure: flop u_plc.u_dma_skid.out_data\[356\]$_SDFFE_PN0P_ to SDFHx1_ASAP7_75t_L kept, setup 4.0 ps, hold 3.2 ps

Sign-off's worst setup path in eco1 is now the same input to ``out_data[322]``, still an RVT
flop, at +3.9 ps:

.. code-block:: text

   R23   v place7885/Y (BUFx10_ASAP7_75t_SL)   25.6   1014.0
         ^ u_plc.u_dma_skid.out_data[322]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)
         -36.1   library setup time          3.9 ps slack (sign-off)

The cause, the full reroute of every ECO, is still there; this is the second of the two fixes
that were asked for, a timing step on the rerouted database that needs no route. R24 shows why
the router could not keep the routed wires and what a reroute that keeps them would need.

Hand-off views
--------------

Each corner now has a late view (``rob_CORNER.lib``) and an early view
(``rob_CORNER_early.lib``). ``write_timing_model`` still gives the arcs, and
``flow/view_arcs.py`` writes the figures from the block's own timing of each data port with the
func mode's derates: setup and hold times, and the latest and earliest clock-to-output delay and
slew at every load index. ``check_views_top`` reads the late view for max and the early view for
min, with the top's derate kept off them. View minus flat, worst port, R21 against R23:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Setup, R21
     - Setup, R23
     - Hold, R21
     - Hold, R23
   * - ``rob``
     - SS
     - +34.5
     - +0.2 (``dma_data[15]``)
     - +152.6
     - +0.4 (``dma_ready``)
   * - ``rob``
     - TT
     - +24.0
     - +0.4
     - +111.1
     - +0.2
   * - ``rob``
     - FF
     - +18.1
     - +0.3
     - +86.8
     - +0.2
   * - ``rob_eco1``
     - SS, TT, FF
     - +34.5, +24.0, +18.0
     - +0.2, +0.4, +0.3
     - +154.2, +112.6, +88.4
     - +0.4, +0.2, +0.2
   * - ``rob_eco2``
     - SS, TT, FF
     - +34.5, +24.0, +18.1
     - +0.3, +0.4, +0.3
     - +150.9, +110.0, +86.6
     - +0.4, +0.2, +0.2

R21 failed 6,492 to 6,496 port checks a revision; R23 fails none. The views now lean the safe
way: at SS they read setup up to 58 ps worse than flat timing (``axil_araddr[10]``, where the
50 ps edge taken at every input pin is slower than the top's buffer gives on a long AXI4-Lite
input wire) and hold up to 12 ps worse (``axil_wdata[6]``, whose port wire the early figures
leave out). ``make check-negatives``, run on R21's base with these views in a second checkout,
passed all 11 cases, among them the new one:

.. code-block:: text

   NEGATIVE PASS check_views_top/late_as_early: CHECK-VIEWS-TOP FAIL: 845 port checks where the
   view is more than 5 ps optimistic or has a path that the flat netlist lacks, or the reverse

Release runs
------------

``--release`` compares figures with the record and ``--record`` writes it, and the two can't
run together, so each revision had a ``--record`` run and then a ``--release`` run, in the release
checkout, two at a time at most (rob's record alone, then each revision's release beside the next
revision's record, then eco2's release alone):

.. code-block:: text

   --record  SIGNOFF PASS rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record       09:33 to 09:45
   --record  SIGNOFF PASS rob_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record          09:45 to 10:02
   --record  SIGNOFF PASS rob_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record          10:02 to 10:19
   --release SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults               09:45 to 10:01
   --release SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults                  10:02 to 10:18
   --release SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults                  10:19 to 10:31

The record runs changed only the slack and power rows of ``runs/signoff.csv``. The release runs
read that file as the record runs had just written it in the release checkout, before it was
committed after the release commit. The per-check lines are in ``r23_signoff.txt``.

Not checked
-----------

- ``check-negatives`` was not run on R23's own views; it ran on views of R21's base, built with
  the same scripts.
- The views were tried only at ``check_views_top``'s top (a register on every port, a
  ``BUFx4_ASAP7_75t_R`` on every input), not with other drivers or loads.
- DRC was judged on sign-off's sampled windows only; the rest of each die had no DRC run.
- The ECO still reroutes every signal wire; R24's reroute that keeps wires is not built.
