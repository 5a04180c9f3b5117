=======================
Killdeer-ROB block plan
=======================

The NIC has one receive reorder and SACK engine for each of its two 400G
fabric ports. Senders spray every flow across all fabric paths, so packets of
a flow arrive out of order, duplicated or not at all. Killdeer-ROB takes the
fabric stream from the MAC at one header and one payload beat per cycle,
keeps a 128-PSN receive window for each of 512 flows, places the payload of
accepted packets in host memory through the DMA stream, and returns SACK
descriptors to the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz
with about 50,000 instances and 21 fakeregfile macros.

The ports, formats and registers are specified in the Killdeer-ROB interface
document. This plan covers how the block does it, and the floorplan and
clocking that carry it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Instance
     - Module
     - Work
   * - ``u_in``
     - ``rob_in``
     - Input skid, credit accounting, first-beat tracking, flow-init slots
   * - ``u_parse``
     - ``rob_parse``
     - Header fields, flow compares for forwarding and sweep slots
   * - ``u_trk``
     - ``rob_trk``
     - Window tracker with the four state and eight bitmap macros, sweep
   * - ``u_sack``
     - ``rob_sack``
     - SACK encoder, descriptor queue and ``ack_*`` port
   * - ``u_plc``
     - ``rob_plc``
     - Staging buffer (nine macros), verdict queue, DMA read side
   * - ``u_cpl``
     - ``rob_cpl``
     - Completion queue with reservation, ``cpl_*`` port
   * - ``u_stat``
     - ``rob_stat``
     - Counters, sticky bits, flow-init and clear handshakes on ``clk``
   * - ``u_csr``
     - ``rob_csr``
     - AXI4-Lite slave and configuration on ``reg_clk``

Macros, clock gates and synchronizers sit behind the wrappers
``rob_rf128x64``, ``rob_rf64x64``, ``rob_clock_gate`` and
``rob_reset_sync``. ``N_EF`` and the queue sizes are in ``rob_pkg``.

Pipeline
========

We count edges from E0, the ``clk`` edge that accepts a packet's first beat.
The tracker and the SACK encoder never stall. Back pressure from the outputs
is handled entirely by the input credits.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 70

   * - Edge
     - Stage
     - Unit
     - Work
   * - E0
     - IN
     - ``u_in``
     - Beat leaves the input skid into the staging write register
   * - E1
     - PARSE
     - ``u_parse``
     - Header fields registered, flow compared with the three slots ahead
   * - E2
     - RD
     - ``u_trk``
     - All twelve tracker macros latch read address ``flow[6:0]``
   * - E3
     - RDQ
     - ``u_trk``
     - Lane-selected read data registered, patched from the WB register
   * - E4
     - UPD
     - ``u_trk``
     - Forwarding, classification, bit set, advance, ACK count and trigger,
       verdict
   * - E5
     - WB
     - ``u_trk``
     - Macros latch the write-back, ACK request registered into the encoder
   * - E6
     - EDGE
     - ``u_sack``
     - Bitmap rotated to PSN order, edge vector
   * - E7
     - RANK
     - ``u_sack``
     - Saturating prefix count of the edges
   * - E8
     - FIND
     - ``u_sack``
     - ``N_EF`` finders encode the ranges, descriptor loaded into the output
       skid
   * - E9
     -
     -
     - Descriptor transferred on ``ack_valid`` and ``ack_ready``

An uncontended ACK therefore takes 9 cycles from E0 to its transfer, against
the specification's 11. The descriptor queue behind the encoder is bypassed
when it is empty, so it adds nothing in the uncontended case. Any stage added
on the bitmap path comes out of the two spare cycles.

Window tracking
===============

Classification, the advance and the ACK count follow the rules in the
interface document (Window and classification). The hard part is timing. A
packet's received bit, expected PSN and ACK count must reach the next packet
of its flow in the following cycle, because the block takes back-to-back
packets of one flow at line rate.

Forwarding and the one-cycle loop
---------------------------------

The loop runs from the UPD result register through the forwarding
multiplexer, classification, bit set, advance and ACK count back into the UPD
result register. PARSE compares each header's flow with the three slots ahead
of it, and the multiplexer selects are registered, so only data runs in the
loop. The advance is a count of consecutive ones over 129 bits (offset 128 is
a constant zero).

Three writes can still be in flight when a packet's read address is latched at
RD. The two younger ones are forwarded at UPD from the UPD result and WB
registers. PARSE compares full flow numbers for these, since a flow sharing
the word is a different flow.

The RDQ patch
-------------

The oldest of the three writes lands in the macros on the same edge that
latches the read, and the macro returns X on the bits that the write enables.
We patch that case at RDQ from the WB register, which holds the full 192-bit
state of its flow. For example, with flows 7, 9, 11 and 7 in consecutive
slots, the first update of flow 7 is written on the edge that latches the
second read of flow 7, and the patch supplies it.

Sweep slots compare only ``flow[6:0]``, because a sweep write clears the
whole word (all four lanes). This covers a header of flow 255 as the first
slot after the sweep, which reads word 127 while the sweep is still writing
it.

ACK trigger
-----------

The per-flow count, its compare with ``ACK_EVERY`` and its restart sit in UPD,
inside the loop. The request is registered with the UPD result, and WB only
passes it on to the encoder. eco1 adds its hole-fill condition at the same
place.

SACK encoder
============

The encoder takes the written-back bitmap and expected PSN of each request.
EDGE rotates the bitmap so that offset 0 is the expected PSN, which is always
clear, pads a clear bit below offset 0 and above offset 127, and forms
``e[i] = b[i] ^ b[i-1]`` for offsets 1 to 128. RANK gives each edge its rank
by a prefix count that saturates at 8. Finder k at FIND selects the edge of
rank k, so eight finders encode four ranges in one pass. Range starts need
7 bits and exclusive ends 8 bits.

With ``N_EF`` of 4 the encoder needs two passes for a full descriptor and
makes one ACK every two cycles. Since the tracker never stalls, that would
need a request queue in front of the encoder, credited at E0. We do not build
it, because ``N_EF`` is 8. Any later change to fewer finders must add that
queue and its credit first.

Placement and credits
=====================

Nine 64x64 macros hold 64 beats of ``{keep, data}``, 64 bits in each macro.
A 64-entry last-beat flag array in flip-flops marks the packet ends, and a
64-entry verdict queue written at UPD tells the read side whether each packet
is placed or dropped. The header stays in the stored first beat, so the read
side takes the host address, flow, PSN and length from there. The read side
prefetches one beat ahead of the DMA output skid because the macro read takes
a cycle.

``u_in`` withholds ``fab_tready`` when the staging buffer, the verdict queue
or the ACK descriptor queue lacks room for everything in flight, counting the
two beats of the input skid. The returns are ``stg_free`` and ``vf_free`` from
``u_plc``, ``ack_credit_free`` from ``u_trk`` for a header that passed UPD
without an ACK, and ``ackq_free`` from ``u_sack`` for a descriptor
transferred on ``ack_*``.

The completion queue is deliberately outside the credit. Single-beat packets
at line rate would each hold a completion credit for 8 to 9 cycles against
8 entries, and the input would drop to 750 to 857 headers in 1000 cycles.
Instead ``u_plc`` reserves a completion entry when an accepted packet's last
beat enters the DMA skid, and a last beat waits while occupied plus reserved
entries equal 8. Without the reservation, two last beats leaving back to back
into a queue with one free entry would lose a notice.

Status and completions
======================

``u_csr`` serves AXI4-Lite on ``reg_clk`` and holds ``CTRL``, ``INIT_PSN`` and
``INIT_CMD``. The counters and sticky bits live in ``u_stat`` on ``clk``,
driven by one-cycle event pulses from ``u_trk``, ``u_sack`` and ``u_cpl``. A
write-one-to-clear becomes a strobe of exactly one ``clk`` cycle, and an event
in that cycle wins, so a duplicate that lands on either phase of ``reg_clk``
is never lost. The flow-init request crosses as a four-phase handshake
(``init_req``, ``init_taken``, ``init_done``).

``u_cpl`` sends one 64-bit notice for each accepted packet after its last beat
has left, through its 8-entry queue and a two-entry skid.

Reset and initialization
========================

``rst_n`` reaches the core through a two-flop synchronizer on ``clk``, and
every other core register resets synchronously, since the kit's scan flops
have no asynchronous reset. After release the tracker sweeps all 128 words of
its twelve macros with a full mask in 128 cycles. ``fab_tready`` stays low
through the reset and the sweep. A flow-init command that arrives meanwhile
waits for the sweep to finish.

``reg_rst_n`` has its own two-flop synchronizer on ``reg_clk``. Both minimum
lengths (4 ``clk`` cycles and 2 ``reg_clk`` cycles) come to 3.8 ns. Since the
synchronizers assert at once, every register of the domain sees several edges
in reset, and the other domain sees the reset across at least two
``reg_clk`` edges, so no handshake between the domains can miss it. What each reset
does alone is given in the interface document (Resets).

Memories and lane interleaving
==============================

All 21 macros are the kit's fakeregfile 1R1W macros with ``rclk`` and
``wclk`` on ``clk``. Their Liberty is typical only (218 ps clock to read data,
50 ps setup and hold), so every timing figure through them is an estimate and
carries a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Instances
     - Macro
     - Contents
   * - ``u_trk/u_st_0`` to ``u_st_3``
     - fakeregfile_128x64
     - Flow state (expected PSN, ACK count, flags), 16 bits of each flow in
       each macro
   * - ``u_trk/u_bm_0`` to ``u_bm_7``
     - fakeregfile_128x64
     - Received bitmap, macro m holding bits 16m+15 to 16m of each flow
   * - ``u_plc/u_stg_0`` to ``u_stg_8``
     - fakeregfile_64x64
     - Staging beats, macro k holding bits 64k+63 to 64k of the 576-bit beat

A tracker word ``flow[6:0]`` holds four flows, one in each 16-bit lane, and
``flow[8:7]`` picks the lane. Flow 133, for example, lives in word 5, lane 1,
next to flow 5 in lane 0. Writes use ``wmask_in`` to touch only their lane.
Selecting 16 bits at each macro brings 128 bitmap bits and 64 state bits back
to the tracker instead of 768. All twelve tracker macros are read in every
cycle.

Clocks
======

``clk`` has a period of 943 ps. ``reg_clk`` is divided by two upstream and
enters on its own port, so the AXI4-Lite master and the block share its
edges. The SDC declares it as a generated clock of ``clk`` (divide by 2) on
that port. Integration must keep the skew between the two clock ports within
25 ps at every corner, and the SDC adds those 25 ps to the uncertainty of
every path between the clocks (53 ps for setup, 33 ps for hold). The paths
between the domains are synchronous, and a ``reg_clk`` register is stable for
two ``clk`` cycles.

After clock tree synthesis the ``reg_clk`` root is delayed to match the
``clk`` insertion delay, and the remaining skew is reported. The macro clock
pins are tapped from the tree about 50 ps early. Their 50 ps hold is then met
by skew instead of buffer chains, and the register-to-macro write paths pay for
it in setup.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``rob_clock_gate``) are used only
on large storage written rarely, the descriptor and completion queue entries.
Their test enable is ``scan_en``.

Scan
====

Scan insertion puts every flip-flop on 16 chains stitched by placement. The
``reg_clk`` registers form one chain of their own and the other 15 hold the
``clk`` registers. The macros are outside the chains, and no chain ends on the
first stage of a synchronizer. Shift runs with ``scan_en`` high and both clocks
at 10 ns.

Floorplan
=========

::

               north: axil_*, clk, reg_clk, rst_n, reg_rst_n, scan_*
      +--------------------------------------------------------------+
      | u_csr     u_stg_0 ... u_stg_8 (one row, pins facing west)    |
      |                                                              |
    W | u_in, u_parse    write bus  ->      read bus  ->    dma regs | E
      |                                                              |
      | u_st_0,1 | spine | u_bm_0..3    u_st_2,3 | spine | u_bm_4..7 |
      | (four columns of three, pins facing the spines)      u_sack  |
      +--------------------------------------------------------------+
               south: ack_*, cpl_*

The nine staging macros form a west-to-east row along the north edge. Their
pins face west into channels that are kept free of cells, and the write bus
from the input registers and the read bus to the DMA registers run along the
row. Every vertical cut through that region carries the 576 bits of the two
buses together, so pin access matters more than the length of the row.

The twelve tracker macros stand in four columns of three near the south edge.
Each pair of columns faces a spine that holds the lane logic. The west column
of each pair is mirrored so that its pins face east. The UPD logic sits at the
north ends of the spines, and the SACK encoder between the spines and the
south-east pins. Input registers are placed within 15 um of the west edge and
the DMA output registers within 15 um of the east edge.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 48 20 20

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
     - ``axil_*``, clocks, resets, ``scan_*``
     - 143
     - M5

Keep-outs are the pin channels west of each staging macro and a halo around
every macro. Signal routing uses M1 to M7.

The power grid has M1 and M2 rails along the rows, M5 and M6 straps over the
core, and M7 straps that are the block's supply pins. The macros bring VDD and
VSS out as M4 stripes across their full width, so extra M5 and M6 straps run
over every macro to reach them. Nothing is routed above M7.

Sizes and margins
=================

Outline
-------

The outline is a rectangle 1.2 times as tall as wide at 48% starting
utilization, fixed at RTL freeze from the synthesized netlist:

::

   core area = (standard-cell area + macro area) / 0.48
   width     = sqrt(core area / 1.2)
   height    = 1.2 * width

The macro area is fixed by the kit. A fakeregfile_128x64 is 8.36 x 33.6 um
(280.9 um2) and a fakeregfile_64x64 is 8.36 x 28.0 um (234.1 um2), so the
twelve tracker macros take 3,370.8 um2, the nine staging macros 2,106.7 um2,
and all 21 together 5,477.5 um2.

As a worked example with the estimate, 50,000 cells at an assumed average of
0.15 um2 give 7,500 um2 of standard cells. The core area is then
(7,500 + 5,477.5) / 0.48 = 27,036 um2, the width sqrt(27,036 / 1.2) = 150.1 um
and the height 180.1 um. The macros fill 20% of that core and the cells 28%.
Until synthesis gives the real figure we plan with about 150 x 180 um.

Frozen outline: to be set at RTL freeze from run N.

The height has to hold the staging row (28.0 um) and the tracker columns
(3 x 33.6 = 100.8 um), which leaves about 51 um between them, before halos,
for the bus band and the UPD logic. Across the width the four tracker columns
take 4 x 8.36 = 33.4 um of the roughly 70 um planned for them, which leaves
about 36 um for the two spines and their halos. Stacking the twelve macros in
two rows of six along one spine instead would need about 202 um of spine in a
180 um core.

Staging row and bus band
------------------------

Each staging macro has 208 signal pins on M4 along its west edge, and the
macros block M1 to M4 over their whole area. Turning 208 wires onto the
vertical layers M3 and M5 (36 and 48 nm pitch) takes about 4.3 um of tracks,
so each channel needs at least about 5 um. Nine macros with such channels
span about 120 um of the 150 um width.

A vertical cut south of the row carries about 600 wires (576 bus bits plus
addresses and enables). On M4 and M6 together (48 and 64 nm pitch) that is
16 um of tracks at full use, or about 33 um of band at half use, which fits in
the 51 um between the row and the tracker columns.

Pins against edge length
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 20 20

   * - Edge
     - Length
     - Pins
     - Tracks (48 nm)
     - Tracks used
     - Mean spacing
   * - West
     - 180 um
     - 579
     - 3,750
     - 15%
     - 0.31 um
   * - East
     - 180 um
     - 643
     - 3,750
     - 17%
     - 0.28 um
   * - South
     - 150 um
     - 196
     - 3,125
     - 6%
     - 0.77 um
   * - North
     - 150 um
     - 143
     - 3,125
     - 5%
     - 1.05 um

The east edge is the densest and still uses about one track in six.

Window loop
-----------

The loop has about 26 gate levels including the register. At SS this gives
the following estimate for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Scan flop cost
     - about -18
   * - 5% OCV on the logic
     - about -34
   * - Logic, clock to output and setup (26 levels)
     - about -680
   * - Left for wire
     - about 183

The longest wire in the loop is the RDQ-to-UPD connection from the spines,
which must stay under 60 um. Everything else in the loop is local to the UPD
logic at the north ends of the spines.

Macro paths
-----------

With the 10% derate, the macro read gives data 240 ps after its clock pin, and
setup and hold become 55 ps. Because the macro clock pins run about 50 ps
early, a read leaves 943 - 28 - 240 + 50 = 725 ps for lane selection, the RDQ
patch and the wire to the RDQ register. A write leaves
943 - 28 - 55 - 50 = 810 ps from the launching register to the macro pin. On
the hold side the 50 ps of skew plus the register's clock to output covers the
55 ps hold and 8 ps uncertainty without delay cells.

Port budgets
------------

Port delays are counted from the mean clock arrival at the port registers, and
each budget applies to the handshake signal in the other direction as well,
because that peer sits just as far away.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 18 30

   * - Interface
     - Clock
     - Outside
     - Left inside
     - Register placement
   * - Fabric in (west)
     - ``clk``
     - 380 ps
     - 535 ps
     - Within 15 um of the edge
   * - DMA out (east)
     - ``clk``
     - 520 ps
     - 395 ps
     - Within 15 um of the edge
   * - ACK (south)
     - ``clk``
     - 420 ps
     - 495 ps
     - Near the pins
   * - Completion (south)
     - ``clk``
     - 470 ps
     - 445 ps
     - Near the pins
   * - AXI4-Lite (north)
     - ``reg_clk``
     - 940 ps
     - 918 ps
     - Near the pins

"Left inside" is the period less the outside delay and the 28 ps setup
uncertainty, which has to cover the wire to the register and its setup, or its
clock to output and the wire to the pin.

Static IR drop
--------------

The limit is 3% per rail, which is 21 mV on VDD and on VSS at the typical
corner's 0.70 V. The macros are taken at 3.5 mW per 128x64 and 2.5 mW per
64x64 macro, 64.5 mW in all, or 92 mA. With that current alone the grid from
the M7 pins to the macros must stay below about 0.23 ohm effective, and the
standard cells add their workload power on top. This is why every macro gets
extra M5 and M6 straps straight above it.

Vt mix
------

Synthesis maps to RVT and LVT cells. SLVT cells enter only in repair, and
their share must stay at or below 35% of cells, about 17,500 at 50,000 cells.

Queue sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Queue
     - Size
     - Reason
   * - Staging buffer
     - 64 beats
     - About 10 beats cover the span from E0 to the staging read plus the two
       skid beats at line rate. The rest rides out ``dma_ready`` stalls.
   * - Verdict queue
     - 64 packets
     - Every packet has a beat in staging until its verdict is read, so this
       queue never fills before the staging buffer.
   * - ACK descriptor queue
     - 12
     - ``ACK_EVERY`` of 1 at one header per cycle needs the 9 cycles from E0
       to the transfer, the credit return and the two skid beats. The count
       includes the port and skid registers (``ACK_DEPTH`` in ``rob_pkg``).
   * - Completion queue
     - 8 notices
     - Not credited, protected by the reservation.

Cell count and N_EF
-------------------

The estimate is 30,000 cells before buffers (tracker 6k, SACK encoder 15k,
placement 4k, input 2k, status 3k) and about 50,000 after buffering, scan and
repair. That fits with eight finders, which is also the most useful size
because it gives one ACK per cycle. ``N_EF`` is therefore 8, and the first
synthesis confirms the count.

Late changes
============

Both ECOs follow netlist freeze and run as scripted stages on the routed
database of the frozen design. The frozen RTL and scripts stay unchanged, and
each ECO's RTL change is a patch that make applies to a copy. The base already
registers the hole-fill and overrun events for its counters and has the
one-cycle clear strobe, so eco1 is a gate change in the UPD trigger and count
restart, and eco2 is one flop on an existing ``clk`` leaf with its set, clear
and read logic. Each ECO adds or moves at most 300 cells, with macros, pins,
clock tree and power grid frozen. New flops join existing clock leaves and
scan chains. Each revision is proved equivalent to its own RTL and signed off
in the frozen outline.
