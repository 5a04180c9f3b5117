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
     - Port register, credit counts, first-beat tracking, flow-init slots
   * - ``u_parse``
     - ``rob_parse``
     - Header fields, slot selection (packet, init or sweep), flow compares
   * - ``u_trk``
     - ``rob_trk``
     - Window tracker with the four state and eight bitmap macros, sweep
       counter
   * - ``u_sack``
     - ``rob_sack``
     - SACK encoder with ``u_rank`` (``rob_sack_rank``), descriptor queue
       ``u_queue`` (``rob_sack_queue``) and the ``ack_*`` port
   * - ``u_plc``
     - ``rob_plc``
     - Staging buffer (nine macros), verdict FIFO, DMA read side, completion
       entry count
   * - ``u_cpl``
     - ``rob_cpl``
     - Completion FIFO, ``cpl_*`` port
   * - ``u_stat``
     - ``rob_stat``
     - Counters, sticky bits, flow-init and clear handshakes on ``clk``
   * - ``u_csr``
     - ``rob_csr``
     - AXI4-Lite slave and configuration on ``reg_clk``

Macros, clock gates and synchronizers sit behind the wrappers
``rob_rf128x64``, ``rob_rf64x64``, ``rob_clock_gate`` and
``rob_reset_sync``. The DMA and completion ports use the two-entry skid
``rob_skid``. ``N_EF`` and the queue sizes (``STAGING_DEPTH``,
``VERDICT_DEPTH``, ``ACK_DEPTH``, ``CPL_DEPTH``) are in ``rob_pkg``.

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
     - Beat registered in the port register, which is also the staging
       write register
   * - E1
     - PARSE
     - ``u_parse``
     - Header fields registered, flow compared with the three slots ahead
   * - E2
     - RD
     - ``u_trk``
     - The twelve tracker macros latch read address ``flow[6:0]``
   * - E3
     - RDQ
     - ``u_trk``
     - Lane-selected read data registered, patched from the WB or UPD
       register
   * - E4
     - UPD
     - ``u_trk``
     - Forwarding from the slot just ahead, classification, bit set,
       advance, ACK count and trigger, verdict
   * - E5
     - WB
     - ``u_trk``
     - Macros latch the write-back, ACK request registered into the encoder
   * - E6
     - EDGE
     - ``u_sack``
     - Bitmap rotated to PSN order, run starts counted in blocks of eight
   * - E7
     - RANK
     - ``u_sack``
     - Prefix count of run starts, rank code for every offset
   * - E8
     - FIND
     - ``u_sack``
     - ``N_EF`` finders encode the ranges, descriptor loaded into the port
       register
   * - E9
     -
     -
     - Descriptor transferred on ``ack_valid`` and ``ack_ready``

An uncontended ACK therefore takes 9 cycles from E0 to its transfer, against
the specification's 11. The descriptor FIFO behind the encoder is bypassed
when it is empty, so it adds nothing in the uncontended case. Any stage added
on the bitmap path comes out of the two spare cycles.

Window tracking
===============

Classification, the advance and the ACK count follow the rules in the
interface document (Window and classification). The hard part is timing. A
packet's received bit, expected PSN and ACK count must reach the next packet
of its flow in the following cycle, because the block takes back-to-back
packets of one flow at line rate.

Slots
-----

Everything that writes the tracker macros travels down the pipeline as a slot,
so that one set of compares covers it. ``u_parse`` takes at most one slot per
cycle from three sources: a packet header from ``u_in``, a flow-init slot from
``u_in``, or a sweep slot while ``sweep_busy`` is high. The sweep counter
(``sweep_busy``, ``sweep_addr``) sits in ``u_trk``. The macros are read only
for packet slots. Init and sweep slots carry their new state with them
(expected PSN ``INIT_PSN`` or 0, count 0, clear bitmap) and write it at WB.

Forwarding and the one-cycle loop
---------------------------------

Three writes can still be in flight when a packet's read address is latched at
RD. PARSE compares each new slot with the slots at PARSE, RD and RDQ (one, two
and three slots ahead), registers the three results, and the selects travel
with the slot, so only data runs in the loop. The writes are then taken as
follows:

- The write three slots ahead lands in the macros on the same edge that
  latches the read, and the macro returns X on the bits that the write
  enables. RDQ takes the state from the WB register, which holds the whole
  state of its flow.
- The write two slots ahead lands after the read. RDQ takes it from the UPD
  result register, and this source wins over the WB register.
- The write one slot ahead is forwarded at UPD from the UPD result register.

UPD therefore has a 2:1 multiplexer in the loop (UPD result or RDQ data)
instead of 3:1. The loop runs from the UPD result register through that
multiplexer, classification, bit set, advance and ACK count back into the UPD
result register. The advance is a search for the first clear bit above the
packet's offset, with offset 128 as a constant clear bit.

For example, with flows 7, 9, 11 and 7 in consecutive slots, the first update
of flow 7 is written on the edge that latches the second read of flow 7, and
RDQ takes it from the WB register. With flows 7, 9, 7 the second packet takes
the first one's state at RDQ from the UPD result register, and with 7, 7 it
takes it at UPD.

Packet and init slots compare the full 9-bit flow, because a flow that shares
the word is a different flow (flows 5 and 133 both live in word 5). Sweep
slots compare only ``flow[6:0]``, because a sweep write clears all four lanes
of its word. A matching sweep slot supplies the cleared state (expected PSN 0,
count 0, clear bitmap) to a reader in any lane. This covers a header of flow
255 as the first slot after the sweep, which reads word 127 while the sweep is
still writing it. ``sweep_busy`` falls once the last sweep slot has entered
PARSE. An init slot is forwarded and patched exactly like a packet, with
expected PSN ``INIT_PSN``, count 0 and a clear bitmap.

A read on the edge of a write to another lane of the word returns clean data,
because the write mask limits the X to the written lane. No patch is needed
for it.

ACK trigger
-----------

The per-flow count, its compare with ``ACK_EVERY`` and its restart sit in UPD,
inside the loop. ``ACK_EVERY`` less one is registered from ``CTRL`` before the
compare. The request is registered with the UPD result, and WB only passes it
on to the encoder. eco1 adds its hole-fill condition at the same place.

The block has no ACK timer. With ``ACK_EVERY`` of N, up to N - 1 arrivals of a
flow can stay unacknowledged until more arrive. The sender must therefore run
a retransmission timeout, whose duplicates count toward ``ACK_EVERY`` and
raise the missing ACK.

SACK encoder
============

The encoder takes the written-back bitmap and expected PSN of each request.
EDGE rotates the bitmap so that offset 0 is the expected PSN, which is always
clear, and counts the run starts in each block of eight offsets. RANK pads a
clear bit at offsets 0 and 128, marks every run start and run end, and counts
the starts below each offset from the block counts and a count inside the
block. The counts saturate at 5, one more than a descriptor carries. RANK
stores a 4-bit code per offset, {valid, range, end}, which is the rank 1 to 8
of the edge in another form, and invalid for edges of the fifth run and later.
FIND has ``N_EF`` finders, one for each start and end of the four ranges, so
the encoder makes one full descriptor per cycle. Range starts take 7 bits and
exclusive ends 8 bits.

``rob_sack`` stops elaboration when ``N_EF`` is not 8. With fewer finders a
full descriptor would take two passes, and because the tracker never stalls,
that needs a request queue in front of the encoder, credited at E0. We have
not built it. A change to fewer finders must add that queue and its credit
first.

The descriptor FIFO holds 12 descriptors in all (``ACK_DEPTH``): 10 entries
on clock gates, the skid register and the port register. A new descriptor
goes straight to the port register when the FIFO and the skid are empty.

Placement and credits
=====================

Nine 64x64 macros hold 64 beats of ``{keep, data}``, 64 bits in each macro.
A 64-entry last-beat flag array in flip-flops marks the packet ends, and a
64-entry verdict FIFO written at UPD tells the read side whether each packet
is placed or dropped. The header stays in the stored first beat, so the read
side takes the host address, flow, PSN and length from there. The read side
prefetches one beat ahead of the DMA skid, using the macro's output register
as the prefetch stage.

The host address needs a 64-bit subtract on the first beat and an add on the
second, and a carry chain after the macro read does not fit in the cycle. The
keep lanes of a first beat's header bytes always leave cleared, so we store
the address's zero and one group flags in keep lanes 13 to 0 when the beat is
written. The read side forms the host address minus 16 and plus 48 from them
with a few gate levels.

The fabric side has no skid. Each beat is registered once in the port register
at E0, and nothing behind it stalls. ``fab_tready`` is registered, so it is
set a cycle ahead from two credit counts that keep room for the two beats a
registered ready can still let in:

- Staging beats, taken at E0 and returned by ``stg_free`` when the read side
  passes a beat. ``fab_tready`` needs 62 or fewer in use.
- ACK descriptors, taken by every header at E0. ``ack_credit_free`` returns it
  at UPD for a header that raised no ACK, and ``ackq_free`` one cycle after a
  descriptor has been transferred on ``ack_*``. A header that raises an ACK
  holds its credit from E0 to E10. ``fab_tready`` needs 10 or fewer in use.
  There is no spare credit, so the 12 descriptors of the FIFO are exactly
  enough.

The verdict FIFO has no credit of its own. Every packet with a verdict waiting
holds at least one staging beat, so the staging credit bounds it.

The completion FIFO is deliberately outside the credit. Single-beat packets
at line rate would each hold a completion credit for 8 to 9 cycles against
8 entries, and the input would drop to 750 to 857 headers in 1000 cycles.
Instead ``u_plc`` counts the completion entries in use. An entry is reserved
when an accepted packet's last beat enters the DMA skid, and is released when
its notice moves into the completion skid. A last beat waits while all 8
entries are in use. Without the reservation, two last beats leaving back to
back into a FIFO with one free entry would lose a notice.

Status and completions
======================

``u_csr`` serves AXI4-Lite on ``reg_clk`` and holds ``CTRL``, ``INIT_PSN`` and
``INIT_CMD``. The counters and sticky bits live in ``u_stat`` on ``clk``,
driven by one-cycle event pulses from ``u_trk``, ``u_sack`` and ``u_cpl``, and
``u_csr`` reads them directly. A write-one-to-clear leaves ``u_csr`` as a
``reg_clk`` pulse after the B handshake, and ``u_stat`` applies it in the
pulse's second ``clk`` cycle only. The clear strobe therefore lasts exactly one
``clk`` cycle, and a read in flight with the write still sees the bits before
the clear. An event in the strobe's cycle wins, so a duplicate that lands on
either phase of ``reg_clk`` is never lost. The flow-init request crosses as a
four-phase handshake (``init_request`` and ``init_ack`` with ``u_csr``,
``init_req``, ``init_taken`` and ``init_done`` with ``u_in`` and ``u_trk``).
``u_stat`` acknowledges once every init slot that entered the tracker has been
written back. ``u_csr`` ends the command on that acknowledgement only while
the core is out of reset, and ``INIT_BUSY`` reads 0 from the cycle in which the
acknowledgement rises, 1 to 3 ``clk`` cycles past the write-back. A command that
still reads busy when the core takes a reset therefore stays in ``u_csr`` and
runs after the sweep. An ``INIT_CMD`` write that meets the acknowledgement is
performed a ``reg_clk`` cycle later, so that ``init_request`` drops between the
two commands and ``u_stat`` starts the handshake again.

``u_cpl`` sends one 64-bit notice for each accepted packet after its last beat
has left, through its 8-entry FIFO and a two-entry skid.

Skids and clock gates
---------------------

The DMA and completion ports use ``rob_skid``, a head register that drives
the port and a spare entry. The head loads through a multiplexer on the free
clock, because a gate enable that waits for the consumer's ready arrives after
the early clock at the gate. The spare entry, the 10 descriptor FIFO entries
and the 8 completion FIFO entries sit on clock gates
(``ICGx1_ASAP7_75t_R`` behind ``rob_clock_gate``) with ``scan_en`` as their
test enable.

Reset and initialization
========================

``rst_n`` is sampled on ``clk`` by a two-flop synchronizer with no
asynchronous clear, and every other core register resets synchronously from
its output, since the kit's scan flops have no asynchronous reset. The reset is
therefore asserted and released on a ``clk`` edge, and the reset tree is timed
like any other path. Counting from the first edge after the assertion, the
core keeps running through edges 1 and 2 and every register takes the reset at
edge 3, all on the same edge, so no output and no register read from the
other domain is ever partly reset. After release the tracker sweeps all 128
words of its twelve macros with a full mask in 128 cycles. ``fab_tready``
stays low through the reset and the sweep. A flow-init command that arrives
meanwhile waits for the sweep to finish.

``reg_rst_n`` has its own synchronizer of the same kind on ``reg_clk``. A
second pair of flops in each synchronizer, cleared asynchronously, gates only
the outputs that must fall as soon as the reset is asserted (``fab_tready``,
the three AXI4-Lite readies, ``axil_bvalid`` and ``axil_rvalid``), and rises
no earlier than the first pair. The port register behind ``fab_tready`` and
the AXI4-Lite channel registers may still take a request in edges 1 and 2
that the neighbour never saw accepted. A fabric beat taken that way is
cleared at edge 3 before it reaches any output, and a register access taken
that way gets no response.

Both minimum lengths (4 ``clk`` cycles and 2 ``reg_clk`` cycles) come to
3.8 ns. The synchronizer holds its output low for as many edges as it sampled
the port low, so every register of the domain takes the reset on at least one
edge even when the first sample falls in a setup window. The core's reset then
lasts at least two ``clk`` cycles and the register domain's at least one
``reg_clk`` cycle, so each domain sees the other's reset across at least one
of its own edges and no handshake between the domains can miss it. What each reset does alone is given in the interface
document (Resets).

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
     - Flow state, 28 bits a flow (24-bit expected PSN and 4-bit ACK count),
       7 bits of each flow in each macro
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
to the tracker instead of 768. The 28 state bits are spread 7 to a lane over
all four state macros, and the other 9 bits of each state lane are written as
zero. All twelve tracker macros are read for every packet slot and never for
init or sweep slots.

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

The tree builder would give the macros a tree of their own, so their clock pins
are held off it. Each macro then gets a BUFx8 tap beside its clock pins. The
tap is fed from the net, on the path from the nearest register leaf up towards
the root, whose measured arrival at the pins comes nearest 50 ps before the
register mean. Where that net is driven more than 30 um away, a feeder buffer
sits beside its driver, so the trunk sees one input pin and the feeder drives
the long wire. The staging macros end up fed from the first trunk levels.

The builder hangs the clock gates on a short tree of their own, a few buffers
from the port, while the free registers sit eleven stages deep behind delay
buffers. After the macro taps, a gate whose registers' mean arrival is more
than 10 ps ahead of the free registers' mean is moved onto the register tree:
it is fed from the net at its nearest free leaf, or above it, whose measured
arrival brings its registers nearest the free mean, and buffers left without a
load are removed. The arrivals are the tree stage's estimates (clock wires as
M5). In R25 this moved two of the SACK queue's ten gates, whose registers then
left the earliest 2% at sign-off. The DMA skid's spare-entry gate reads level
with the free mean at the tree stage but 40 ps ahead of the first percentile
on the routed block, so it is not moved.

Scan
====

At floorplan every flip-flop becomes the scan flop of the same drive and
flavour under the same name, 5,946 in all. The eight flops of the two reset
synchronizers stay plain and off the chains, since a synchronizer stage may
feed only the next one, and four of them have an asynchronous clear and no
scan twin. After global placement the flops are stitched into
16 chains. The ``reg_clk`` registers form one chain of their own
(``scan_in[15]`` to ``scan_out[15]``), and the ``clk`` registers are cut into
15 vertical strips, each chain running down one half of its strip and back up
the other so that it starts and ends near the north pins. The macros are
outside the chains. Shift runs with ``scan_en`` high and both clocks at
10 ns.

The flow's stages leave ``scan_en`` free and time it like a scan input, so
placement repair builds its tree and hold repair covers the shift paths.
Sign-off and the hand-off views hold it low in func and high in shift by case
analysis.

Floorplan
=========

::

               north: axil_*, clk, reg_clk, rst_n, reg_rst_n, scan_*
      +--------------------------------------------------------------+
      | u_csr     u_stg_0 ... u_stg_8 (one row, pins facing west)    |
      |                                                              |
    W | u_in, u_parse    write bus  ->      read bus  ->    dma regs | E
      |                                                              |
      | st_0,st_1,bm_0 |spine| bm_1..3  st_2,st_3,bm_4 |spine| bm_5..7|
      | (four columns of three, pins facing the spines)      u_sack  |
      +--------------------------------------------------------------+
               south: ack_*, cpl_*

The nine staging macros form a west-to-east row along the north edge, 1 um
below it and ending 8 um short of the east edge. Each macro has a 4 um pin
channel on its west side, which is a hard placement blockage. The write bus
from the port register and the read bus to the DMA skid run along the row.
Every vertical cut through that region carries the 576 bits of the two buses
together, so pin access matters more than the length of the row.

The twelve tracker macros stand in four columns of three on the south edge,
starting 20 um from the west edge. From west to east the columns hold
``u_st_0``, ``u_st_1`` and ``u_bm_0``, then ``u_bm_1`` to ``u_bm_3``, then
``u_st_2``, ``u_st_3`` and ``u_bm_4``, then ``u_bm_5`` to ``u_bm_7``. Each
pair of columns faces a 12 um spine that holds the lane logic, and the two
pairs stand 8 um apart. The west column of each pair is mirrored (``MY``) so
that its pins face east into the spine. The UPD logic sits at the north ends
of the spines, and the SACK encoder between the spines and the south-east
pins. No placement region holds the port registers. The placer keeps them
near their pins, which the port budgets below rely on.

Pins are placed in bus order at a minimum pitch of 0.18 um. The south pins
start 2 um east of the last tracker column.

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

Keep-outs are the pin channels and a 1 um halo around every macro. Signal
routing uses M2 to M7, and the clock tree M4 and above.

The power grid has M1 and M2 rails along the rows, M5 and M6 straps over the
core, and M7 straps that are the block's supply pins. The macros bring VDD and
VSS out as M4 stripes across their full width, so extra M5 and M6 straps run
over every macro to reach them. Nothing is routed above M7.

Sizes and margins
=================

Outline
-------

The outline is a rectangle 1.2 times as tall as wide at 48% starting
utilization, sized by the floorplan script from the synthesized netlist after
the scan flop swap and fixed at RTL freeze:

::

   core area = (standard-cell area + macro area) / 0.48
   width     = sqrt(core area / 1.2), rounded up to 1.08 um (20 sites)
   height    = 1.2 * width, rounded up to 1.08 um (4 rows)

The macro area is fixed by the kit. A fakeregfile_128x64 is 8.36 x 33.6 um
(280.9 um2) and a fakeregfile_64x64 is 8.36 x 28.0 um (234.1 um2), so the
twelve tracker macros take 3,370.8 um2, the nine staging macros 2,106.7 um2,
and all 21 together 5,477.5 um2.

The placement run R2 was sized from a netlist of 29,707 cells with
4,302.9 um2 of standard cells. The core area is then
(4,302.9 + 5,477.5) / 0.48 = 20,376 um2, the width sqrt(20,376 / 1.2) =
130.31 um, rounded to 130.68 um, and the height 156.82 um, rounded to
157.68 um. The die adds a 2.16 um margin on every side (135.0 x 162.0 um).

The first estimate was 150 x 180 um, from 50,000 cells at 0.15 um2 each. The
outline is smaller because the script sizes it from the synthesized cells
before placement buffers and taps (about 0.145 um2 each), not from the
instance estimate. After placement the utilization is 49.2%.

RTL freeze
----------

RTL freeze is declared at commit 4b138b4 (tagged ``rtl-freeze`` where tags are kept); rtl/ and design.json have not changed since. The frozen RTL synthesizes to
31,227 cells with 4,428.7 um2 of standard cells after the scan swap and
5,477.5 um2 of macros, 9,906.2 um2 in all (run R10, floorplan log). At 48%
starting utilization in a rectangle 1.2 times as tall as wide this gives a
core of 131.14 x 157.37 um, or 131.76 x 158.76 um rounded up to the site and
row grid. On that core pdngen cannot close the M2 rails under the staging row
(PDN-0179), so the outline is frozen one grid step smaller each way:

::

   core   130.68 x 157.68 um  (20,605.6 um2)
   die    135.00 x 162.00 um
   starting utilization  9,906.2 / 20,605.6 = 48.1%
   height / width        1.207

The figures below use this outline. Later RTL changes need a reason from a
report, a review or a failing test, and each is listed with it in the runs
table.

Macro stack
-----------

The height has to hold the tracker columns (3 x 33.6 = 100.8 um) and the
staging row (28.0 um) with its 1 um gap to the north edge, which leaves
157.68 - 100.8 - 28.0 - 1.0 = 27.9 um between them, or 25.9 um inside the
halos, for the bus band and the UPD logic. Across the width the tracker block
takes 4 x 8.36 + 2 x 12 + 8 = 65.4 um, from 20 um to 85.4 um. Stacking the
twelve macros in two rows of six along one spine instead would need about
202 um of spine.

Staging row and bus band
------------------------

Nine macros with their channels span 9 x (8.36 + 4) = 111.2 um of the
130.7 um width. Each staging macro has 208 signal pins on M4 along its west
edge, and the macros block M1 to M4 over their whole area. A 4 um channel
holds about 194 vertical tracks on M3 and M5 (36 and 48 nm pitch), a little
short of 208, so some pins must be reached on M5 over the macro's own edge.
Detailed routing confirmed this pin access: run R7 ended with no router marker, and signoff's
routing check found no open or short (R9).

A vertical cut south of the row carries about 600 wires (576 bus bits plus
addresses and enables). On M4 and M6 together (48 and 64 nm pitch) that is
16.4 um of tracks at full use, so the 27.9 um band runs at about 60%. The
global route of run R2 showed no overflow, with M3 the busiest layer at 37%.

Pins against edge length
------------------------

The south pins share their edge with the tracker block, so only the 45.4 um
east of it counts.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 26 14 16

   * - Edge
     - Length
     - Pins
     - Length at 0.18 um pitch
     - Share
     - Mean spacing
   * - West
     - 162.0 um
     - 579
     - 104.2 um
     - 64%
     - 0.28 um
   * - East
     - 162.0 um
     - 643
     - 115.7 um
     - 71%
     - 0.25 um
   * - South
     - 45.4 um
     - 196
     - 35.3 um
     - 78%
     - 0.23 um
   * - North
     - 135.0 um
     - 143
     - 25.7 um
     - 19%
     - 0.94 um

The south edge is the tightest and still has about a fifth of its length in
reserve.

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
logic at the north ends of the spines. At placement (run R2) the loop is the
worst path, from ``rdq_match_1`` through the forwarding select to the state
write register, at -0.9 ps with ideal clocks.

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

The specification gives the scan ports a budget only for shift mode. In func
mode we time them at 40% of their clock each way (377 ps for the 15 ``clk``
chains, 754 ps for the ``reg_clk`` chain), because leaving them without
delays would leave them unconstrained.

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
their share must stay at or below 35% of cells. After placement (run R2) it
is 1.9% (595 cells).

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
       beats a registered ready lets in. The rest rides out ``dma_ready``
       stalls.
   * - Verdict FIFO
     - 64 packets
     - Every packet with a verdict waiting holds a staging beat, so this
       FIFO never fills before the staging buffer.
   * - ACK descriptor FIFO
     - 12
     - A header that raises an ACK holds its credit from E0 to E10, so
       ``ACK_EVERY`` of 1 at one header per cycle keeps 10 credits in use,
       and the registered ready lets two more headers in after the check.
       The 12 are 10 FIFO entries, the skid register and the port register
       (``ACK_DEPTH`` in ``rob_pkg``).
   * - Completion FIFO
     - 8 notices
     - Not credited, protected by the reservation. The two-entry skid behind
       it holds two more notices.

Cell count and N_EF
-------------------

The plan estimated 30,000 cells before buffers (tracker 6k, SACK encoder 15k,
placement 4k, input 2k, status 3k) against the specification's estimate of
about 50,000 instances. The committed RTL synthesizes to 31,206 standard cells (``make synth``). The
unit counts below include each macro as one cell.

.. list-table:: Synthesized cells of the committed RTL
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_sack``
     - 12,363
     - 1,558.1
   * - ``u_plc`` (with nine macros)
     - 7,603
     - 3,034.3
   * - ``u_trk`` (with twelve macros)
     - 6,195
     - 4,029.0
   * - ``u_cpl``
     - 1,419
     - 231.2
   * - ``u_in``
     - 1,320
     - 217.9
   * - ``u_stat`` and ``u_csr``
     - 2,052
     - 253.7
   * - Others (``u_parse``, synchronizers, top)
     - 275
     - 37.1
   * - Total, with the 21 macros
     - 31,227
     - 9,360.0

Placement run R2, on the earlier netlist of 29,707 cells, ended with 31,858
cells plus 4,845 tap cells. Eight finders give one full ACK per cycle, and
four would take the count further from the estimate, so ``N_EF`` stays at 8.

Closure margins
---------------

The threshold swaps of the closure stage and the final report time the layout
the way sign-off does.
They read the same extraction (the kit's ``rcx_patterns.rules`` with the via
resistances of the platform's RC settings), the same Liberty, derates and
uncertainty, and both SS and FF in one session. After reading the SPEF they
source the SDC again and read the SPEF once more, so that each port budget
counts from a reference register picked on extracted clock arrivals, and they
hold ``scan_en`` low as sign-off's func mode does. The earlier stages still
leave it free, which is where its tree is built and held.

On R17's base the final report then reads the same figures as sign-off on the
same endpoints. Register-to-register paths agree exactly. Port paths read up to
0.3 ps more slack in setup and 0.1 ps more in hold, because one session picks
one reference register for both corners where sign-off picks one per corner.
Sign-off's shift mode was never worse than func in hold on any endpoint of the
three R17 revisions, so func alone stands for both modes here.

The threshold swaps are the last timing step before sign-off and move no wire,
so their margins need to cover only that offset and the spread from one
rebuild to the next, and they aim at 3 ps of setup and hold at sign-off. The
ECO stage used to be that spread: eco1 on one base and netlist gave setup +2.1
and +3.6 ps and hold +1.5 and +2.1 ps in two checkouts, because its detailed
route ran at the end of a long session and came out differently with the
checkout's path. With the route in a session of its own, eco1 repeats byte for
byte in two checkouts at different paths (R19), and every database of all three
revisions repeated in R20 and R21, so the spread is zero on the evidence we
have. The hold offset is larger than the R17 figure above: eco1's input path
from ``fab_tdata[200]`` read 0.4 ps more hold slack at the swaps than at
sign-off (3.2 against 2.8 ps, in a trial before release 1.1), which left release
1.0's eco1 at +2.8 ps. We add the offsets to the 3 ps aim and round up:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Margin
     - Aim at sign-off
     - Offset
     - Setting
   * - Setup of the swaps (``CLOSURE_SETUP_MARGIN_PS``)
     - 3 ps
     - 0.3 ps
     - 4 ps
   * - Hold of the swaps (``CLOSURE_HOLD_SWAP_MARGIN_PS``)
     - 3 ps
     - 0.4 ps
     - 4 ps

When the logic of a path still under the setup margin is all SLVT, its flops
take the next faster flavour too (R to L to SL), one at a time, each kept only
if hold stays above its margin and no other path loses setup. In release 1.0
eco1 stopped at +0.9 ps on such a path (``dma_ready`` to the DMA skid buffer),
which ends at an RVT scan flop with 36 ps of setup time; the LVT flop has
26 ps.

The closure ECO's margins (10 ps setup, 6 ps hold) are set by its reroute
instead, which moved the worst hold path by 4.7 ps and the worst setup path by
7 ps in R14. A swap can only slow a hold path down to R, so a port path whose
cells are already R keeps the hold that the closure ECO left.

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

The ECO stage routes again only the nets that its edit changed: nets whose
pins changed, and the nets of every cell that is new, moved or resized. A
threshold swap keeps the cell's footprint and pin shapes, so it keeps the
wires too. Every other net keeps its wires and its guides
(``flow/reroute.tcl``), and the changed nets take new guides from one global
route of the block. This works because the router reads back a database that
was never extracted. R14's first attempt to route only the changed nets found
about 548,000 markers, which R24 traced to ``extract_parasitics``: it rewrites
every wire without the router's patches. A never-extracted database still
reads back with about 200 spacing markers at the tapered pin-access shapes of
the 64 clock nets with a non-default rule, so the detailed route
(``flow/eco_route.tcl``, a session of its own) takes those rules off and puts
them back after it. The router can still move a neighbour's wires to make
room, so sign-off's ``nets_rerouted`` can be a little larger than the number
of nets that the edit changed. ``scripts/compare_wires`` counts the nets whose
wires differ between two layouts, from their DEF or database, for the run
records. Cells outside the patch keep their places. Each ECO's configuration
freezes the ports, pin places and order, the outline and the clock tree, and
no routing layer.

The base's own closure stage runs between detailed routing and fill. Its
closure ECO (``flow/closure_eco.tcl``) times the routed database as sign-off
does: ``flow/extract.tcl`` extracts it with sign-off's rules in a session that
saves no database, and the repair session reads that SPEF for each corner, with
``scan_en`` held low. The database that it repairs was never extracted, so its
router patches are intact and its wires read back cleanly. It repairs slew and
capacitance with a 10% margin (with ``scan_en`` free, because its tree has the
slew misses and repair passes over a net held by case analysis), setup with a
10 ps margin and hold with a 6 ps margin by sizing, cloning and buffers.
Repair estimates the nets that it changes from placement. On a design whose
nets are all routed ``repair_timing`` would switch to estimates from global
routes, which fail on the routed database's guides, so the script tells it
that the design is not routed. It then legalizes only the new and resized
cells and routes the changed nets in a session of its own, as an ECO does. The
margins cover the reroute, which moved the worst paths by 5 to 50 ps in R14
when every wire was taken off. Then the closure stage repairs setup by
threshold swaps alone (R, L and SL cells of one size share a footprint), which
change no placement or wiring, and swaps cells on failing hold paths back to R
where setup allows.
Each ECO revision closes its timing in three steps after its reroute. The
threshold swaps run first. Then ``flow/closure_eco.tcl`` runs with
``CLOSURE_ECO_HOLD_ONLY=1``. It extracts the swapped database in a session of
its own, adds delay cells only where hold is still under the swaps' 4 ps
margin, legalizes them with the fill taken out, and routes their nets as the
ECO routed its own. The swaps then run a second time, for the nets that this
route moved. The delay cells count among the ECO's cells. This step is needed
because an ECO's route can move a net that the edit never changed, and
swapping the cells of that path can't always give back the hold that the move
took. In R28, eco2's route shortened the wire from ``input479`` to
``u_in.stg_wr_data[478]`` from 34.5 to 13.1 ps. The path's only cell was
already RVT, and the path signed off with 1.05 ps of hold. Setup and slew
repair are left out of this step, because they would resize start cells on
paths that the ECO never touched. When the step ran before the swaps, it added
95 delay cells to eco1, for misses that swaps alone had mended in R28.

The metal-only revision ``rob_eco3`` connects spare cells and routes only the
nets that its edit changed, with every other net held (``flow/metal_route.tcl``
and ``flow/metal_splice.tcl``). A net whose only change is a lost scan input
keeps the rest of its wire. Where a buffer feeds both an ACK load and the next
flop's ``SI``, the buffer takes the gated flag at its input, the ``SI`` moves
to the buffer's input net, and ``flow/trim_wire.py`` removes only the branch
to that ``SI`` from the buffer's wire. In R28 the edit moved the ACK load
``eco1_cell_41/A2`` instead. It sits 31 um from its buffer, on a net that eco2
had routed on M6, so moving it removed that M6 wire. With the trim, V5 to M7
stayed as eco2 drew them from R30 to release 1.3. In release 1.4's layout the
hole-fill flag itself runs on M6, and the edit moves its loads, so eco3
removes that wire and four V5 vias. V6 and M7 are held (R42).

Spare cells
-----------

The base carries spare cells so that a late fix can be made on metal alone.
The changes we expect are small: a gate in the tracker's update stage or ACK
trigger, a CSR bit or status flag with its read term, a gate on a stream's
valid or ready, or a counter bit. Each needs a few inverting gates, an
AOI/OAI or XOR, maybe a buffer to cross the die, and sometimes one flop. A
spare can't be resized once it is used, so every function comes in the
smallest size, x1 and, for the 2-input gates and the inverter, x2. The gates
are LVT, because a used spare can't take a faster flavour either.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 50 20

   * - Kind
     - Cells (LVT unless noted)
     - Count
   * - Inverters and buffer
     - ``INVxp33``, ``INVx1``, ``INVx2``, ``BUFx2``
     - 4
   * - 2-input
     - ``NAND2xp33``, ``NAND2x1``, ``NAND2x2``, ``NOR2xp33``, ``NOR2x1``, ``NOR2x2``
     - 6
   * - 3-input
     - ``NAND3xp33``, ``NAND3x1``, ``NOR3xp33``, ``NOR3x1``
     - 4
   * - Complex and XOR
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2xp5``, ``XOR2x1``
     - 6
   * - Flop
     - ``SDFHx1`` (RVT, like the function's flops)
     - 1
   * - Tie
     - ``TIELOx1`` (RVT), driving every spare input of the cluster
     - 1

Clusters sit on a 15 um grid over the rows, skipping points within 2 um of a
macro or inside a pin channel, so any cell of the core has a cluster within
about 11 um. A change of 10 to 20 gates can draw on the two to four nearest
clusters. Three regions get four more clusters each, at half the pitch around
the centre of their cells: the tracker's update stage (``u_trk.upd_*``), the
register block (``u_csr``) and the status counters (``u_stat``). The four
register-block clusters and the first of the update stage's have their flop
on ``reg_clk``, the others on ``clk``. Two of the update stage's four points
fall in macro halos, so it holds two clusters. A register bit that gates the tracker is
best taken at the tracker: its path into ``clk`` launches up to 70 ps late and
has one ``clk`` period, while its write and read paths have a ``reg_clk``
period to reach the register block. R27 built ``rob_eco3`` on a base whose
only ``reg_clk`` spares sat in the register block, and the gated hole-fill
path then missed setup (see the run record). R28 showed that a ``reg_clk``
flop at the tracker misses by more (90.7 ps): ``reg_clk`` reaches it 76 ps
after ``clk`` reaches the tracker. Such a bit is taken into ``clk`` at the
tracker on the update stage's ``clk`` spare flop, one cycle after the
register block, and the ``reg_clk`` flop at the update stage can go back to
``clk`` in the next base.

The clusters are placed after global placement and before the scan chains are
stitched, so each spare flop is a sink of its clock's tree and sits on a
chain with its D input tied low. A flop taken into use then stays on its
chain and its clock leaf. A spare flop has no reset, so a synchronous reset
is built from spare gates when one is needed. Gates and tie cells are
``dont_touch``, with their outputs open. The flops are left free, because the
tree builder stops on a ``dont_touch`` sink.

The base flow places 60 clusters (48 on the grid, 12 in the dense regions):
1,200 gates, 60 flops (5 on ``reg_clk``) and 60 tie cells, 1,320 cells of
150.5 um2 in all, or 0.73% of the core (R25 and R27, with 4 flops on
``reg_clk``; R28 with 5). The cell figures in the README count
them apart from the function's cells.

.. figure:: images/spares.png
   :width: 420

   The base of R28 drawn by ``make spare-picture`` (``flow/spare_boxes.tcl``
   and ``scripts/spare_picture``): macros dark grey, the function's cells
   light grey, spare gates and ties orange, spare flops on ``clk`` blue and on
   ``reg_clk`` green.

Speed grade rob_fast
====================

``rob_fast`` is a second mask set for ports whose fabric runs faster. ``clk``
runs at 1.2 GHz (833 ps) and ``reg_clk`` at 600 MHz (1666 ps), still ``clk``
divided by two. The grade carries the function of ``rob_eco3`` and takes the
base's outline, pins, macros, floorplan, scan plan, spare plan, modes,
uncertainty, port budgets in picoseconds, threshold limit and IR drop limit.
It is synthesized anew from ``rtl/`` with the three ECO RTL patches and a
timing patch of its own (``grade/fast_rtl.patch``) on a copy in
``build/fast/src``. Its constraints are ``rob.sdc`` with the two periods and
the reset bounds set to 833 and 1666 ps (``grade/rob_fast_sdc.sed``). The
released revisions and their sources do not change.

Budgets at 833 ps
-----------------

The budgets are derived as those at 943 ps were. For the window loop the scan
flop cost (18 ps), the 5% OCV on the logic and the 183 ps of wire stay, which
leaves (833 - 28 - 18 - 183) / 1.05 = 575 ps of logic, clock to output and
setup against the 680 ps that the loop took at 943 ps. The macro read leaves
833 - 28 - 240 + 50 = 615 ps and the write 833 - 28 - 55 - 50 = 700 ps. A port
leaves the period less its outside delay and the 28 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - At 943 ps
     - At 833 ps
     - How it is met
   * - Window loop, ``rdq_match_1`` to the UPD bitmap register
     - 680 ps logic
     - 575 ps logic
     - Select copies (below), SLVT in closure
   * - ``dma_ready`` to the DMA skid head
     - 395 ps
     - 285 ps
     - Ready as the last select (below)
   * - Tracker ACK request to the SACK edge registers
     - one cycle
     - two cycles
     - TURN stage (below)
   * - SACK queue grant to the ACK counter
     - one cycle
     - one cycle, from a register beside the counter
     - Registered events (below)
   * - Macro read
     - 725 ps
     - 615 ps
     - Lane select and RDQ patch on LVT or SLVT
   * - Macro write
     - 810 ps
     - 700 ps
     - As in the base
   * - Fabric in (west)
     - 535 ps
     - 425 ps
     - Registers within 15 um of the edge
   * - DMA out (east)
     - 395 ps
     - 285 ps
     - Registers within 15 um of the edge
   * - ACK out (south)
     - 495 ps
     - 385 ps
     - Descriptor registers by the pins
   * - Completion out (south)
     - 445 ps
     - 335 ps
     - Notice registers by the pins
   * - AXI4-Lite (north, ``reg_clk``)
     - 918 ps
     - 698 ps
     - As in the base

Each budget applies to the handshake in the other direction as well, so
``ack_ready`` and ``cpl_ready`` get 385 and 335 ps. In func mode the scan ports
are timed at 40% of their clock (333 ps for the ``clk`` chains, 666 ps for the
``reg_clk`` chain).

RTL timing changes
------------------

At 833 ps the rob_eco3 RTL, placed unchanged, read -62.2 ps on the loop,
-50.0 ps on ``dma_ready``, -59.9 ps on the edge path and -2.1 ps into the
counters (SS, placement estimate, ideal clocks). Each change below answers
one of those reports. Trial 0 is the unchanged RTL, trial 1 has every change
but with the select copies merged by synthesis, and trial 2 is the timing
patch (R32).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Change
     - Placed slack in trials 0, 1 and 2 of R32
   * - Window loop
     - ``rdq_match_1`` is held in 20 registers (``gen_match_1``), each driving
       at most eight of the 156 forwarding selects. Each copy is a module of
       its own, because synthesis merges equal registers in one module. This
       removes the four buffers (140 ps) between the register and the first
       select.
     - -62.2, -42.7, -10.0 ps
   * - ``dma_ready``
     - The skid forms the head's next value for ready high and for ready low
       from registers and the producer, and the ready picks between them in
       a module of its own (``rob_select``), so that it is the last select.
       The completion skid shares the module. Replaced in R37 (below).
     - -50.0, -1.1, +4.1 ps
   * - Edge path
     - The encoder registers the rotated bitmap (``turn_*``) and counts the
       run starts a cycle later. The ACK latency grows from 9 to 10 cycles,
       and ``ACK_DEPTH`` from 12 to 13, because a header holds its credit one
       cycle longer.
     - -59.9, +55.0, +80.3 ps
   * - Counters
     - Each event is registered beside its counter, so a count lands one
       cycle later, which the counter read rule allows.
     - -2.1, +89.6, +76.9 ps
   * - Window loop, window test
     - The window test by equal compares on both expected candidates,
       ahead of the select (below).
     - +0.3 ps in trial 4
   * - ``dma_ready`` to the skid's valid flags
     - The two valid flags are formed for ready high and for ready low, and
       the ready picks between them, as for the head data. Their path went
       through three gates after the ready tree and read -24.1 ps at
       sign-off (R34), and the flags feed the producer's ready, so no late
       clock can help them.
     - +17.9 ps after the tree (R36)
   * - ``dma_ready``, R37
     - The skid's two entries take turns at the outputs behind a registered
       pointer (below), so that the ready reaches the two valid flags and 22
       pointer registers instead of 650 head registers.
     - +42.0 ps placed, +44.0 ps after the tree (R37)

Trial 2 met the placement gate, but with the tree built the loop read
-60.2 ps at global route, through the select copies, the 24-bit subtract that
forms the PSN distance and the zero test of its upper bits (R33). The window
test is therefore made without a subtract. A PSN is in the window when its
upper 17 bits equal the expected PSN's and its lower 7 bits are not below
them, or when its upper bits are one more and its lower bits are below. The
PSN's upper bits less one are registered at RDQ beside the existing plus-one
value, and the window and head tests are made for both candidates of the
expected PSN ahead of the select, so that only a 2:1 select by a select copy
follows them. The duplicate test still uses the subtract, which feeds only
the UPD event registers. Placed, the loop then read +0.3 ps with 15 logic
cells, 4 of them RVT, 8 LVT and 3 SLVT (trial 4 of R32).

One change was tried and taken out. Comparing the PSN with both candidates
through two 24-bit subtracts ahead of the select made synthesis map the
bitmap search as gate chains, and the loop read -43.7 ps against -10.0
(trial 3 of R32).

With the ready as the last select before 650 head registers, the port
stayed short after the tree however the heads were clocked: R34 signed off
at -24.1 ps, R35 routed at -23.7 ps, and R36 read -19.9 ps into the heads at
global route. The heads' late clock is bounded by sign-off's port skew bar
(41.65 ps about the mean), and their capture comes about 45 ps of OCV early
against the budget's reference, so the ready tree itself had to shrink. In
R37 the grade's ``rob_skid`` therefore keeps its two entries in place and
lets them take turns at the outputs:

- A registered pointer names the entry that drives the outputs. Each output
  bit is a 2:1 select between the two entries, and the pointer is held in one
  register for each 32 bits (21 for the DMA skid, 2 for the completion skid),
  each a ``rob_copy_bit`` so that synthesis keeps them apart. ``rob_select``
  and ``rob_copy_bit`` are files of their own in the grade's sources.
- The other entry takes the producer's beat when the producer is let in
  (``in_valid`` with the spare empty). Its enable is formed from the
  producer's valid and registered state, so no data register waits for the
  ready, and both entries load through a multiplexer on the free clock,
  which keeps them on the register tree with the other port registers.
- The pointer moves to the other entry where the shifting skid's head would
  load: on a transfer, or while the outputs are empty, when a beat waits in
  the spare or arrives. The ready picks between the pointer's two next values
  and between the flags' two next values (``rob_select``), so it reaches 24
  registers through its port buffer, the select and one buffer (four cells
  on the worst path after the tree, R37).
- Without a transfer the pointer stays, so the outputs hold their last beat
  while the valid is low, and both entries clear in reset. The outputs
  therefore carry the same values in the same cycles as the base's skid,
  which the locked testbench's back-pressure runs check on the DMA and
  completion ports.

The output path now runs from a pointer register through its select tree
and the 2:1 select to the pin. At placement it read -27.2 ps, through RVT
cells that the tree stage and closure take to SLVT, and +44.0 ps was left on
``dma_ready`` after the tree. Groups of 16 and 8 bits were placed as well:
``dma_ready`` read +10.6 and +1.6 ps and the outputs -7.7 and -0.5 ps, so
the sum of the two sides was best at 32 bits.

The timing patch synthesizes to 33,903 cells with 9,660.0 um2 (macros
included, R37), against 31,227 cells and 9,360.0 um2 for the base. The skids
account for most of it (``u_plc`` 9,815 cells against 7,603).

Thresholds, hold and area
-------------------------

Synthesis maps to RVT and LVT against 833 ps, with ABC's target scaled from
700 to 618 ps. Placement repair and the closure swaps take SLVT where a path
needs it, counted against the 35% limit by the placement stage and by the own
figures. The closure margins are the base's (4 ps setup and hold at the
swaps for 3 ps at sign-off). Faster cells shorten the short paths, so hold at
FF is watched at every stage, and the closure ECO adds delay cells where the
swaps leave hold under its margin.

In the base's core (130.68 x 157.68 um) the grade's netlist starts at 49.7%
utilization after the scan swap, against 48.1% for the base (R42), and the
flow's ceiling of 70% still leaves room for repair.

Power and IR drop
-----------------

The macro powers scale with the clock: 3.5 x 943 / 833 = 3.96 mW per
128x64 macro and 2.83 mW per 64x64 macro, 73.0 mW in all, or 104 mA at
0.70 V. Against the 21 mV limit the grid must then stay below about
0.20 ohm effective, against 0.23 ohm in the base. The base read 1.22% on
VDD at release 1.3, so the grade was expected near 1.4 to 1.5%, still well
inside 3%. The grid is the base's.

Signed off at release 1.4, the grade reads 1.81% (12.70 mV) on the worse
rail and 240.95 mW at TT on the testbench's workload, 212.1 mW of it the
macros' (R42), where the base reads 1.45%. The grade's drop came out above
the estimate (1.67% in R37), and the difference has not been traced. With the skid entries on the free clock (691 registers that the
base gates) the power is level with R34's 241.1 mW, which had the gated
spare entry and the heads' late clock.

Clock tree and port registers
-----------------------------

The tree keeps the 50 ps macro clock lead. Until R36 the DMA skid's
spare-entry clock gate was moved onto the register tree
(``REGISTER_TREE_GATES``) whatever the estimate read, because the tree stage's
estimate reads it level with the free registers while on the routed base its
registers lead by up to 40 ps (R25). From R37 the grade's skid has no gated
entry: both entries are port registers and load through a multiplexer on the
free clock, so they stand on the register tree with the other port registers
and the setting is left empty.

A port budget counts from the mean clock arrival at the registers, taken
late, while the capturing register's clock is taken early. With 5% OCV on a
tree of about 435 ps at SS, that costs a port input about 45 ps before any
skew. The late ready inputs therefore get one more measure at the tree
stage, named in the grade's settings and empty for the other revisions: the
cells from ``dma_ready``, ``ack_ready`` and ``cpl_ready`` to their registers,
and those registers, go to SLVT before the tree stage's repair
(``SLVT_PORT_CONES``, 2,793 cells in R33 and 751 in R37). Without it, repair
stopped at -48.7 ps on ``dma_ready`` and left the rest of the block
unrepaired (R33).

Up to R36 the skid heads also took their clock through one more buffer beside
them on each leaf (``LATE_CLOCK_REGISTERS``), which moved about 30 ps from
their outputs to the ready inputs. Sign-off holds every port register within
5% of the period of the mean arrival (41.65 ps), and with one BUFx4 37 heads
stood over it (44.0 ps, R34); a BUFx12f for groups more than 30 ps late
(``LATE_CLOCK_LIMIT_PS``, ``LATE_CLOCK_FAST_BUFFER``) left them 40.1 ps after
the mean by the tree stage's estimate (R35). R35 also halved the slew limit of
the tree stage's repair (``CTS_REPAIR_SLEW_MARGIN`` of 50). Since R37 no
register waits for a ready through a wide tree, and these settings are left
empty in the grade as in the base.

The setup repair at global route keeps buffers in this grade
(``GLOBAL_ROUTE_REPAIR_OPTIONS``), because buffer removal stopped the
incremental router with GRT-0228 (R33).

The closure ECO repairs on estimated wires for the nets that it changes. On
the grade one rebuffered ``dma_ready`` net came back from its route 33 um long
and the closed block read -33.1 ps (R34), so the grade runs the closure ECO,
its route and the threshold swaps a second time on the closed database
(``build/fast/closure2``) before fill.

The grade's tree is edited once more on the closed database, ahead of the
second closure round (``flow/tree_eco.tcl``, ``build/fast/tree``). After the
reset change one DMA skid register sat on a branch buffer of its own, beside
nine leaf buffers, 48.8 ps before the mean clock arrival of the port
registers, and ``u_in``'s header registers stood up to 43.4 ps after it,
against sign-off's 41.65 ps (R40). The stage measures every port register's
arrival as the constraints' helper does, on sign-off's parasitics at both
corners. A leaf buffer of a register more than ``FAST_TREE_SKEW_PS`` (36 ps)
late takes the next faster threshold of its own size, which keeps every wire;
a register more than 36 ps early moves its clock pin to the nearest leaf net
whose port registers all lie within 18 ps of the mean, and the two nets are
routed again alone. The 5.65 ps left under the bar cover the second closure
round and the moved pin's new wire, which the stage times with no
parasitics. The stage stops with an error if any register is still more
than 36 ps from the mean.
