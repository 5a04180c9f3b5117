R17: one make signoff from an empty build
=========================================

A fresh clone of 4540458 with ``build/`` empty, then ``make -j2 signoff`` (158 minutes on 8
threads a stage). Synthesis to the final database came out byte for byte as in R16 (the same
SHA-256 for the netlist, the tree, global and detailed routing, the closure database, the final
database and the Liberty views; only the GDS's time stamps differ). Detailed routing took 26
minutes. The base signed off again, eco1 failed only on a pending row that no longer had a
miss, and eco2 stopped in its threshold swaps, so make ended with status 2 before the own checks.

.. code-block:: text

   SIGNOFF PASS rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.003172 hold_slack_ns=0.001706 power_mw=210.95 cell_area_um2=5194.5
   drop/VDD 1.4186 % (at most 3), 9.93 mV; drop/VSS 1.2339 %, 8.64 mV

   SIGNOFF FAIL rob_eco1: 28 passed; failed: slack
     fail pending/hold/*: nothing fails under the pending row rob_eco1:slack:hold/*: remove the row
   setup_slack_ns=0.003576 hold_slack_ns=0.002116 eco_cells=71

   [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
   [ERROR STA-2204] get_property _08c5d77b29560000_p_Instance _98d3cb7529560000_p_Instance is not an object.
   Error: closure.tcl, 93 STA-2204

eco2's stop
-----------

The closure swaps, run again on eco2's routed database with the error trapped, stopped in the
hold swaps' name collection (``get_full_name [get_cells -of_objects PIN]``). The pin was the
``scan_en`` port, which gave two cells: its input buffer and eco2's new register
``u_stat.overrun_seen``. ``flow/eco.tcl`` had connected the new flop's SE straight to the port
net, so the enable reached it with no buffer delay:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_stat.overrun_seen$_SDFF_PN0_
     18.1  362.4 v scan_en (in)
      0.0  362.4 v u_stat.overrun_seen$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_R)
   -66.8   slack (VIOLATED)   (min, SS, the closure stage's timing with scan_en free)

Two fixes followed. The closure swaps take every cell of a pin (f2a4d3a), which leaves their name
list unchanged wherever a pin gives one cell, as in every base and eco1 run. The ECO now gives a
new flop the SE net of the flop that it follows in its chain (14b6d84), a leaf of the buffered
enable tree, as it already did for the clock. eco1 adds no register.

eco2 then ran again in the same clone at 14b6d84 with ``make -o build/flow/closure/rob.odb -o
build/eco1/final/rob.odb eco2``. The two ``-o`` options keep the base's closure stage and eco1,
whose stage hashes name the earlier ``flow/closure.tcl`` and ``flow/eco.tcl``; by the argument
above neither change can alter them, but they were not rebuilt with the new scripts. The ECO
added 16 cells and removed 7 (one new register, a cone of 15), touched 71 nets and routed with
no marker. The closure stage's timing before and after its swaps:

.. list-table::
   :header-rows: 1

   * - eco2 closure stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Swaps
   * - before
     - -0.7
     - +2.8 (FF)
     - n/a
   * - after
     - +2.5
     - +3.4
     - 2 for setup, 1 for hold (``input229`` to RVT)

Sign-off at the current flow
----------------------------

With the pending list empty (d7e271d), ``signoff run --record`` ran on each revision of this
clone, eco1 with the clone at f2a4d3a and the base and eco2 at 14b6d84 (the sign-off
configurations and pending list are the same at both). Their rows in ``runs/signoff.csv`` come
from these runs.

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - ECO cells
   * - rob
     - SIGNOFF PASS, 27 groups and record written
     - +3.2
     - +1.7
     - 210.95
     - n/a
   * - rob_eco1
     - SIGNOFF PASS, 28 groups and record written
     - +3.6
     - +2.1
     - 211.23
     - 71
   * - rob_eco2
     - SIGNOFF PASS, 28 groups and record written
     - +4.0
     - +2.1
     - 211.23
     - 16

The own checks ran on this clone's base after make stopped (``make scan-shift own-figures
check-views``): the scan shift passed on all 16 chains (5,946 flops, 806 shift cycles), the
figures passed (SLVT 3.6% of cells, die 135 x 162 um, aspect ratio 1.200, utilization 52.5%,
``clk`` skew 149.5 ps over all registers, ``reg_clk`` 18.8 ps, ``clk`` to ``reg_clk`` -20.5 ps,
macro clock lead 63.5 ps) and the views check passed (849 arcs, FF < TT < SS on all 11,838
entries).

``signoff run --only drc --seed N`` for N of 1 to 4 ran on R16's build of the same final
database, each on another draw of 48 of the 238 windows, and all four passed with no marker
(15,855 markers in the rules that stock blocks break too, not judged). How far the draws overlap
was not worked out.

What did not repeat
-------------------

eco1 also ran in R16's clone, on the same base database and the same patched netlist, before
R17 reached it. The two runs agree up to the ECO's detailed route, and differ from its track
assignment on (21,009 against 21,020 vertical wires, 11,904 against 11,857 markers after the
first pass). eco1 there signed off at setup +2.1 ps and hold +1.5 ps, against +3.6 and +2.1 here,
with six threshold swaps against two. The base's stages repeat exactly at 8 threads; the ECO
stage does not, and the cause was not found.

All three revisions now sign off. Open after this run: eco2's sign-off comes from a rerun of its
own stage after the fix, not from the single make, and both ECO revisions keep about 2 ps of
hold at sign-off.
