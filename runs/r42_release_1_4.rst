R42: release 1.4, the reset change on all five levels from a clean checkout
============================================================================

R40 and R41 laid out and signed off the reset change in the working build. R42 repeats every
level from a fresh clone with an empty ``build/``, compares each database with the working
build's, and signs each level off with ``--release`` beside the locked limits.

The clone started at 3860c86 with ``make -j3 gds eco3`` at 20:48. Its base and ECO stage inputs
are those of fcb79f9, because the commits after 3860c86 change only ``rob_fast``'s stages,
records and a picture target. At 21:22 the clone took 3ee2e6c and ran ``make fast`` beside it, and
both makes ended with status 0, the first after 2 h 24 min (23:12) and the second after
2 h 11 min (23:33). A first ``--release`` run of the base, started at 22:28 in the clone's first
folder, was stopped after half an hour, because no locked limits lay beside that folder and
``lock`` read not applicable. The clone was then moved beside them, on the same file system while
its makes ran on, and took fcb79f9, which adds R41's figures to ``runs/signoff.csv``. Every
sign-off run below was made at fcb79f9, and each make found every stage up to date.

Databases
---------

``cmp`` against the working build of R40 and R41:

.. code-block:: text

   same flow/synth/rob.v ... flow/final/rob.odb, flow/final/rob.v, flow/final/rob.def (every base stage)
   same eco1/final/rob.odb, eco2/final/rob.odb, eco3/final/rob.odb, eco3/final/rob.def
   same eco1/synth/rob.v, eco2/synth/rob.v, eco3/synth/rob.v, fast/synth/rob.v
   same fast/place/rob.odb, fast/cts/rob.odb, fast/global_route/rob.odb, fast/closure/rob.odb
   same fast/tree/eco_guides.odb and tree_edits.txt, fast/closure2/eco.odb, fast/closure2/rob.odb, fast/final/rob.odb

The working build's ``fast/tree/rob.odb`` could not be compared. The tree stage ran again in the
working build at 22:38, because its script's comments had changed, and the kernel ended that
run's route for lack of memory beside the clone's routes, so the file is gone. The stage's other
outputs and every later database are the same files.

Sign-off
--------

``make signoff-NAME checked-NAME SIGNOFF_FLAGS="--release -j 3"`` at fcb79f9, the base alone first
and the other four with ``make -j3``:

.. code-block:: text

   SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.005918 hold_slack_ns=0.005999 power_mw=211.158 port_skew_ns=0.02649
   SIGNOFF PASS rob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.005275 hold_slack_ns=0.006018 power_mw=211.434 port_skew_ns=0.02634 eco_cells=92 nets_rerouted=230
   SIGNOFF PASS rob_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.004856 hold_slack_ns=0.005656 power_mw=211.439 port_skew_ns=0.02483 eco_cells=13 nets_rerouted=80
   SIGNOFF PASS rob_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.005197 hold_slack_ns=0.005908 power_mw=211.441 port_skew_ns=0.02511 eco_cells=0 nets_rerouted=29
   SIGNOFF PASS rob_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.007056 hold_slack_ns=0.006043 power_mw=240.947 port_skew_ns=0.03459

``lock`` passed on each level, ``frozen`` on each ECO, and ``record`` compared every figure with
``runs/signoff.csv`` as R40 and R41 wrote it (20 or 21 items, all passing). The figures are those
of R40 and R41 to the last digit, as the databases are the same files.

The same makes ran every own check, and ``make own-checks-summary`` lists 34 lines, all
passing: four-state on RTL and netlist, scan shift through 16 chains (6,005 to 6,334 flops),
own figures, views, views at a top, the power grid of each ECO, and ``rob_fast``'s footprint and
skid checks. ``make handoff`` then built the five folders:

.. code-block:: text

   HANDOFF PASS rob: 33 files in build/handoff/rob, commit fcb79f9 clean, SIGNOFF PASS rob: 29 passed; ...
   HANDOFF PASS rob_eco1: 33 files in build/handoff/rob_eco1, commit fcb79f9 clean, SIGNOFF PASS rob_eco1: 30 passed; ...
   HANDOFF PASS rob_eco2: 33 files in build/handoff/rob_eco2, commit fcb79f9 clean, SIGNOFF PASS rob_eco2: 30 passed; ...
   HANDOFF PASS rob_eco3: 33 files in build/handoff/rob_eco3, commit fcb79f9 clean, SIGNOFF PASS rob_eco3: 30 passed; ...
   HANDOFF PASS rob_fast: 33 files in build/handoff/rob_fast, commit fcb79f9 clean, SIGNOFF PASS rob_fast: 29 passed; ...

The sign-off runs and own checks took from 23:04 to 01:13.

``make cell-mix`` on the clone's final databases of ``rob`` and ``rob_fast`` prints the tables of R40
and R41 unchanged (39,084 and 41,957 function cells, 1,276 spare cells each, SLVT 5.1% and 4.9%).
Each final database also holds 4,845 tap cells (``TAPCELL*`` masters, counted in an OpenROAD
session).

The base's ``final_cells.png`` is the same file by ``cmp`` as ``doc/images/rob_r40.png``, which R40
drew, and ``doc/images/rob_fast_r42.png`` is ``rob_fast``'s ``final_cells.png`` from this run.

What was not run
----------------

The release is not one ``make signoff`` from an empty ``build/``. The layouts came from the two
clean makes above and the sign-off runs from later makes in the same clone, so R42 gives no run
time for the whole make. R43 later ran that make at fcb79f9. The working build's ``fast/tree/rob.odb`` was not compared, for the
reason above. DRC ran on sign-off's 48 sampled windows of each level, as in every earlier run.
