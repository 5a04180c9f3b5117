==============================
Killdeer-ROB integration notes
==============================

Killdeer-ROB (``rob_top``) is a flat ASAP7 hard block, placed once for each
of the NIC's two 400G fabric ports. It sits between the MAC on its west side
and the host DMA engine across the die to the east, sends ACK descriptors and
completion notices south, and is configured over AXI4-Lite from the north.
The two instances share nothing. The block's ports and registers are
specified in the Killdeer-ROB interface document.

Three revisions are delivered from one frozen outline: ``rob`` (base),
``rob_eco1`` (hole-fill ACK) and ``rob_eco2`` (eco1 plus the overrun status
bit). They have the same pins, macros, clock tree and power grid, so any of
them drops into the same place.

Clocks
======

``clk`` runs at 943 ps. ``reg_clk`` is ``clk`` divided by two upstream of the
block and must be phase aligned with it at the block's ports, so that every
rising edge of ``reg_clk`` coincides with one of ``clk``. The AXI4-Lite master
must run on that same ``reg_clk``.

The skew between the ``clk`` and ``reg_clk`` ports must stay within 25 ps,
early or late, at every corner. This is a required integration check. The
block's timing takes those 25 ps on every path between the two clocks, and a
larger skew is covered by none of its sign-off runs.

Inside the block the ``reg_clk`` tree is balanced to the ``clk`` insertion
delay, so the port-to-port skew is what the chip has to control. For scan
shift both clocks run at 10 ns.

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
       with it, because a transaction cut by the reset gets no response.

The two can be asserted alone or together. Neither needs the other, and the
core keeps running through a register reset with the reset configuration.

A core reset in the middle of traffic puts two rules on the neighbours:

- The MAC must discard the rest of a packet cut by a core reset and resume
  with a first beat. The block takes the first beat it accepts after a reset
  as a header, so a resumed packet would have its payload parsed as one.
- The DMA peer must abandon a packet whose ``dma_last`` it never saw, since
  the block sends no further beats of it after the reset.

The transmit scheduler and the completion consumer must likewise accept that a
descriptor or notice shown at the moment of the reset is withdrawn and never
sent.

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
  duplicates count toward ``ACK_EVERY`` and raise the missing ACK.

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

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. In functional mode the
scan ports get 40% of their own clock each way (377 ps on ``clk``, 754 ps for
chain 15 on ``reg_clk``). In shift mode every port gets 40% of the 10 ns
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
the south pins sit east of the tracker macros. The outline is a rectangle 1.2
times as tall as wide, sized from the synthesized netlist at 48% and fixed at
RTL freeze (tag ``rtl-freeze``). The outline is frozen at a core of
130.68 x 157.68 um (die 135.0 x 162.0 um), 48.1% of the frozen RTL's
synthesized area and 1.207 times as tall as wide; the plan, section Sizes and
margins, gives the derivation.
The block uses M1 to M7 and leaves everything above M7 to the chip.

Power
=====

VDD and VSS are brought out as M7 straps across the block, and the chip grid
connects to them from above. The block holds its own static IR drop within 3%
of the supply on each rail, measured from those M7 pins at its workload power,
with the macros taken at 3.5 mW per fakeregfile_128x64 and 2.5 mW per
fakeregfile_64x64 (64.5 mW for the 21 macros). The chip's drop down to the M7
pins adds to this, so the chip budget must leave the block its 3% and keep the
rest for the levels above.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched
by placement. With ``scan_en`` high both clocks shift the chains. The
registers on ``reg_clk`` form chain 15 on their own, so the chip's scan
controller must clock that chain from ``reg_clk``. The four flops of the reset
synchronizers are not on any chain. ``scan_en`` is also the
test enable of every clock gate. The 21 macros are not on the chains.
``scan_en`` must be tied or driven low in functional operation.

Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Final layout of each revision. The kit has no layout for the
       fakeregfile macros, so they stay empty cells under their own names and
       are filled in at chip assembly.
   * - LEF
     - Abstract with outline, pins, M7 supply straps and obstructions
   * - Liberty
     - Timing model of the block at the sign-off corners
   * - Netlist
     - Final gate-level Verilog after scan insertion
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for the functional and shift modes, with the port
       budgets above

Timing figures through the fakeregfile macros rest on the kit's typical-only
Liberty with a 10% derate, so they are estimates.

Status
======

No revision is signed off yet. Each open item stands in ``signoff/pending``
with its current figure.
