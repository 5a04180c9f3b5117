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
  Both fall in the same instant as their reset.
- Valids are low and data outputs are 0 from the second edge of a reset.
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
     - A core reset one to three beats into a packet with zero payload
       (SR-1), then each reset alone and both together at their minimum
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
The mutant check draws 30 mutants over all modules and 20 more in control
logic and needs 26 and 14 of them caught. Coverage needs 90% of the RTL's
lines and branches over all runs. CI also runs the flow through global
placement, ``signoff run --early`` on the placed database, and the floorplan
check (``scripts/check_floorplan``), which holds the placed design to the
utilization, keep-outs, pin sides, macro orientation, routing layers and scan
chains of the plan.

The full sign-off (``make signoff``) rebuilds each revision from a clean
checkout and adds the gate-level runs on the synthesized and final netlists,
equivalence, crossings, timing in both modes at SS and FF, the layout checks,
power and IR drop, and DRC and LVS.

Own scripts
===========

Sign-off does not cover everything, so the project has short scripts of its
own for the following:

- A scan shift simulation that shifts a pattern through each of the 16 chains
  and checks it at ``scan_out``, with the ``reg_clk`` chain on its own clock.
- A four-state reset simulation in Icarus, in which no control output (the
  valids and readies) is unknown once the resets have acted.
- The targets that sign-off does not measure: the SLVT share (35% of cells at
  most), the outline and its aspect ratio, and the cells added or moved by
  each ECO (300 at most).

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
- Gate-level runs, equivalence, crossings and timing sign-off have not run
  yet.
- The length field is only carried, never checked, so no run relates it to
  the beats.
- Some bounds in the interface document are checked with looser limits. The
  bench allows up to 600 cycles for ``fab_tready`` after a core reset where
  the interface gives 140, and it does not time how soon a ``CTRL`` write or
  a flow-init command takes effect.
- The ECO revisions need their own cases (hole-fill ACKs for eco1, and the
  ``OVERRUN`` bit on each ``reg_clk`` phase, in the clear's cycle and cleared
  while 0 for eco2), which come with their patches.
- Timing through the macros rests on the kit's typical-only Liberty, so those
  figures are estimates.
