R37: rob_fast with the skid entries taking turns
================================================

R34 to R36 kept ``dma_ready`` as the last select before 650 skid head registers. The ready tree and
the capture clock's OCV left that port 20 to 25 ps short after routing, and the heads' late clock
could not help further without breaking sign-off's port skew bar. R37 changes the structure instead
(commit 5ff23ff): the two skid entries stay in place and take turns at the outputs behind a
registered pointer, held in one register for each 32 data bits. The ready now reaches the two valid
flags and the 22 pointer registers of the DMA skid, and each output bit passes a 2:1 select after
its registers. The late clock, the register-tree gate and the halved slew limit of R34 to R36 are
gone from the grade's settings.

The locked bench, coverage and mutants pass on the patched sources, which synthesize to 33,903 cells
and 9,660.0 um2 (34,785 and 9,750.0 um2 in R36). All stages ran at 8 threads in the working build.

Groups of 32, 16 and 8 bits
---------------------------

Each group size was placed once (SS, ideal clocks, ``make fast-classes``). A smaller group shortens
the output's select tree and lengthens the ready's tree to the pointer registers:

.. list-table::
   :header-rows: 1

   * - Bits per pointer register
     - Pointer registers (DMA)
     - ``dma_ready`` (ps)
     - DMA outputs (ps)
     - Sum (ps)
   * - 32
     - 21
     - +42.0
     - -27.2
     - +14.8
   * - 16
     - 41
     - +10.6
     - -7.7
     - +2.9
   * - 8
     - 81
     - +1.6
     - -0.5
     - +1.1

32 bits gave the largest sum and was taken. An inclusive placement region that held the DMA skid's
registers along the east edge was tried once at 32 bits. It read -26.8 ps on the outputs with a
total negative slack of -8,318 ps (-412.8 ps without), so it was dropped and is not in the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS, SS and FF (ps)
   * - Placement (ideal clocks)
     - -27.2
     - -412.8
     - +14.3
   * - Tree stage
     - -40.8
     - -94.0
     - +7.0, +4.0
   * - Global route
     - -1.3
     - -2.9
     - +15.0, +2.1
   * - Routed, before the closure ECO
     - -10.9
     - n/a
     - +11.6, -1.7
   * - First closure round, after its route and the swaps
     - -6.5
     - -6.5
     - +16.6, +6.0
   * - Second round, without a repeater
     - -9.3
     - -9.3
     - +16.6, +6.0
   * - Second round with a repeater (final)
     - +6.5
     - 0.0
     - +16.6, +6.0

The tree stage's misses were the staging macros' read enable, on RVT cells that global route's
repair took to faster cells, and the tree stage put 2,311 hold buffers on the fabric inputs. Detailed
route ended with no marker. After the first closure round a single endpoint was left,
``dma_data[202]``:

.. code-block:: text

     1    1.0   14.5   24.3  516.3 v _39639_/Y (AO21x1_ASAP7_75t_SL)
     1   35.3   43.0   29.3  545.6 v place9337/Y (BUFx8_ASAP7_75t_SL)
     1    5.6   21.4   92.6  638.2 v output1005/Y (BUFx6f_ASAP7_75t_SL)
                21.6    0.9  639.1 v dma_data[202] (out)
                              -6.5   slack (VIOLATED)

Every cell on the path was SLVT already. The select stands at x = 57 um, in the middle of the block
with the rest of the skid, and its net runs 73 um to the port buffer by the east edge. The closure
ECO's repair times the nets that it changes on placement estimates, which read the path at +10.1 ps;
it upsized the port buffer, and the routed block came back at -9.3 ps (sign-off read -5.2 ps, the
only miss of 845 output endpoints, with ``clocks`` passing at a port skew of 37.4 ps). The closure
ECO now takes ``CLOSURE_ECO_REPEATER_UM``: a net with one load, longer than that from driver to
load, on a path that the extracted parasitics read under the ECO's margin, takes a buffer at its
middle before repair. The grade's second round sets 50 um, which put one repeater on that net, and
the round ended at +6.5 ps.

Worst path of each class on the final database with its extraction (``runs/r37_classes.txt``):

.. code-block:: text

   class        slack_ps cells    R    L   SL  start end
   loop              6.5    18    0    7   11  R     R
   dma_ready        27.8     4    0    0    4  port  SL
   edge             64.1    13    9    4    0  R     R
   counters         34.1     8    2    6    0  R     R
   macro_read       49.8     9    8    1    0  -     R
   macro_write      20.7    11    4    3    4  R     -
   dma_out          17.3     9    0    2    7  SL    port
   cpl_in           38.5     9    6    0    3  port  SL
   cpl_out          71.5     5    3    2    0  SL    port

Sign-off
--------

The views were built first (``make views-rob_fast``), after their load list was extended: the
closure had put a BUFx24 on ``dma_data[376]``, whose model table runs to 1474.56 fF (commit 8287fcf;
the base's eleven views came out the same files with the longer list). Then
``make signoff-rob_fast`` with ``SIGNOFF_FLAGS=--record``, 12.6 min:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: ``rob_fast`` in R34 and R37
   :header-rows: 1

   * - Figure
     - R34 (d1e923a)
     - R37
   * - Verdict
     - SIGNOFF FAIL (slack, clocks, record)
     - SIGNOFF PASS
   * - Setup WNS at SS (ps)
     - -24.1
     - +6.5
   * - Hold WNS, FF (ps)
     - +6.0
     - +6.0
   * - Port skew (ps, bar 41.65)
     - 44.0
     - 37.4
   * - Power at TT (mW), macros' share
     - 241.1, 212.2
     - 241.0, 212.1
   * - Static IR drop, worse rail
     - 1.61% (11.26 mV)
     - 1.67% (11.72 mV)
   * - Utilization
     - 55.5%
     - 55.1%
   * - SLVT share (own figures)
     - 8.4%
     - 5.5%
   * - Cells after synthesis (Yosys, macros included)
     - 35,363
     - 33,903
   * - Function and spare cells, routed
     - 42,324 and 1,276
     - 41,388 and 1,276

Power stayed level although 691 more registers now load on the free clock: the late-clock buffers,
the wide ready tree and most of R34's SLVT cells are gone. Every own check passed on the final
database: four-state on RTL and netlist, scan shift through 16 chains (6,334 flops), own figures,
the views (849 arcs a corner), the views at a top (within 5 ps of flat timing on every port) and
the footprint (1,563 pins, the same as ``rob``'s, against the base's views rebuilt from its final
database at c363a8e). ``make handoff-rob_fast`` built its folder (``HANDOFF PASS``, 33 files).

The base's final database that the footprint check and its views came from was built at c363a8e
in a second checkout on this machine (``make -j2 gds eco1 eco2 eco3``), as a reference for the
release run. R31's own files did not survive a change of machine, so they could not be compared
with ``cmp``. ``make signoff-rob`` on that base, with the commit's ``runs/signoff.csv``, gave
``SIGNOFF PASS`` with ``record`` passing 20 of 20 items: setup +5.7 ps, hold +5.9 ps and 211.09 mW,
as in R31.

Files
-----

``runs/r37_place_classes.txt`` is the worst path of each class at placement (the plan's gate is
-42 ps; the worst was -27.2 ps), ``runs/r37_classes.txt`` the same on the final database,
``runs/r37_signoff.txt`` the end of the sign-off log, and ``doc/images/rob_fast_r37.png`` the final layout with wiring hidden
(``build/fast/reports/final_cells.png``).

Clean rebuild
-------------

A clean checkout of 63186f5, with ``build/`` linked to an empty folder, ran ``make -j2 gds fast``.
Every database that it had written when this record was committed was the same file as its
counterpart, by ``cmp``: the base's synthesis netlist and its databases from the floorplan to the
final stage (its DEF too) against the rebuild of c363a8e, and ``rob_fast``'s netlist and databases
from the floorplan to the final stage against R37's working build, whose first closure round ran
before the repeater step was added to the closure ECO and whose views and sign-off were made with
``-o`` on the final database. The GDS files differ in their header's time stamp. The signed-off
``rob_fast`` therefore comes from its committed files alone.

