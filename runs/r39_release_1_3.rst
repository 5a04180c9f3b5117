R39: release 1.3
================

A fresh clone of fb079fb at ``/work/rob-release6``, beside the locked limits, with ``build/``
linked to an empty folder. One command, with each sign-off run held to four cores::

    make -j3 signoff SIGNOFF_FLAGS="-j 4"

It started at 03:33:47 and ended at 09:23:18 with exit status 0, after 5 h 49 min 31 s, so it
missed the aim of about 4.5 hours. The machine's used memory, sampled every 15 s, peaked at
41.7 GB of 47 GB, and the watchdog, which pauses sign-off runs whenever free memory falls under
3.5 GB, never acted. The make builds the base and the three ECO revisions, and ``rob_fast`` from
its patched sources, from synthesis to GDS and views, runs ``signoff run`` on all five and every
own check on each, and builds the five hand-off folders.

Where the time went: every stage ran slower than in R38 on the same inputs (the base took 118 min
from synthesis to its final database, against 95), and make still gave a free job slot to views
sessions and sign-off runs ahead of a ready ECO stage: eco2's stage waited 14 min after eco1's
final database was written, and eco3's about 28 min after eco2's, behind the views sessions and
sign-off runs of the level before.
From 05:52 a script lowered the CPU priority of the sign-off runs, own checks, views sessions and
GDS writes (``renice`` 10, the ``--release`` runs 15), so that the ECO and ``rob_fast`` stages
came first. That changes no result, since every stage runs at a fixed thread count.

fb079fb differs from ef1642d, R38's commit, in the order of the ``signoff`` target's
prerequisites (``eco3`` and ``fast`` first), in ``make cell-mix`` and in records. R38's make ran
past 5 h because the base's sign-off run and own checks took the three job slots while the ECO
stages waited. The new order was meant to start a ready ECO or ``rob_fast`` stage ahead of any
sign-off run or own check. It did so at the start, but, as above, when a slot freed later make
gave it to a job that was already waiting for one, so the ECO stages still waited. No source,
setting or stage script changed, and every database below is the same file as before.

``runs/signoff.csv`` at fb079fb holds the figures of R28 (base), R29 (eco1, eco2), R30 (eco3) and
R37 (``rob_fast``), each written by ``--record`` in a working build; this run's ``record`` checks
compared with them, and no run wrote it again.

Same databases
--------------

R31's own build did not survive a change of machine, so its files could not be compared. R37
rebuilt c363a8e, R31's commit, in a second checkout on this machine, and that base signed off
with ``record`` passing 20 of 20 against R31's figures. ``cmp`` compared each synthesis netlist
and stage database of this run with that rebuild's (``flow`` for the base, ``eco1`` to ``eco3``)
and with R37's working build (``fast``):

.. code-block:: text

   flow  same: closure/eco.odb, closure/eco_guides.odb, closure/rob.odb, cts/rob.odb, final/rob.odb, floorplan/rob.odb, global_place/rob.odb, global_route/rob.odb, pdn/rob.odb, place/rob.odb, route/rob.odb, synth/rob.v
   eco1  same: final/eco.odb, final/eco_guides.odb, final/eco_routed.odb, final/hold_guides.odb, final/rob.odb, final/swaps/rob.odb, synth/rob.v
   eco2  same: final/eco.odb, final/eco_guides.odb, final/eco_routed.odb, final/hold_guides.odb, final/rob.odb, final/swaps/rob.odb, synth/rob.v
   eco3  same: final/edit.odb, final/rob.odb, synth/rob.v
   fast  same: closure/eco.odb, closure/eco_guides.odb, closure/rob.odb, closure2/eco.odb, closure2/eco_guides.odb, closure2/rob.odb, cts/rob.odb, final/rob.odb, floorplan/rob.odb, global_place/rob.odb, global_route/rob.odb, pdn/rob.odb, place/rob.odb, route/rob.odb, synth/rob.v

The final GDS and SPEF files against the same references (a GDS compared record after record with
the library and cell dates blanked, a SPEF without its ``*DATE`` line):

.. code-block:: text

   flow final/rob.gds: same apart from BGNLIB/BGNSTR dates
   flow final/rob.spef: same apart from *DATE
   eco1 final/rob.gds: same apart from BGNLIB/BGNSTR dates
   eco1 final/rob.spef: same apart from *DATE
   eco2 final/rob.gds: same apart from BGNLIB/BGNSTR dates
   eco2 final/rob.spef: same apart from *DATE
   eco3 final/rob.gds: same apart from BGNLIB/BGNSTR dates
   eco3 final/rob.spef: same apart from *DATE
   fast final/rob.gds: same apart from BGNLIB/BGNSTR dates
   fast final/rob.spef: same apart from *DATE

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.005674 hold_slack_ns=0.005912 power_mw=211.09
     lock, goals, record: pass
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004109 hold_slack_ns=0.005689 power_mw=211.37 eco_cells=79 nets_rerouted=197
     lock, goals, record: pass
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004407 hold_slack_ns=0.005349 power_mw=211.37 eco_cells=17 nets_rerouted=90
     lock, goals, record: pass
   SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004398 hold_slack_ns=0.005291 power_mw=211.38 eco_cells=0 nets_rerouted=29
     lock, goals, record: pass
   SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.006548 hold_slack_ns=0.006032 power_mw=241.00
     lock, goals, record: pass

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
     - 943 ps
     - 943 ps
     - 833 ps
   * - Setup WNS (ps)
     - +5.7
     - +4.1
     - +4.4
     - +4.4
     - +6.5
   * - Hold WNS (ps)
     - +5.9
     - +5.7
     - +5.3
     - +5.3
     - +6.0
   * - Power at TT (mW)
     - 211.09
     - 211.37
     - 211.37
     - 211.38
     - 241.00
   * - Static IR drop, worse rail
     - 1.22% (8.53 mV)
     - 1.22% (8.56 mV)
     - 1.22% (8.56 mV)
     - 1.22% (8.56 mV)
     - 1.67% (11.72 mV)
   * - Utilization
     - 53.4%
     - 53.4%
     - 53.4%
     - 53.4%
     - 55.1%
   * - Port skew (ps)
     - 25.7
     - 25.2
     - 25.1
     - 25.1
     - 37.4
   * - ``eco_cells``
     - n/a
     - 79
     - 17
     - 0
     - n/a
   * - ``nets_rerouted``
     - n/a
     - 197
     - 90
     - 29
     - n/a

``lock``, ``goals`` (die area 21,870 um2) and ``record`` passed on all five, and ``frozen`` on each
ECO revision. Every own check passed on every level (``make signoff``'s summary):

.. code-block:: text

   rob four_state: FOUR-STATE PASS: rtl
   rob four_state: FOUR-STATE PASS: netlist build/flow/final/rob.v
   rob scan_shift: SCAN-SHIFT PASS: 16 chains, 6006 flops, 812 shift cycles
   rob own_figures: OWN-FIGURES PASS: SLVT share 4.0% (35% at most), die aspect ratio 1.2000 (1.2 within 0.0025)
   rob check_views: CHECK-VIEWS PASS: 849 arcs in each of SS, TT and FF, late and early (1698 tables a view, 8 of them clock tree paths), 11838 entries a set in order FF < TT < SS, early no later than late, nom_voltage 0.63, 0.70 and 0.77 V
   rob check_views_top: CHECK-VIEWS-TOP PASS: SS, TT, FF views within 5 ps of flat timing on every port
   rob_eco1 four_state: FOUR-STATE PASS: rtl
   rob_eco1 four_state: FOUR-STATE PASS: netlist build/eco1/final/rob.v
   rob_eco1 scan_shift: SCAN-SHIFT PASS: 16 chains, 6006 flops, 812 shift cycles
   rob_eco1 own_figures: OWN-FIGURES PASS: SLVT share 4.1% (35% at most), die aspect ratio 1.2000 (1.2 within 0.0025)
   rob_eco1 check_views: CHECK-VIEWS PASS: 849 arcs in each of SS, TT and FF, late and early (1698 tables a view, 8 of them clock tree paths), 11838 entries a set in order FF < TT < SS, early no later than late, nom_voltage 0.63, 0.70 and 0.77 V
   rob_eco1 check_views_top: CHECK-VIEWS-TOP PASS: SS, TT, FF views within 5 ps of flat timing on every port
   rob_eco1 power_grid: POWER-GRID PASS: VDD 26699 and VSS 27553 shapes unchanged
   rob_eco2 four_state: FOUR-STATE PASS: rtl
   rob_eco2 four_state: FOUR-STATE PASS: netlist build/eco2/final/rob.v
   rob_eco2 scan_shift: SCAN-SHIFT PASS: 16 chains, 6007 flops, 814 shift cycles
   rob_eco2 own_figures: OWN-FIGURES PASS: SLVT share 4.1% (35% at most), die aspect ratio 1.2000 (1.2 within 0.0025)
   rob_eco2 check_views: CHECK-VIEWS PASS: 849 arcs in each of SS, TT and FF, late and early (1698 tables a view, 8 of them clock tree paths), 11838 entries a set in order FF < TT < SS, early no later than late, nom_voltage 0.63, 0.70 and 0.77 V
   rob_eco2 check_views_top: CHECK-VIEWS-TOP PASS: SS, TT, FF views within 5 ps of flat timing on every port
   rob_eco2 power_grid: POWER-GRID PASS: VDD 26699 and VSS 27553 shapes unchanged
   rob_eco3 four_state: FOUR-STATE PASS: rtl
   rob_eco3 four_state: FOUR-STATE PASS: netlist build/eco3/final/rob.v
   rob_eco3 scan_shift: SCAN-SHIFT PASS: 16 chains, 6007 flops, 814 shift cycles
   rob_eco3 own_figures: OWN-FIGURES PASS: SLVT share 4.1% (35% at most), die aspect ratio 1.2000 (1.2 within 0.0025)
   rob_eco3 check_views: CHECK-VIEWS PASS: 849 arcs in each of SS, TT and FF, late and early (1698 tables a view, 8 of them clock tree paths), 11838 entries a set in order FF < TT < SS, early no later than late, nom_voltage 0.63, 0.70 and 0.77 V
   rob_eco3 check_views_top: CHECK-VIEWS-TOP PASS: SS, TT, FF views within 5 ps of flat timing on every port
   rob_eco3 power_grid: POWER-GRID PASS: VDD 26699 and VSS 27553 shapes unchanged
   rob_fast four_state: FOUR-STATE PASS: rtl
   rob_fast four_state: FOUR-STATE PASS: netlist build/fast/final/rob.v
   rob_fast scan_shift: SCAN-SHIFT PASS: 16 chains, 6334 flops, 856 shift cycles
   rob_fast own_figures: OWN-FIGURES PASS: SLVT share 5.5% (35% at most), die aspect ratio 1.2000 (1.2 within 0.0025)
   rob_fast check_views: CHECK-VIEWS PASS: 849 arcs in each of SS, TT and FF, late and early (1698 tables a view, 8 of them clock tree paths), 11838 entries a set in order FF < TT < SS, early no later than late, nom_voltage 0.63, 0.70 and 0.77 V
   rob_fast check_views_top: CHECK-VIEWS-TOP PASS: SS, TT, FF views within 5 ps of flat timing on every port
   rob_fast check_pins: CHECK-PINS PASS: 1563 pins, outline 135 x 162 um, same in both

``make check-skids``, the last of ``rob_fast``'s own checks, printed ``CHECK-SKIDS PASS: widths
641 and 50, three seeds of 20000 cycles each, 68937 transfers, outputs equal in every cycle``.
The five hand-off folders were built:

.. code-block:: text

   HANDOFF PASS rob: 33 files in build/handoff/rob, commit fb079fb clean, SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   HANDOFF PASS rob_eco1: 33 files in build/handoff/rob_eco1, commit fb079fb clean, SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   HANDOFF PASS rob_eco2: 33 files in build/handoff/rob_eco2, commit fb079fb clean, SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   HANDOFF PASS rob_eco3: 33 files in build/handoff/rob_eco3, commit fb079fb clean, SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   HANDOFF PASS rob_fast: 33 files in build/handoff/rob_fast, commit fb079fb clean, SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The per-check lines of every run are in ``r39_signoff.txt``.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4 --out build/signoff-release/NAME`` ran in the
release checkout, one at a time, beside the make, whose time above includes their load. ``rob``'s
and ``rob_fast``'s started after the make's own run on them had ended. From 08:05 the runs of the
ECO revisions started as soon as their final database, GDS and views were built, without waiting
for the make's own run, so as to end sooner: eco1's and eco2's began 2 min before the make's run
on them ended (08:10:52 and 08:41:00), and eco3's 14 min before (09:23:07). Both read the same
files, and each make run passed.

.. code-block:: text

   --release SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   06:30:18 to 06:59:18
   --release SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   08:08:17 to 08:38:46
   --release SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   08:38:46 to 09:09:07
   --release SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults   09:09:07 to 09:40:00
   --release SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   07:31:18 to 08:08:17

Stage times
-----------

Time stamps of each stage's database in this run, the base and ``rob_fast`` side by side at 8
threads each, then the ECO chain:

.. code-block:: text

   flow floorplan=03:35:10 place=03:41:47 cts=04:13:48 global_route=04:21:40 route=05:06:14 closure=05:31:00 final=05:31:40
   fast floorplan=03:36:11 place=03:42:35 cts=04:25:27 global_route=04:34:26 route=05:16:22 closure=05:42:11 closure2=06:09:01 final=06:09:37
   eco1 final/eco_guides.odb=05:46:21 final/eco_routed.odb=06:07:01 final/swaps/rob.odb=06:10:40 final/hold_guides.odb=06:14:15 final/eco.odb=06:24:11 final/rob.odb=06:27:49 final/rob.gds=06:41:41
   eco2 final/eco_guides.odb=06:53:00 final/eco_routed.odb=07:12:34 final/swaps/rob.odb=07:15:59 final/hold_guides.odb=07:19:40 final/eco.odb=07:29:05 final/rob.odb=07:32:51 final/rob.gds=07:45:31
   eco3 final/edit.odb=08:04:12 final/rob.odb=08:35:02 final/rob.gds=08:41:49

rob_fast against rob
--------------------

Both from this run's final databases and sign-off runs, ``rob`` at 943 ps and ``rob_fast`` at
833 ps. Every figure is the same as R38's, whose databases this run repeated: every figure of
the two sign-off reports but the RTL simulation time, and every own figure, was compared.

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
(``make fast-classes``, ``runs/r38_classes.txt``, read in R38 on the same final databases as this run's):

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

Cells by kind and threshold (``make cell-mix``, ``runs/r38_cell_mix.txt``, read in R38 on the same final databases). Hold buffers are the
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
builds running side by side at 8 threads each. Both took longer than in R38 on the same inputs
(95 and 131 min there), and the cause was not looked into:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rob`` (min)
     - ``rob_fast`` (min)
   * - Synthesis to placement
     - 8.0
     - 8.8
   * - Tree stage
     - 32.0
     - 42.9
   * - Global route
     - 7.9
     - 9.0
   * - Detailed route
     - 44.6
     - 41.9
   * - Closure (first round)
     - 24.8
     - 25.8
   * - Second closure round
     - n/a
     - 26.8
   * - Final stage
     - 0.7
     - 0.6
   * - Total
     - 118
     - 156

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

``doc/images/rob_fast_r37.png`` and ``doc/images/layout.png`` are the same files by ``cmp`` as this
run's ``final_cells.png`` of ``rob_fast`` and of the base.

Not checked
-----------

- ``make check-negatives`` did not run in this checkout. It ran at a43474f (R37), 14 cases, and
  no check script, flow script or check target has changed since; fb079fb adds ``make cell-mix``
  and reorders the ``signoff`` target's prerequisites.
- The views were tried only at ``check_views_top``'s top.
- DRC is judged on the command's sampled windows, 48 of the die's 238 in each sign-off run. No
  further seeded draws ran in this run.
- The peak memory figure is the machine's used memory, sampled every 15 s, not the make's own
  resident set.
