R43: release 1.4 as one clean make, and seeded DRC draws
=========================================================

R42 made release 1.4's layouts with two clean makes and then signed each level off on its own, so
the whole release make had no measured run time. R43 runs that make once at the release commit.
A fresh clone of fcb79f9 (tag ``v1.4``) was placed beside the locked limits, with ``build/`` a link
to an empty folder, and ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS="--release -j 4"

It started at 02:23:21 and ended at 06:45:17 with exit status 0, after 4 h 21 min 55 s, within
the aim of about 4.5 hours (release 1.3's make took 5 h 49 min in R39). The make's own order
was kept, so the views and sign-off runs of a finished level took make slots beside the later
levels' stages.

.. code-block:: text

   02:23:59  base synthesis netlist
   03:41:36  base detailed route           03:59:03  rob_fast detailed route
   04:06:46  base final database           04:39:23  rob_fast tree stage
   04:45:42  eco1 final database           04:48:40  base sign-off run ends
   04:57:00  rob_fast final database       05:26:22  eco2 final database
   05:29:54  eco1 sign-off run ends        05:54:33  eco3 final database
   05:58:41  rob_fast sign-off run ends    06:09:45  eco2 sign-off run ends
   06:45:09  eco3 sign-off run ends        06:45:17  hand-off folders and spare picture built

The machine's used memory, sampled every 30 s, peaked at 44.8 GB of 47 GB at 04:31, while
the base's sign-off run, eco1's ECO stage and ``rob_fast``'s tree stage ran. The largest single
process held 17.6 GB. Seeded DRC draws (below) ran beside the make at the lowest priority until
04:46. A guard ended one of them at 04:29, when 6 GB were left, and the draws were then stopped to
leave the rest of the make its memory. The make's run time includes their load.

Sign-off and hand-off
---------------------

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   HANDOFF PASS rob: 33 files in build/handoff/rob, commit fcb79f9 clean, SIGNOFF PASS rob: 29 passed; ...
   HANDOFF PASS rob_fast: 33 files in build/handoff/rob_fast, commit fcb79f9 clean, SIGNOFF PASS rob_fast: 29 passed; ...

Every run applied the release bars. ``lock``, ``goals`` and ``record`` passed on all five levels,
and ``frozen`` on each ECO revision. Every figure that the runs wrote equals R42's, except the
RTL simulation's run time. The own checks' summary lists 34 lines, all passing, and
``make check-skids`` passed as well. The five hand-off folders hold 33 files each. The check lines
of every run are in ``r43_signoff.txt``.

Databases
---------

``cmp`` against R42's clone:

.. code-block:: text

   same  61 files: every synthesis netlist, stage database, DEF and final netlist of the five levels,
         fast/tree/rob.odb among them
   SPEF  23 files equal once their *DATE lines are taken out
   GDS   5 files equal once their 193 to 198 BGNLIB and BGNSTR time stamps are blanked

Between eco2's and eco3's final DEF, the signal wires differ on M1 to M6 and the vias on V1 to V5
(4 V5 vias removed, none added), and M7 and V6 are the same, as ``frozen`` holds them. That
comparison read the DEFs' NETS sections in a Python session.

The base's and ``rob_fast``'s ``final_cells.png`` are the same files as ``doc/images/rob_r40.png``
and ``doc/images/rob_fast_r42.png``.

Seeded DRC draws
----------------

Each sign-off run checks 48 of the die's 238 windows of 10 um. Further draws ran on R42's final
databases of ``rob`` and ``rob_fast``, the same files as R43's: one at a time beside the make, at
the lowest priority, and four at a time after it (rob 4307 to 4310, rob_fast 4308 to 4311):

.. code-block:: text

   signoff run signoff/NAME.toml --only drc --seed N -j 3 --out DIR     (seed 4301 at -j 4, normal priority)

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Result
     - Time a draw
   * - ``rob``
     - 4301 to 4310
     - ``PASS drc 3 of 3`` in each
     - 440 to 804 s
   * - ``rob_fast``
     - 4303 to 4311
     - ``PASS drc 3 of 3`` in each
     - 605 to 803 s

Seed 4302 did not run on ``rob_fast``: the checkout lacked the generated file
``designs/rob_fast.json``, and the command stopped with an error before any DRC. Seed 4307 on
``rob`` and seed 4308 on ``rob_fast`` were ended beside the make, as said above, and ran again in
full after it. Each draw's markers lay only in the rules that stock blocks break too, which the command
does not judge.

Taking each drawn window as the 10 um square around the centre of its cells' extent, the ten
draws on ``rob`` cover about 59% of the die and the nine on ``rob_fast`` about 59%, since draws
overlap. The 21 macros take 25% of the die, and of the area outside them the draws cover about
73% and 74%. The rest of release 1.4's die area has had no DRC run beyond the sign-off runs' own
windows.

What was not run
----------------

``make check-negatives`` was not run again, since no check changed. No layout of the ECO
revisions had seeded DRC draws of its own.
