R38: release 1.3
================

A fresh clone of ef1642d at ``/work/rob-release5``, beside the locked limits, with ``build/``
linked to an empty folder. One command, with each sign-off run held to three cores::

    make -j3 signoff SIGNOFF_FLAGS="-j 3"

It started at 22:04:48 and had not ended at 03:03, when this record was committed, 4 h 58 min later. The machine's
used memory, sampled every 15 s, peaked at 46.9 GB of 47 GB. The make builds the base and the three ECO
revisions, and ``rob_fast`` from its patched sources, from synthesis to GDS and views, runs
``signoff run`` on all five and every own check on each, and builds the five hand-off folders.
``runs/signoff.csv`` at ef1642d holds the figures of R28 (base), R29 (eco1, eco2), R30 (eco3) and
R37 (``rob_fast``), each written by ``--record`` in a working build, and this run's ``record``
checks compared with them.

A first attempt at 19:51, ``make -j3 signoff`` with each sign-off run on every core, did not
finish. At 21:42 the kernel stopped eco1's route (15.1 GB resident) for lack of memory, while the
base's sign-off run, ``rob_fast``'s closure stage and, beside the make, a sampled DRC draw on
R37's ``rob_fast`` layout were running, and the make ended with status 2 after its other jobs.
Its base had signed off (``SIGNOFF PASS``, ``record`` 20 of 20), and every database that it wrote
is the same file as this run's. The second attempt held each sign-off run to three cores. After the last DRC draw below ended at
22:51, only the ``--release`` runs below ran beside it. From 00:09 a watchdog paused the sign-off
runs whenever free memory fell under 3.5 GB. It acted once. At 02:25:49, with 2.9 GB free during eco3's stages, it paused the four
sign-off runs then running (the make's run on ``rob_eco2`` and the ``--release`` runs on
``rob_eco1``, ``rob_eco2`` and ``rob_fast``) and resumed them at 02:56:42 with 9.4 GB free. Their
times below include the pause. The make missed the aim of about 4.5 hours: after the base's
final stage its own checks and sign-off runs held the three job slots while eco2 and eco3 waited.

Same databases
--------------

R31's own build did not survive a change of machine, so its files could not be compared. R37
rebuilt c363a8e, R31's commit, in a second checkout on this machine, and that base signed off
with ``record`` passing 20 of 20 against R31's figures in ``runs/signoff.csv``. ``cmp`` compared
each synthesis netlist and stage database of this run with that rebuild's (``flow`` for the base,
``eco1`` to ``eco3``) and with R37's working build (``fast``):

.. code-block:: text

   flow  same: closure/eco.odb, closure/eco_guides.odb, closure/rob.odb, cts/rob.odb, final/rob.odb, floorplan/rob.odb, global_place/rob.odb, global_route/rob.odb, pdn/rob.odb, place/rob.odb, route/rob.odb, synth/rob.v
   eco1  same: final/eco.odb, final/eco_guides.odb, final/eco_routed.odb, final/hold_guides.odb, final/rob.odb, final/swaps/rob.odb, synth/rob.v
   eco2  same: final/eco.odb, final/eco_guides.odb, final/eco_routed.odb, final/hold_guides.odb, final/rob.odb, final/swaps/rob.odb, synth/rob.v
   eco3  same: final/edit.odb, final/rob.odb, synth/rob.v
   fast  same: closure/eco.odb, closure/eco_guides.odb, closure/rob.odb, closure2/eco.odb, closure2/eco_guides.odb, closure2/rob.odb, cts/rob.odb, final/rob.odb, floorplan/rob.odb, global_place/rob.odb, global_route/rob.odb, pdn/rob.odb, place/rob.odb, route/rob.odb, synth/rob.v

The figures of the four released revisions are therefore R31's, and ``rob_fast``'s are R37's. The
base's and ``rob_fast``'s SPEF files differ in their ``*DATE`` line alone. The GDS files of the
base, eco1, eco2 and ``rob_fast`` differ in the dates of their library and cell records alone, which a comparison of
record after record with those dates blanked showed (the same comparison tells eco1's GDS from
eco2's).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.005674 hold_slack_ns=0.005912 power_mw=211.09
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004109 hold_slack_ns=0.005689 power_mw=211.37 eco_cells=79
   SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.006548 hold_slack_ns=0.006032 power_mw=241.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rob``
     - ``rob_eco1``
     - ``rob_eco2``
     - ``rob_eco3``
     - ``rob_fast``
   * - Clock period
     - 943 ps
     - 943 ps
     - not run
     - not run
     - 833 ps
   * - Setup WNS (ps)
     - +5.7
     - +4.1
     - not run
     - not run
     - +6.5
   * - Hold WNS (ps)
     - +5.9
     - +5.7
     - not run
     - not run
     - +6.0
   * - Power at TT (mW)
     - 211.09
     - 211.37
     - not run
     - not run
     - 241.00
   * - Static IR drop, worse rail
     - 1.22%
     - 1.22%
     - not run
     - not run
     - 1.67%
   * - Utilization
     - 53.4%
     - 53.4%
     - not run
     - not run
     - 55.1%
   * - ``eco_cells``
     - n/a
     - 79
     - not run
     - not run
     - n/a
   * - ``nets_rerouted``
     - n/a
     - 197
     - not run
     - not run
     - n/a

Sign-off runs that had ended when this record was committed: ``rob``, ``rob_eco1``, ``rob_fast``. Own checks: ``rob`` exit status 0, ``rob_eco1`` exit status 0, ``rob_eco2`` exit status 0, ``rob_eco3`` not finished, ``rob_fast`` exit status 0. Hand-off: no HANDOFF line in the make log when this record was committed.
Each of them passed ``lock``, ``goals`` and ``record``. The per-check lines are in ``r38_signoff.txt``.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3 --out build/signoff-release/NAME`` ran in the
release checkout, for each level after the make had signed it off (``rob_eco2``'s while the
make's run on it was still going), beside the make, whose time
above includes their load. ``runs/signoff.csv`` was not written again: the make's ``record``
checks compared with it, and ``--release`` read it as committed at ef1642d.

.. code-block:: text

   --release SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   00:39:09 to 01:19:16
   --release rob_eco1: still running at 03:03 (started 02:06:42)
   --release rob_eco2: still running at 03:03 (started 02:16:04)
   --release rob_eco3: not started, because the make's own run on it had not ended
   --release SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   01:44:07 to 03:01:43

rob_fast against rob
--------------------

Both from this run's final databases and sign-off runs, ``rob`` at 943 ps and ``rob_fast`` at
833 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rob``
     - ``rob_fast``
   * - Clock period (``clk``, ``reg_clk``)
     - 943 ps, 1886 ps
     - 833 ps, 1666 ps
   * - Setup WNS, both modes, SS to FF (ps)
     - +5.7
     - +6.5
   * - Hold WNS, both modes, SS to FF (ps)
     - +5.9
     - +6.0
   * - Power at TT on the workload, macros' share (mW)
     - 211.09, 187.69
     - 241.00, 212.12
   * - Static IR drop, worse rail
     - 1.22% (8.53 mV)
     - 1.67% (11.72 mV)
   * - Utilization
     - 53.4%
     - 55.1%
   * - Cells after synthesis (sign-off's ``synth_cells``)
     - 31,206
     - 33,882
   * - Function cells and SLVT share (own figures)
     - 38,968, 4.0%
     - 41,388, 5.5%
   * - Hold buffers in the final database
     - 4,072
     - 3,783
   * - Threshold swaps of the closure stage
     - 23 (19 of them for setup)
     - 0
   * - ``clk`` insertion, mean and max (ps, own figures, SS)
     - 459.4, 510.2
     - 413.7, 469.4
   * - ``clk`` skew over all sinks, macros included (ps, own figures)
     - 155.5
     - 173.8
   * - Macro clock lead (ps, own figures)
     - 75.8
     - 84.9
   * - ``clk`` to ``reg_clk`` skew (ps, own figures)
     - -25.1
     - -15.0
   * - Clock skew and port skew (ps, sign-off)
     - 87.5, 25.7
     - 71.3, 37.4
   * - Wire length, vias
     - 359,884 um, 407,697
     - 369,134 um, 429,451
   * - Stage time, synthesis to the final database
     - 95 min
     - 131 min

Worst setup path of each class at SS on the final databases with their extraction
(``make fast-classes``, ``runs/r38_classes.txt``):

.. code-block:: text

   class          rob (943 ps)                rob_fast (833 ps)
                  slack_ps  cells R/L/SL        slack_ps  cells R/L/SL
   loop               7.7     23 1/2/20          6.5     18 0/7/11
   dma_ready          5.9     11 0/0/11         27.8      4 0/0/4
   edge               5.7     18 11/2/5         64.1     13 9/4/0
   counters          20.9     11 4/7/0         34.1      8 2/6/0
   macro_read       121.6     10 8/2/0         49.8      9 8/1/0
   macro_write       29.9     12 8/4/0         20.7     11 4/3/4
   fabric_in        120.2      6 4/2/0         48.3      6 3/2/1
   fabric_out       153.4      4 2/2/0         69.5      4 2/2/0
   dma_out           76.6      2 1/1/0         17.3      9 0/2/7
   ack_in            13.6      8 6/2/0         45.3      7 1/0/6
   ack_out          282.9      2 1/1/0        224.2      2 1/1/0
   cpl_in            27.8      8 6/2/0         38.5      9 6/0/3
   cpl_out          263.6      2 1/1/0         71.5      5 3/2/0
   axil_in          655.1      3 2/1/0        351.1      4 3/1/0
   axil_out         517.2      5 3/2/0        216.4      5 3/2/0

Cells by kind and threshold (``make cell-mix``, ``runs/r38_cell_mix.txt``). Hold buffers are the
cells that hold repair put in, at the tree stage, global route and the closure ECO. Repair buffers are those
of placement, global route and the closure ECO's setup, slew and load repair:

.. code-block:: text

   # rob: build/flow/final/rob.odb
   kind            R        L       SL    total   area_um2   SL_pct
   logic       25598     1710     1283    28591     4256.8      4.5
   hold         4072        0        0     4072      296.8      0.0
   repair          0     4631      223     4854      436.7      4.6
   clock        1320       73       58     1451      249.8      4.0
   spare         120     1200        0     1320      150.5      0.0
   function cells 38968, SLVT 1564 (4.0%)

   # rob_fast: build/fast/final/rob.odb
   kind            R        L       SL    total   area_um2   SL_pct
   logic       27099     1673     1616    30388     4511.8      5.3
   hold         3783        0        0     3783      275.8      0.0
   repair          0     5147      606     5753      551.2     10.5
   clock        1354       58       52     1464      249.4      3.6
   spare         116     1160        0     1276      145.5      0.0
   function cells 41388, SLVT 2274 (5.5%)

Wall time of each stage in this run, from the time stamps of the stage databases, with the two
builds running side by side at 8 threads each:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rob`` (min)
     - ``rob_fast`` (min)
   * - Synthesis to placement
     - 5.2
     - 5.8
   * - Tree stage
     - 24.8
     - 33.4
   * - Global route
     - 6.2
     - 8.5
   * - Detailed route
     - 39.8
     - 36.2
   * - Closure (first round)
     - 18.8
     - 21.3
   * - Second closure round
     - n/a
     - 25.8
   * - Final stage
     - 0.6
     - 0.4
   * - Total
     - 95
     - 131

What the timing patch changed
-----------------------------

Each change answered a report, and the figures are the worst path of its class before and after,
from the run that made the change:

.. list-table::
   :header-rows: 1

   * - Change
     - Path
     - Before
     - After
     - Run
   * - Window loop's forwarding select in 20 registers, each a module of its own with at most
       eight loads (SG-1)
     - loop, placement
     - -42.7 ps
     - -10.0 ps
     - R32, trials 1 and 2
   * - Window test by equal compares on both expected PSN candidates, no subtract in the loop
     - loop, placement and global route
     - -10.0 ps (placement), -60.2 ps (global route)
     - +0.3 ps (placement), -2.1 ps (global route)
     - R32 trial 4, R33
   * - SACK encoder registers the rotated bitmap before it counts run starts, ``ACK_DEPTH`` 13
       (SG-3)
     - edge, placement
     - -59.9 ps
     - +55.0 ps
     - R32, trials 0 and 1
   * - Each counter event registered beside its counter (SG-3)
     - counters, placement
     - -2.1 ps
     - +89.6 ps
     - R32, trials 0 and 1
   * - ``dma_ready`` as the last select before the skid's head registers (SG-2)
     - ``dma_ready``, placement
     - -50.0 ps
     - -1.1 ps
     - R32, trials 0 and 1
   * - The skid's entries take turns behind a registered pointer, one register for 32 data
       bits, so that ``dma_ready`` reaches 24 registers instead of 650 (SG-2)
     - ``dma_ready`` at sign-off, and port skew
     - -24.1 ps, 44.0 ps (R34)
     - +27.8 ps (final database), 37.4 ps
     - R37

The tracker's ACK request to the SACK edge registers, ``dma_ready`` and the window loop are the
base's three worst classes at 943 ps (+5.7 to +7.7 ps), and the queue grant to the ACK counter was
eco1's worst path in R31. In ``rob_fast`` the edge class has 64 ps to
spare and the counters 34 ps, and the loop is the worst path of the block at +6.5 ps, on 7 LVT and
11 SLVT cells. The flow settings of the grade (the port cones on SLVT before the tree stage's
repair, global route's repair without buffer removal, a second closure round with one repeater)
are in the README and in R33 and R37.

``doc/images/rob_fast_r37.png`` and ``doc/images/layout.png`` are the same files as this run's
``final_cells.png`` of ``rob_fast`` and of the base.

Sampled DRC draws on rob_fast
-----------------------------

Each sign-off run's ``drc`` checks 48 of the die's 238 windows, and ``--seed`` draws others.
``signoff run signoff/rob_fast.toml --only drc -j 4 --seed N``, each with its own ``--out``, ran on
R37's ``rob_fast`` GDS, whose final database this run repeated, one at a time. Seeds 1 to 7 ran
beside the first attempt, and seed 8 was stopped there to free memory. Seeds 8 and 9 ran beside this
run's placement and tree stages, whose time above includes their load. Every draw passed with
``PASS drc 3 of 3 items passed``, in 443 to 676 s (seed 6, which ran beside both detailed routes of
the first attempt, in 1,548 s).

Which windows each draw picked was not read, so the draws' overlap is not known, and the rest of
the die has had no DRC run.

Not checked
-----------

- ``check-negatives`` did not run in this checkout. It ran at a43474f (R37), 14 cases, with the
  same scripts.
- The views were tried only at ``check_views_top``'s top.
- The peak memory figure is the machine's used memory, sampled, not the make's own resident set.
