==============================
Killdeer-ROB integration notes
==============================

Killdeer-ROB (``rob_top``) is a flat ASAP7 hard block at 1.06 GHz, or 1.2 GHz
in the speed grade ``rob_fast``, with 21 fakeregfile macros, placed once for each of the NIC's two 400G fabric ports.
It sits between the MAC on its west side and the host DMA engine across the
die to the east, sends ACK descriptors and completion notices south, and is
configured over AXI4-Lite from the north. The two instances share nothing.
Ports, formats and registers are specified in the Killdeer-ROB interface
document, and this note covers what the chip has to do around the block.

Revisions
=========

Four revisions are delivered, all from one routed base in one frozen
outline. The ECOs were made on the routed database, so pins, pin order,
outline, macros, clock tree and power grid are the same in all four, and
any of them drops into the same place. Sign-off checks the frozen items for
the three ECO revisions. All four use the cell name ``rob_top``, so both
instances on a chip are of the same revision.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Revision
     - Contents
     - Change at the ports and registers
   * - ``rob``
     - Base
     - None. This is the block as the interface document specifies it.
   * - ``rob_eco1``
     - Base and the hole-fill ACK
     - When descriptors appear on ``ack_*``. No port, register or field
       changes.
   * - ``rob_eco2``
     - Base, hole-fill ACK and the overrun flag
     - eco1's ACK behaviour, plus ``STATUS.OVERRUN`` (0x004, bit 17). No
       port changes.
   * - ``rob_eco3``
     - eco2 and ``CTRL.HOLEFILL_EN``
     - ``CTRL`` bit 1 turns the hole-fill ACK off when written 0 (reset 1,
       ``CTRL`` reads 0x00000403). No port changes. Released in 1.2 (R31).

``rob_eco3`` is a metal-only change of ``rob_eco2``: it uses spare cells
that the base already holds, so its cells, their places and the fill are
exactly eco2's. In release 1.4 its wires differ from eco2's on M1 to M6 and
V1 to V5, because the edit removes an M6 wire of the hole-fill flag whose
loads it moves. V6 and M7 are eco2's, which sign-off holds (R42). A chip that
has taped out with release 1.4's eco2 takes eco3 with new masks for M1 to M6
and V1 to V5. The tracker takes the new bit
one ``clk`` cycle after the register block, on a spare flop of its own, which
the ``CTRL`` rule allows for (Changing ``HOLEFILL_EN``, in the interface
document).

There is no revision with the overrun flag alone, because eco2 was built on
eco1's database. eco1 changes what the transmit scheduler receives and eco2
changes the register map, so each is chosen by the owner of that side.

Hole-fill ACK (eco1)
--------------------

In the base a flow sends a descriptor only when its arrival count reaches
``ACK_EVERY``. In eco1 an accepted packet whose advance is above 1 (a hole
fill) also raises a descriptor at once, and its flow's count restarts at 0.
A hole fill that reaches the count in the same arrival gives one descriptor,
not two.

For example, with ``ACK_EVERY`` of 4, ``epsn`` 1000, PSNs 1001 and 1002
already received and a count of 2, PSN 1000 advances ``epsn`` to 1003. The
base only counts it (count 3) and reports nothing until the next arrival of
the flow. eco1 sends a descriptor with cumulative PSN 1003 and no ranges,
and the next arrival counts from 0.

The descriptor format, its order and the ACK latency are unchanged, and
``COUNT_ACK`` counts the extra descriptors. With ``ACK_EVERY`` of 1 eco1
behaves like the base, since each arrival raises an ACK anyway. Loss
recovery brings bursts of hole fills, so the transmit scheduler sees more
descriptors per packet. A slow ``ack_ready`` backs up to ``fab_tready`` as
in the base, and no descriptor is lost.

Overrun flag (eco2)
-------------------

eco2 adds one sticky bit to ``STATUS``. All other registers are as in the
interface document.

.. list-table:: ``STATUS`` (0x004) in ``rob_eco2``
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Bit
     - Field
     - Access
     - Reset
     - Function
   * - 0
     - ``SWEEP_BUSY``
     - ro
     - 1
     - As in the base
   * - 1
     - ``INIT_BUSY``
     - ro
     - 0
     - As in the base
   * - 16
     - ``DUP_SEEN``
     - W1C
     - 0
     - As in the base
   * - 17
     - ``OVERRUN``
     - W1C
     - 0
     - Set by an overrun, that is a packet with ``d`` from 128 to
       2^23 - 1. Old duplicates do not set it.

``OVERRUN`` lives in the core domain and follows the rules of ``DUP_SEEN``.
A write to 0x004 with ``axil_wstrb[2]`` and ``axil_wdata[17]`` high clears
it with the same one-cycle ``clk`` strobe, an overrun in the strobe's cycle
wins, and a read during the clear behaves as for ``DUP_SEEN``. Writing bits
16 and 17 together clears both in the same strobe. Only ``rst_n`` resets it,
and ``reg_rst_n`` leaves it as it is. In ``rob`` and ``rob_eco1`` bit 17
reads 0 and a write to it does nothing. ``COUNT_OVERRUN`` (0x01C) counts
overruns in all four revisions, so software on the base can poll that
counter instead.

The new flop sits on an existing ``clk`` leaf and is stitched into an
existing scan chain.

Speed grades
------------

The block comes in two speed grades. The revisions above run ``clk`` at
1.06 GHz. ``rob_fast`` runs it at 1.2 GHz (833 ps), with ``reg_clk`` at
600 MHz, and has the function of ``rob_eco3``. It is a mask set of its own,
placed and routed anew, so nothing but its outline and pins is shared with
``rob``. Choose it for a port whose fabric runs ``clk`` above 1.06 GHz, and
one of the 1.06 GHz revisions otherwise, since ``rob_fast`` draws more power
(240.95 against 211.16 mW at TT on the testbench's workload, R42)
and takes one more cycle of ACK latency (10 against 9 cycles in the
testbench). Its DMA and completion outputs pass a 2:1 select after their
registers, which its views' clock-to-output figures include.

Both grades share one footprint: the same cell name ``rob_top``, the same die
of 135 x 162 um, and the same pin names, sides, positions and layers.
``make check-pins-rob_fast`` compares the two hand-off LEF files pin for pin
and fails on any difference, so a floorplan made for one grade takes the
other unchanged. The port budgets in picoseconds are the same, so the
chip's interface timing is met at 833 ps if each side's own budget is.
What differs at the chip is the clock, the timing views and the power, and
the grade's ACK latency and counter timing (Speed grade rob_fast, in the
interface document).

Hand-off folders
================

``make handoff`` builds one folder for each revision and grade,
``build/handoff/rob``, ``build/handoff/rob_eco1``, ``build/handoff/rob_eco2``,
``build/handoff/rob_eco3`` and ``build/handoff/rob_fast``, from a clean
checkout with the installed tools. None of these files is committed. The
file names are the same in all five folders, so a chip takes one folder
whole. The views of ``rob_fast`` are timed at its own clocks: its Liberty
files carry 833 ps paths, and its ``rob_func.sdc`` creates ``clk`` at 833 ps
and ``reg_clk`` at 1666 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``MANIFEST``
     - Each file of the folder with its SHA-256, the commit it was built
       from and the sign-off run that its reports come from
   * - ``rob.odb``
     - Final OpenROAD database, routed and filled
   * - ``rob.gds``
     - Final layout. The kit has no layout for the fakeregfile macros, so
       they stay empty cells under their own names and are filled in at chip
       assembly.
   * - ``rob.lef``
     - Abstract with outline, pins, M7 supply straps and obstructions
   * - ``rob.v``
     - Final gate-level netlist, with scan chains stitched
   * - SPEF, one for SS, TT and FF
     - Parasitics extracted from the final layout
   * - ``rob_ss.lib``, ``rob_tt.lib``, ``rob_ff.lib``
     - Late timing model of ``rob_top`` in the func mode at 0.63 V, 0.70 V and
       0.77 V, for the max (setup) analysis
   * - ``rob_ss_early.lib``, ``rob_tt_early.lib``, ``rob_ff_early.lib``
     - Early timing model of the same corners, for the min (hold) analysis
   * - ``rob_func.sdc``, ``rob_shift.sdc``
     - Constraints of the two modes, written from the database
   * - Timing reports
     - Setup and hold summary for each mode and corner, and the worst paths,
       from the revision's sign-off run
   * - IR reports
     - Static drop on VDD and VSS and the place of the worst drop on each
       rail
   * - Power
     - Total power at TT on the testbench workload

Start with the ``MANIFEST``. Check the hashes, and check that the commit and
sign-off run are the ones the chip expects, because the reports belong to
that run and not to a later rebuild. The ECO stage repeats byte for byte
from one checkout to another (R19, and every stage of all three
revisions in R20 and R21, release 1.0; every database of all four revisions
in R31, release 1.2, and of all five levels in R42, release 1.4, against the
working build), but a revision rebuilt at another commit
still needs a sign-off run of its own before its reports apply.

Each corner has a late and an early Liberty view, written in one OpenROAD
run with only that corner loaded. ``write_timing_model`` gives the arcs and
tables; ``flow/view_arcs.py`` then replaces their figures with the block's own
timing of every data port in the func mode, with the 5% OCV and the macro
derates of the sign-off constraints:

- Input setup and hold times (both views): against an ideal edge of the
  port's clock at the clock port. Setup takes a 50 ps edge at the block pin
  and the port's wire inside; hold takes the ``BUFx4_ASAP7_75t_R`` input
  buffer of `Port budgets`_ with the arrival at the first pin inside taken
  off, so it leaves the port's wire out, which can only raise the hold time.
- Clock-to-output delay and output slew at each load of the table: the
  latest arrival in the late view, the earliest in the early view. The
  tables cover the block's own port net, so every output pin has zero
  capacitance and the load index is the load outside the block.

Read the pair at the top with the min and max library pairing, for example
``read_liberty -max rob_ss.lib`` and ``read_liberty -min rob_ss_early.lib``,
and keep the chip's own derate off the block's arcs, which already carry it:
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``[get_lib_cells */rob_top]``. Read alone for hold, a late view takes every
output's hold from its longest path, which release 1.0's views read up to
154 ps later than flat timing at SS, so the early view must not be left out.
Clock uncertainty is not in the views; the chip applies its own.

``make check-views`` holds each set to the order FF < TT < SS on all arcs and
every early clock-to-output entry to no later than the late one.
``make check-views-top``, one of the own checks of ``make signoff``, times a
top with a register on every port twice at each corner, once with the block
as its views and once flat with ``rob.v`` and its SPEF, and fails where the
views read any port check more than 5 ps better than flat timing. No arc
of these views passes through a macro, because the block's ports are
registered. The views are written in the func mode with ``scan_en`` held
low, so they do not cover the shift mode. Shift timing at the top uses the
netlist with its SPEF and ``rob_shift.sdc``. Both SDC files count the port
budgets from the block's mean clock arrival at its port registers, as
described under `Port budgets`_.

For timing across the ports with the netlist instead, read ``rob.v`` and
``rob_CORNER.spef`` onto the instance. Note that ``read_spef -path`` leaves
the nets through the ports without parasitics, because each has its driver
or a load at the top. ``check-views-top`` reads those nets again at the top
level from the same SPEF, and the chip's timing must do the same, to avoid
losing up to 16 fF of wire on the AXI4-Lite inputs.

The kit's extraction rules have one RC corner, so the parasitics do not
change from corner to corner. The timing reports come from sign-off's
extraction of the same layout, and the handed-off SPEF files are that
extraction.

Figures at hand-off
-------------------

Every level of release 1.4 gave ``SIGNOFF PASS`` with the release bars in
run R42, at commit fcb79f9, from a clean checkout, with nothing pending. The
release make R43 repeated every database and every figure.
Setup and hold were checked in both modes at SS, TT and FF, with extracted
parasitics and 5% OCV. The static IR drop is fed at the M7 pins, and the
worse rail is VDD in every level.

.. list-table:: Sign-off figures (R42)
   :header-rows: 1
   :widths: 16 14 14 14 20 22

   * - Level
     - Clock
     - Setup WNS
     - Hold WNS
     - Power at TT, workload
     - Static IR drop, VDD
   * - ``rob``
     - 943 ps
     - +5.9 ps
     - +6.0 ps
     - 211.16 mW
     - 1.45% (10.18 mV)
   * - ``rob_eco1``
     - 943 ps
     - +5.3 ps
     - +6.0 ps
     - 211.43 mW
     - 1.46% (10.25 mV)
   * - ``rob_eco2``
     - 943 ps
     - +4.9 ps
     - +5.7 ps
     - 211.44 mW
     - 1.46% (10.25 mV)
   * - ``rob_eco3``
     - 943 ps
     - +5.2 ps
     - +5.9 ps
     - 211.44 mW
     - 1.46% (10.25 mV)
   * - ``rob_fast``
     - 833 ps
     - +7.1 ps
     - +6.0 ps
     - 240.95 mW
     - 1.81% (12.70 mV)

The timing slack is a few picoseconds in every level, so the limits under
`Clocks`_ and `Port budgets`_ must be met as stated and leave nothing to
trade.

Figures that are estimates
--------------------------

The kit's fakeregfile macros have a single typical Liberty view (0.70 V,
25 C). The flow and sign-off use that view at SS and at FF, with a 10%
derate on the macro arcs where the cells take 5% OCV. The following figures
rest on it and are estimates:

- Setup and hold slack at SS and FF on any path that starts or ends at a
  macro pin. These are the tracker and staging read and write paths, and the
  worst slack of a revision includes them.
- The power figure at TT, of which 187.7 mW is the macros' power in the
  1.06 GHz revisions and 212.1 mW in ``rob_fast`` (R42).
- The static IR drop, which rests on that power and on the specification's
  power for each macro (see `Power`_).

The GDS holds no macro layout, so DRC and LVS inside the macros are left to
chip assembly.

What was not checked
--------------------

- DRC is judged on the sign-off command's sampled windows, 48 of the die's
  238 in each sign-off run, as its report says. Further seeded draws on
  release 1.4's ``rob`` and ``rob_fast`` all passed and cover about 73% and
  74% of the die outside the macros (R43). The rest of the die has had no
  DRC run.
- The views hold to flat timing at the top that ``check-views-top`` builds:
  a ``DFFHQNx1_ASAP7_75t_R`` on every port, ``BUFx4_ASAP7_75t_R`` on every
  input. Other drivers and loads were not tried. An input edge slower than
  50 ps at a block pin, or a load outside the tables' 1.44 to 92.16 fF, is
  outside what the views were built for.

Clocks
======

``clk`` runs at 943 ps, or 833 ps for ``rob_fast``. ``reg_clk`` is ``clk``
divided by two upstream of the block and must be phase aligned with it at the block's ports, so that every
rising edge of ``reg_clk`` coincides with one of ``clk``. The AXI4-Lite master
must run on that same ``reg_clk``.

The skew between the ``clk`` and ``reg_clk`` ports must stay within 25 ps,
early or late, at every corner. This is a required integration check. The
block's timing adds those 25 ps to the uncertainty of every path between the
two clocks, and a larger skew is covered by none of its sign-off runs.

Inside the block the ``reg_clk`` tree is balanced to the ``clk`` insertion
delay, so the port-to-port skew is what the chip has to control. For scan
shift both clocks run at 10 ns.

Port budgets
============

The block takes the delays below outside its boundary, for the signals in both
directions of each interface. They count from the mean clock arrival at the
block's port registers. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded by 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 36

   * - Interface
     - Clock
     - Outside delay
     - Peer
   * - ``fab_*``
     - ``clk``
     - 380 ps
     - MAC, adjacent to the west edge
   * - ``dma_*``
     - ``clk``
     - 520 ps
     - Host DMA, across the die
   * - ``ack_*``
     - ``clk``
     - 420 ps
     - Transmit scheduler
   * - ``cpl_*``
     - ``clk``
     - 470 ps
     - Completion consumer
   * - ``axil_*``
     - ``reg_clk``
     - 940 ps
     - AXI4-Lite master

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. In the func mode the
scan ports get 40% of their own clock each way (377 ps on ``clk``, 754 ps for
chain 15 on ``reg_clk``). In the shift mode every port gets 40% of the 10 ns
period on each side.

Pins and outline
================

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Side
     - Ports
     - Pins
     - Layer
   * - West
     - ``fab_*``
     - 579
     - M4
   * - East
     - ``dma_*``
     - 643
     - M4
   * - South
     - ``ack_*``, ``cpl_*``
     - 196
     - M5
   * - North
     - ``axil_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 143
     - M5

Pins are placed in bus order on their side at a minimum pitch of 0.18 um, and
the south pins sit east of the tracker macros. The outline is a rectangle
1.2 times as tall as wide, sized from the synthesized netlist at 48% and
fixed at RTL freeze (commit 4b138b4). The die is 135.0 x 162.0 um and the
core 130.68 x 157.68 um, which is 48.1% of the frozen RTL's synthesized area
(R10). The Killdeer-ROB block plan derives it under Sizes and margins. The
block uses M1 to M7 and leaves everything above M7 to the chip.

Power
=====

VDD and VSS are brought out as M7 straps across the block, and these straps
are the block's feed points. The chip grid must connect to them from above.
The block holds its static IR drop within 3% of the supply on each rail,
measured from those M7 pins at its workload power, with the macros taken at
3.5 mW per fakeregfile_128x64 and 2.5 mW per fakeregfile_64x64 (64.5 mW for
the 21 macros). The chip's drop down to the M7 pins adds to this, so the chip
budget must leave the block its 3% and keep the rest for the levels above.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, may be asserted asynchronously, and are synchronized inside the block.
Both clocks must run while either reset is asserted and released.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Note
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Packets and queues in flight are lost. ``fab_tready`` stays low for
       the 128-cycle sweep after release.
   * - ``reg_rst_n``
     - 2 ``reg_clk`` cycles
     - Configuration returns to its reset values. Reset the AXI4-Lite master
       with it, because a transaction in progress or presented at the reset
       gets no response.

The two can be asserted alone or together. Neither needs the other, and the
core keeps running through a register reset with the reset configuration.

A core reset in the middle of traffic puts two rules on the neighbours:

- The MAC must discard the rest of a packet cut by a core reset and resume
  with a first beat. The block takes the first beat it accepts after a reset
  as a header, so a resumed packet would have its payload parsed as one.
- The DMA peer must abandon a packet whose ``dma_last`` it never saw, since
  the block sends no further beats of it after the reset.

The block runs normally through the first two ``clk`` edges after a core
reset is asserted and takes the reset at the third, as the interface document
gives under Resets. A beat, descriptor or notice that is valid can still be
transferred at ``clk`` edges 1 to 3, whole and correct, and one that is still
waiting for its ready at the third edge is never sent.

Sender and fabric
=================

The block judges PSNs modulo 2^24 and has no ACK timer, which puts two rules
on the sender and the fabric:

- A copy of a packet, and a descriptor on the return path, must be gone before
  its flow has advanced 2^23 PSNs past it. A packet that lags by exactly 2^23
  is still dropped as an old duplicate, but beyond that the compare aliases.
  It is then counted as an overrun, and within 128 of 2^24 it would be
  accepted a second time. The block cannot detect this.
- With ``ACK_EVERY`` of N, up to N - 1 arrivals of a flow stay unacknowledged
  until more arrive. The sender must run a retransmission timeout. Its
  duplicates count toward ``ACK_EVERY`` and raise the missing ACK. eco1 adds
  ACKs on hole fills but does not remove this rule.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched
by placement. With ``scan_en`` high both clocks shift the chains at up to
100 MHz. The registers on ``reg_clk`` form chain 15 on their own, so the
chip's scan controller must clock that chain from ``reg_clk``. The eight flops
of the reset synchronizers are not on any chain, and neither are the 21
macros. ``scan_en`` is also the test enable of every clock gate.

``scan_en`` must be tied or driven low at the top in functional operation.
The block's sign-off holds it low in the func mode and high in the shift mode
by case analysis, and the chip's timing must hold it the same way, as
``rob_func.sdc`` and ``rob_shift.sdc`` do. Chain lengths differ by one flop
between the base and ``rob_eco2``, so test patterns are generated from the
netlist of the revision that is used.

Checks at the top
=================

Chip integration must check the following on the chosen revision:

- Skew between the ``clk`` and ``reg_clk`` ports at each corner, and the
  phase of ``reg_clk`` (see `Clocks`_).
- The AXI4-Lite master on the same ``reg_clk``.
- Port timing against the outside delays under `Port budgets`_, with the
  block as its late and early views read as a pair (see `Hand-off folders`_),
  or as its netlist and SPEF.
- Minimum reset lengths, both clocks running through each reset, and the
  reset rules for the MAC, the DMA peer and the other consumers.
- The sender's PSN lag and retransmission timeout.
- Supply connection to the M7 straps and the chip's share of IR drop.
- ``scan_en`` held low in functional operation, chain 15 clocked from
  ``reg_clk``, and case analysis on ``scan_en`` in chip timing.
- No chip wiring over the block on M1 to M7, and the macro layouts filled
  in at assembly.
- Margin for the estimates above, wherever the chip relies on the macros'
  timing at SS and FF or on the block's power.
