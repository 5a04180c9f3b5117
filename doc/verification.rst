==============================
Killdeer-ROB verification plan
==============================

The block is verified at the top level by one self-checking testbench,
``rob_tb``, written from the specification and the interface document by an
engineer other than the author of the RTL. It drives the fabric stream and the
AXI4-Lite port, takes every output with its own ready pattern, and compares
each transfer exactly with a packet-level reference model, ``rob_ref``. The
ordering and replay rules that the tracker implements were model-checked in
Murphi before its RTL was written.

Testbench and reference model
=============================

``rob_ref`` keeps the tracker state of every flow (expected PSN, ACK count and
bitmap), the register domain and the counters. Each header accepted at the
port is classified and applied at once, in acceptance order, and the model
queues the DMA beats, the ACK descriptor and the completion notice that the
block must produce. The bench pops those queues on every transfer and compares
every field. A descriptor also carries the cycle of its header, which gives
the ACK latency.

The bench checks these rules in every cycle of every run:

- Every output holds its value while its valid is low, and no valid falls or
  changes its data before its ready.
- ``fab_tready`` is low throughout a core reset and for the 128 cycles of the
  sweep, and the AXI4-Lite ready outputs are low throughout a register reset.
  Both fall in the same instant as their reset, and so do ``axil_bvalid`` and
  ``axil_rvalid``.
- ``dma_valid``, ``ack_valid`` and ``cpl_valid`` keep to the handshake through
  the third ``clk`` edge of a core reset, with every transfer checked against
  the model, and from that edge they are low and the data outputs are 0.
- Every AXI4-Lite response is OKAY and answers an accepted request.
- A notice is never sent before, or in the cycle of, the last beat of its
  packet.

Registers are read back and compared with the model whenever the block is
quiet. The bench has no access inside the design, so a flow-init command is
placed in the model at the first cycle with ``fab_tready`` low after its write
is accepted. This is stricter than the interface document, which allows any
such cycle up to the one in which the command takes effect.

Gate-level runs start from random state and random memory contents, so the
bench judges no output before reset has acted.

Runs
====

The runs are the ``+test`` (and ``+seed``) arguments below. Each has its own
watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together
must finish within 40 seconds, because gate-level and mutant runs repeat them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - ``workload``
     - Sustained line rate over 512 flows with sprayed reordering,
       duplicates, overruns and old duplicates, single- and multi-beat
       packets, ``ACK_EVERY`` of 1 and every output ready. Measures the four
       figures in a mixed window and a single-beat window, and gives the
       activity for power.
   * - ``review``
     - The design-review cases: one flow at spacings 1 to 5 and flows A, B,
       C, A (DR-4), flows sharing a tracker word at 1 to 5 slots in every lane
       (DR-2), ``ACK_EVERY`` of 2 with four packets (DR-5), head loss with 127
       later packets and a packet at offset 127 across the PSN wrap (DR-1),
       flow-init against packets in flight at line rate with single- and
       three-beat packets, a command during the sweep with a second one
       ignored, and flow 255 first after the sweep (SR-4, DR-2, DR-11).
   * - ``window``
     - Class boundaries of ``d`` (127, 128, 2^23 - 1, 2^23, -1), up to six
       ranges with ranges at offsets 1 and 127, every class counting toward
       ``ACK_EVERY`` from 2 to 5 and at 15, and random traffic heavy in
       duplicates, overruns and old duplicates.
   * - ``registers``
     - Reset values, write strobes, address and data in either order,
       unmapped and read-only addresses, ``ACK_EVERY`` of 0 acting as 1,
       ``DUP_SEEN`` set and cleared (masked clear, clear while 0), a read
       together with a clear and with a write, ``ENABLE`` between packets
       and in mid-packet, a duplicate swept across the clear cycle by cycle
       (DR-7), and register reads under ``axil_bready`` and ``axil_rready``
       back pressure.
   * - ``resets``
     - Each reset asserted mid-cycle and 1 ps before an edge while every
       output is valid with its ready high, the core's transfers at edges 1
       to 3 compared with a run without the reset, and ``rst_n`` asserted in
       each of 20 ``clk`` cycles after an ``INIT_CMD`` response, with
       ``STATUS`` read back to back, where a command read busy at the
       assertion must run after the sweep and one read idle must not. Then a
       core reset one to three beats into a packet with zero payload
       (SR-1), and each reset alone and both together at their minimum
       lengths, on a clock edge or mid-cycle, during traffic and at each
       offset within a register transfer (``INIT_CMD``, a ``STATUS`` clear,
       a counter read, a ``CTRL`` write), followed by an AXI4-Lite read and
       write in the first cycle after the release (DR-13).
   * - ``stalls +seed=1``, ``stalls +seed=2``
     - The completion reservation case with the queue filled to 4 to 12
       notices (SR-2), long ``cpl_ready`` stalls at one single-beat packet
       per cycle (DR-3), long ``ack_ready`` stalls at ``ACK_EVERY`` of 1
       (DR-12), counter reads during traffic, and segments of random ready
       patterns on every output.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 30 26 16 14 14

   * - FIGURE line
     - Printed by
     - Limit
     - Plan
     - Measured
   * - ``hdr_per_kcycle``
     - ``workload``, single-beat window
     - 1000 or more
     - 1000
     - 1000
   * - ``beat_per_kcycle``
     - ``workload``, lower of both windows
     - 1000 or more
     - 1000
     - 1000
   * - ``ack_per_kcycle``
     - ``workload``, single-beat window
     - 500 or more
     - 1000
     - 1000
   * - ``ack_latency_cycles``
     - ``workload``, worst descriptor
     - 11 or less
     - 9
     - 9

The measured figures come from ``signoff run signoff/rob.toml --only
lock,design,bench`` on the RTL of the current commit, in which every run above
passes.

Sign-off takes the minimum of the first three and the maximum of the latency
over every run that prints them, so only ``workload`` prints them. Every run
also prints ``FIGURE cycles``.

ECO revisions
=============

Each ECO revision's bench patch adds the cases of its own change and runs in
that revision's sign-off and in CI. eco1 adds the hole-fill ACK cases and a
hole-fill window to ``workload``, and eco2 adds the ``OVERRUN`` cases to
``registers``. eco3 adds the ``CTRL.HOLEFILL_EN`` cases below. Its bench
writes ``CTRL`` with the model's value of the bit, so that setting
``ACK_EVERY`` never turns the hole-fill ACK off by accident.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - eco3 cases
   * - ``registers``
     - ``CTRL`` reads 0x00000403 after reset, bit 1 follows ``axil_wstrb[0]``
       alone and is written with ``ENABLE``, and ``CTRL`` reads 0x00000403 in
       the first cycle after a register reset in ``resets``.
   * - ``window``
     - With the bit at 0, a hole fill raises no ACK and the fourth arrival
       does. The bit written 1 to 0 between two arrivals, and 0 to 1 with the
       count at ``ACK_EVERY`` - 1 and a hole fill as the next arrival (one
       descriptor). ``ACK_EVERY`` lowered below the count in the write that
       sets the bit. ``COUNT_HOLEFILL`` and ``STATUS.OVERRUN`` at 0. A core
       reset keeps the bit at 0 and a register reset sets it to 1. Then eight
       trials that change the bit while one flow takes a header in nearly
       every cycle, four in each direction, at ``ACK_EVERY`` of 3 and 4.

In the trials the reference model keeps both outcomes of every hole fill
accepted before the write's ``axil_bvalid`` plus 4 cycles, each with its count
and the descriptors it still owes, and drops an outcome as soon as a
descriptor or the end of the traffic contradicts it. From the fourth cycle on
every header is held to the new value, and a trial fails unless exactly one
count is left. A trial also fails unless headers were accepted 3 and 4 cycles
after ``axil_bvalid``. We checked the boundary with the effect of the bit
delayed in the RTL copy: 8 more cycles still pass, and 9 fail the trials.

The base, eco1 and eco2 benches write bit 1 of ``CTRL`` as 1 in their
write-strobe case and read it back as 0.

.. list-table:: Function checks of the ECO revisions
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Revision
     - Bench
     - Lines
     - Branches
     - Mutants (all, control)
     - Commit
   * - ``rob_eco1``
     - 7 runs pass
     - 579 of 579
     - 222 of 224
     - 30 of 30, 20 of 20
     - fcb79f9
   * - ``rob_eco2``
     - 7 runs pass
     - 581 of 581
     - 222 of 224
     - 30 of 30, 20 of 20
     - fcb79f9
   * - ``rob_eco3``
     - 7 runs pass
     - 588 of 588
     - 224 of 226
     - 30 of 30, 20 of 20
     - fcb79f9
   * - ``rob_fast``
     - 7 runs pass
     - 633 of 633
     - 244 of 246
     - 30 of 30, 20 of 20
     - fcb79f9

The figures come from release 1.4's ``signoff run --release`` on each level
(R42, at the commit shown). CI runs the same checks with ``--only
design,bench,coverage,mutants``.

The two branches left are the ``else`` arms of the ``INIT_CMD`` byte strobes
in ``rob_csr``. At a19db0e eco3's draw put one control mutant on the new
register (``cfg_holefill_en`` stuck at 0), and the ``review`` run caught it.
f5d681e takes the bit into the clk domain at the tracker (``holefill_en_q``,
set by the core reset), and the draw there found one control mutant
equivalent, which the command leaves out of the count. Its bench
prints the same figures as eco2's: 1000 headers and 1000 beats per 1000
cycles, 1000 ACKs per 1000 cycles and a worst ACK latency of 9 cycles.

The speed grade ``rob_fast`` runs eco3's bench unchanged, with the clock at
833 ps (``+period_ns=0.833``). It prints 1000 headers, beats and ACKs per 1000
cycles and a worst ACK latency of 10 cycles, one more than eco3 because of the
encoder's TURN stage. A counter read during traffic only has to stay at or
below the reference model's count and never fall, and the reads after the
streams go quiet are exact, so the counters' extra cycle passes both. From
R37 the grade's skids let two entries take turns at the outputs, and the
same bench, with its back-pressure on the DMA and completion ports, checks
that the outputs still carry the base's values in the base's cycles.
``make check-skids`` (``grade/check_skids``, in CI and among the grade's own
checks) compares the two skids directly in Icarus, the base's with the kit's
clock gate model: at the DMA and completion widths (641 and 50 bits), three
seeds of 20,000 cycles each, with random valid, ready and data, a producer
that now and then drops or changes a waiting beat, unknown data while the
valid is low and a reset about every 500 cycles. Both ready outputs, both
valids and every data bit must be equal and known in every cycle. It
passes with 68,937 transfers in all.

Protocol models
===============

Two Murphi models under ``model/`` are run by ``make model`` outside CI. The
message model has a sender spraying PSNs over paths that reorder, drop and
duplicate, the receiver window and the SACK, and checks delivery exactly once,
ACK correctness and progress. The pipeline model runs the tracker cycle by
cycle at the smallest size at which requests collide (two flows in one macro
word, a short window) with the stages, macro behaviour, RDQ patch, forwarding
paths, sweep and flow-init slots of the plan. Their sizes, what they leave out
and the cases they produced are given in the Killdeer-ROB protocol models
document. Each counterexample is a case of the ``review`` run.

Sign-off and CI
===============

Every landing runs ``signoff run --only lock,design,bench``, with mutants
added from the first landing whose bench passes and coverage from RTL freeze.
CI runs the same design, bench, coverage and mutant checks on ``rob_eco1``,
``rob_eco2``, ``rob_eco3`` and ``rob_fast``, from their patched sources. It runs eco1 and
eco2 with ``-D frozen_list=/dev/null``, because their configurations include
the ECO stage's list of moved cells, which only a layout build writes and
which these checks do not read.
The mutant check draws 30 mutants over all modules and 20 more in control
logic and needs 26 and 14 of them caught. Coverage needs 90% of the RTL's
lines and branches over all runs. CI also runs the flow through global
placement, ``signoff run --early`` on the placed database, and the floorplan
check (``scripts/check_floorplan``), which holds the placed design to the
utilization, keep-outs, pin sides, macro orientation, routing layers and scan
chains of the plan. It does the same for ``rob_fast`` (``make ci-fast``), whose
floorplan is held to the utilization ceiling, because it takes the base's
outline.

The full sign-off (``make signoff``) rebuilds each revision from a clean
checkout and adds the gate-level runs on the synthesized and final netlists,
equivalence, crossings, timing in both modes at SS, TT and FF, the layout checks,
power and IR drop, and DRC and LVS.

Own scripts
===========

Sign-off does not cover everything, so the project has short scripts of its
own. Each one ends with a PASS or FAIL line and exits non-zero on a miss. A
check that cannot run (a missing tool, file or report section, an unreadable
line, a crash or a time-out) fails in the same way.

Every check runs on each of the three revisions with that revision's own
inputs. The base ``rob`` takes its RTL from ``design.json`` and its layout
and views from ``build/flow``. The ECO revisions ``rob_eco1`` and
``rob_eco2`` take the patched RTL listed in ``designs/rob_eco1.json`` and
``designs/rob_eco2.json``, and their layout and views from ``build/eco1``
and ``build/eco2``. A target named after the check and the revision (for
example ``make scan-shift-rob_eco2``) runs one check, ``make
own-checks-rob_eco2`` runs the four checks of that revision, and ``make
own-checks`` runs all twelve. Each check writes its files, and a log of what
it printed, under ``build/checks/REVISION``. The short targets ``make
four-state``, ``make scan-shift``, ``make own-figures`` and ``make
check-views`` run the base.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it does
     - Limit
   * - ``scan-shift``
     - Writes the netlist of the final database, shifts a pattern through
       each of its 16 chains in Icarus and compares it at ``scan_out``, with
       the ``reg_clk`` chain on its own clock.
     - every bit of every chain
   * - ``four-state``
     - Resets the RTL and the final netlist in Icarus and watches the
       control outputs (the valids and readies).
     - none unknown once the resets have acted
   * - ``own-figures``
     - Prints the utilization, outline and clock figures of the final
       database and judges the two targets that sign-off does not measure.
     - SLVT at most 35% of cells, die height 1.2 times its width
   * - ``check-views``
     - Compares the SS, TT and FF Liberty views of the revision.
     - see below

``make signoff`` runs all twelve checks after the three sign-off runs,
whatever their verdicts, and then builds the hand-off folders (``make
handoff``). It calls make with ``-k``, so a failed check or folder does not
stop the others. At the end it prints the verdict line of every check of
every revision, and it fails if any sign-off run, check or folder failed.
On R17's layouts the four checks of one revision take about 20 minutes, most
of them in the two gate-level simulations (about 8 minutes for the four-state
runs and 11 for the scan shift).

The outline is judged on the die, because that is what the top places. The
core is set in whole rows (0.27 um) and sites (0.054 um) inside a fixed
margin, so the die's ratio can miss 1.2 by one row height plus 1.2 site
widths over the die width, which is 0.0025 at 135 um. The base's die is
135 x 162 um and reads exactly 1.200, while its core (130.68 x 157.68 um)
reads 1.207. The ECO size limit (300 cells added or moved) is a goal of each
ECO's sign-off configuration, not an own script.

Each ECO must leave the power grid as it found it. The ``[frozen]`` table of
an ECO's sign-off configuration holds the macros and the other start cells
(fill aside) in place, but it has no item for the grid, and its ``layers``
item would also compare the signal wires that every ECO reroutes. ``make
check-power-grid`` (or ``check-power-grid-eco1`` and ``check-power-grid-eco2``
alone) therefore runs ``scripts/check_power_grid.tcl``, which reads the
revision's final database and the database that its ECO started from in one
OpenROAD session. It compares every special wire, via and block pin of
``VDD`` and ``VSS`` by layer or via, shape type and box, and fails on any
shape lost or gained, on a missing database or net, and on a start without
special wiring. On R17 both revisions keep all 26,699 ``VDD`` and 27,553
``VSS`` shapes.

The views check guards the way the timing views are written. A timing model
written while a slower corner is loaded in the same session gets that
corner's clock-to-output delays, which hides hold misses at the top, so the
flow writes each corner in a session of its own. The check reads
``rob_ss.lib``, ``rob_tt.lib`` and ``rob_ff.lib`` from the revision's
``views`` folder and requires the following:

- ``nom_voltage`` is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.
- Every clock-to-output arc (``rising_edge``) and clock tree path
  (``max_clock_tree_path`` and ``min_clock_tree_path``) is in all three
  views, with the same pins and load index.
- Every entry of their ``cell_rise`` and ``cell_fall`` tables is strictly
  smaller at FF than at TT, and at TT than at SS.

We check the order on every entry rather than only the first, because the
R16 views keep at least 46 ps between neighbouring corners on every entry.
They have 849 arcs with 11,838 entries in each view.

The hand-off script is not a check, but it will not pass an incomplete
folder. ``make handoff`` fails and leaves no folder for a revision when any
of its inputs is missing or empty, when its database or GDS is not the file
that its sign-off run read (the SHA-256 recorded in the run's
``report.json``), or when the run's log and report disagree on the verdict.
A run whose verdict is neither PASS nor OPEN still gets its folder, so that
the record is complete, but the target fails.

Views against a top
-------------------

``make check-views-top-NAME`` holds the Liberty views of one revision to
flat timing of its final netlist, and ``make check-views-top`` does so for
all three. It takes about two minutes a revision and is one of the own checks
that ``make signoff`` runs, so that target fails with it. ``scripts/check_views_top`` writes a top netlist,
``views_top``, that instantiates ``rob_top`` as ``block`` and puts a
``DFFHQNx1_ASAP7_75t_R`` on every data port. Each input is driven from its
register through a ``BUFx4_ASAP7_75t_R``, the driver that the integration
notes assume. The registers are clocked from the top's ``clk`` and
``reg_clk`` ports, on the clock that ``rob_func.sdc`` gives their port. The
top takes its clocks (``reg_clk`` is ``clk`` divided by 2), uncertainties,
OCV derates and the case analysis on ``scan_en`` from the same file, and it
stops with an error on any line there that it does not read. ``rst_n`` and
``reg_rst_n`` only have exceptions in the func mode, so they are left out
with ``scan_en``. The top registers see no insertion delay, so the slacks
themselves are not top-level figures. Only their difference is judged.

Each corner is timed in ``sta``, in two sessions of two threads, one after
the other:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reading
     - Block
     - Parasitics
   * - view
     - ``rob_CORNER.lib`` for the max analysis and ``rob_CORNER_early.lib``
       for the min analysis, with the top's derate kept off their arcs
     - none
   * - flat
     - ``rob.v`` with the corner's cell Liberty and the macros' Liberty, as
       ``flow/settings.mk`` lists them for the flow
     - the revision's SPEF, read onto the instance with ``read_spef -path``

``read_spef -path`` leaves every net through a block port without
parasitics, because its driver or a load sits at the top. The script
therefore writes these nets again at the top level from the same SPEF, with
the top register's pin in place of the port, and the flat session fails when
any driver with loads is still unannotated. Without this the flat reading
missed up to 16 fF of wire on the AXI4-Lite inputs, whose input buffers sit
far from their pins. The flat reading then gives +3.17 ps as the worst setup
slack inside the base at SS, where sign-off gives +3.2 ps (R20).

For each data port the script takes the worst setup and hold slack at the
top's pin on the port's net (the buffer's output for an input, the register's
D for an output), which covers every top path through that port. It prints
the worst difference at each corner, view minus flat, with the port where it
lies. The check fails when the view is more than 5 ps optimistic at any port,
when a port has a path in one reading only, or when any step cannot run (a
missing file, an unread line, an STA error, or a session that does not end
within 30 minutes). We allow 5 ps because that is the hold margin that the
flow keeps at the clock tree stage (``HOLD_MARGIN_PS``), and a view that is
more optimistic than that can hide a hold miss that the block itself would
have repaired.

A hand-off folder is checked with the command below, where ``{corner}`` is
typed as it stands::

    scripts/check_views_top HANDOFF --netlist HANDOFF/rob.v \
      --spef 'HANDOFF/rob_{corner}.spef' --out DIR

Release 1.0's views, one ``write_timing_model`` table per arc, failed the
check at every corner of all three revisions (R20, and R21 with the same
files). ``make check-negatives`` runs it once more on a copy of the SS views
whose early view carries the late view's tables, where it must fail. Of the
1,556 data ports, 58 have no path in either reading (outputs tied low and
unused inputs). Release 1.0's figures were as follows, view minus flat, the
worst port in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Revision
     - Corner
     - Setup
     - Hold
   * - ``rob``
     - SS
     - +34.5 ps (``fab_tdata[27]``)
     - +152.6 ps (``axil_awready``)
   * - ``rob``
     - TT
     - +24.0 ps (``fab_tdata[27]``)
     - +111.1 ps (``axil_awready``)
   * - ``rob``
     - FF
     - +18.1 ps (``fab_tdata[27]``)
     - +86.8 ps (``axil_awready``)
   * - ``rob_eco1``
     - SS
     - +34.5 ps (``fab_tdata[27]``)
     - +154.2 ps (``axil_awready``)
   * - ``rob_eco1``
     - TT
     - +24.0 ps (``fab_tdata[27]``)
     - +112.6 ps (``axil_awready``)
   * - ``rob_eco1``
     - FF
     - +18.0 ps (``fab_tdata[27]``)
     - +88.4 ps (``axil_awready``)
   * - ``rob_eco2``
     - SS
     - +34.5 ps (``fab_tdata[27]``)
     - +150.9 ps (``axil_awready``)
   * - ``rob_eco2``
     - TT
     - +24.0 ps (``fab_tdata[27]``)
     - +110.0 ps (``axil_awready``)
   * - ``rob_eco2``
     - FF
     - +18.1 ps (``fab_tdata[27]``)
     - +86.6 ps (``axil_awready``)

Output setup reads up to 7 ps optimistic at SS and up to 13 ps at TT and FF,
on up to 150 ports, and this was not traced further. The two large errors
have known causes. ``write_timing_model`` writes one delay table for each
clock-to-output arc, from the longest path, so the top reads an output's
early arrival from that path. This gives every output between 2 and 154 ps
of hold that it does not have, most on the AXI4-Lite ready signals and
``fab_tready``. The setup and hold constraints of the inputs carry no OCV,
while the flat reading derates the block's input paths and its clock tree by
5%. This makes input setup up to 35 ps and input hold up to 24 ps optimistic
at SS. With the derates taken out of the top (base, SS), the inputs come
within 10 ps either way, and output hold is still up to 161 ps optimistic.
Those views could not serve for hold at the top.

Release 1.1's views (R23) keep ``write_timing_model``'s arcs and take their
figures from the block's own timing of each port, a late and an early view
a corner (see the integration notes). They pass at every corner of all three
revisions, with the view at most 0.4 ps optimistic on any port. They are
pessimistic instead on some ports, by up to 58 ps in setup at SS on the
AXI4-Lite inputs, where the 50 ps edge that the late views take at every
input pin is slower than the top's buffer gives, and by up to 12 ps in hold
on inputs with long port wires, which the early figures leave out.

A view of the FF corner written in one session with SS and FF loaded, the
fault that the views check guards against, fails with the FF output hold up
to 413.9 ps optimistic (``axil_awready``), against 86.8 ps for the released
FF view.

Negative cases
--------------

``make check-negatives`` runs each own check once on a copy of its input
with one fault, written under ``build/checks/negatives``. A case passes only
when its check fails with the expected message, because a check that fails
for another reason (a crash, say) has not shown that it sees the fault. The
target prints one line for each case and fails if any case does not pass.
The inputs are set by make variables, so the target runs on any build:
``FIGURES_DATABASE`` (routed database), ``FLOORPLAN_DATABASE`` (placed
database, ``build/flow/global_place/rob.odb`` by default),
``NEGATIVE_NETLIST`` (final netlist), ``NEGATIVE_SPEF`` (its SPEF) and
``VIEWS_DIR``. It takes about 16 minutes, most of them in the scan simulation. The cases use the base's
inputs, because every revision runs the same scripts, and the skid case the
grade's sources in ``build/fast/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Bad input
     - Expected failure
   * - ``scan_shift_sim``
     - Final netlist with ``scan_in[0]`` and ``scan_in[1]`` swapped
     - ``scan_in[0]`` reaches ``scan_out[1]``
   * - ``scan_shift_sim``
     - Final netlist with the clock of one chain flop tied low, which the
       chain tracing does not see
     - wrong bits on that chain in the simulation
   * - ``four_state_sim``
     - RTL with the reset of ``axil_bvalid`` removed
     - ``axil_bvalid`` unknown after reset
   * - ``own_figures.tcl``
     - Routed database with every second cell swapped to SLVT
     - SLVT share above 35%
   * - ``own_figures.tcl``
     - Routed database with the die 5.4 um taller
     - aspect ratio off 1.2
   * - ``check_views``
     - FF view replaced by the SS view
     - FF ``nom_voltage``
   * - ``check_views``
     - FF view with the FF header and the SS arcs
     - corner order
   * - ``check_views_top``
     - SS early view replaced by the SS late view's tables, timed at SS
     - ports more than 5 ps optimistic
   * - ``check_floorplan.tcl``
     - Placed database with ``u_plc.u_stg_0`` moved 30 um south
     - macro overlap and halo
   * - ``check_floorplan.tcl``
     - Placed database with ``fab_tvalid`` moved to the east edge
     - pin side
   * - ``check_power_grid.tcl``
     - Routed base against its copy with one ``VDD`` strap on M5 moved
       0.5 um east
     - two ``VDD`` shapes differ
   * - ``grade/check_skids``
     - The grade's skid with its pointer moved on a stalled transfer too
     - outputs differ from the base's skid (6,775 of 20,000 cycles at
       width 641, seed 1)

The floorplan check runs on the placed database as in CI, so its
floorplan-stage items (utilization and core outline) and the four-state run
on the netlist have no negative case.

What is not covered
===================

- Only shift is simulated in scan mode. Capture and pattern generation are
  not part of this block.
- The bench runs both clocks exactly aligned. The 25 ps port skew is covered
  only by the timing constraints.
- The counters are never driven to their 2^32 wrap.
- The base bench checks a duplicate that meets the ``DUP_SEEN`` clear only for a
  single change from clear to set, not for the exact cycle. A design in which the
  clear wins would pass it. The eco2 bench checks the same race on ``OVERRUN``
  cycle by cycle, and that check caught such a fault on the eco2 RTL.
- No register access uses an unaligned address, so the 12-bit decode is not
  exercised below bit 2.
- The bench checks that ``INIT_BUSY`` falls within 16 cycles of the response,
  not its exact timing, and it accepts any completion queue depth that loses
  no notice.
- The length field is only carried, never checked, so no run relates it to
  the beats.
- Some bounds in the interface document are checked with looser limits. The
  bench allows up to 600 cycles for ``fab_tready`` after a core reset where
  the interface gives 140, and it does not time how soon a ``CTRL`` write or
  a flow-init command takes effect. The eco3 bench does time it for
  ``HOLEFILL_EN``.
- The base bench has no case for the ECO revisions' behaviour (hole-fill ACKs
  for eco1, the ``OVERRUN`` bit on each ``reg_clk`` phase, in the clear's
  cycle and cleared while 0 for eco2, and ``HOLEFILL_EN`` for eco3). Those
  cases come with each revision's bench patch and run in its sign-off and in
  CI.
- The ``HOLEFILL_EN`` trials change the bit on one flow at a time. The model
  cannot keep open outcomes for two flows at once, and says so with a
  ``BENCH FAIL`` line if a run tries.
- Timing through the macros rests on the kit's typical-only Liberty, so those
  figures are estimates.
