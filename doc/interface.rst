=======================
Killdeer-ROB interface
=======================

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port.
It takes packets from the MAC on a 512-bit stream, judges each one against a
128-PSN window kept for each of 512 flows, and writes the payload of accepted
packets to host memory through the DMA stream. For every few packets of a flow
it sends a SACK descriptor to the transmit scheduler, and for every placed
packet it sends a completion notice to the host. Counters, status and
configuration sit behind a 32-bit AXI4-Lite port on the register clock.

Everything below holds for the base revision (``rob``). The three ECO
revisions differ only as described under `ECO revisions`_.

Clocks and ports
================

The core clock ``clk`` runs at 1.06 GHz (943 ps). The register clock
``reg_clk`` is ``clk`` divided by two outside the block and arrives on its own
port, so every rising edge of ``reg_clk`` falls on a rising edge of ``clk``.
Both clocks must run whenever either reset is asserted or released.

The speed grade ``rob_fast`` runs the same two clocks faster, with the same
relation between them. Its port budgets are the same in picoseconds, so only
the periods change (see `Speed grade rob_fast`_).

.. list-table:: Clocks of each grade
   :header-rows: 1
   :widths: 34 33 33

   * - Clock
     - ``rob`` to ``rob_eco3``
     - ``rob_fast``
   * - ``clk``
     - 1.06 GHz (943 ps)
     - 1.2 GHz (833 ps)
   * - ``reg_clk``
     - 530 MHz (1886 ps)
     - 600 MHz (1666 ps)
   * - Scan shift, both clocks
     - 100 MHz
     - 100 MHz

Every stream and register port is registered inside the block, with one
exception. The outputs ``fab_tready``, ``axil_awready``, ``axil_wready``,
``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are gated by the reset
of their domain and fall as soon as that reset is asserted. In ``rob_fast`` the DMA and completion outputs also
pass a 2:1 select between two registers, switched by a register (see
`Speed grade rob_fast`_).

.. list-table:: Ports of ``rob_top``
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, ``clk`` divided by two, phase aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs (driven low in RTL, by the chains after scan insertion)
   * - ``fab_tvalid``
     - in
     - 1
     - ``clk``
     - Fabric beat valid
   * - ``fab_tready``
     - out
     - 1
     - ``clk``
     - Fabric beat accepted when high together with ``fab_tvalid``
   * - ``fab_tdata``
     - in
     - 512
     - ``clk``
     - Fabric beat data, byte lane n in bits 8n+7 to 8n
   * - ``fab_tkeep``
     - in
     - 64
     - ``clk``
     - Fabric byte enables, one per lane
   * - ``fab_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``dma_valid``
     - out
     - 1
     - ``clk``
     - Placement beat valid
   * - ``dma_ready``
     - in
     - 1
     - ``clk``
     - DMA engine takes the beat
   * - ``dma_data``
     - out
     - 512
     - ``clk``
     - Beat data as received
   * - ``dma_keep``
     - out
     - 64
     - ``clk``
     - Byte enables of the bytes to be written
   * - ``dma_addr``
     - out
     - 64
     - ``clk``
     - Host address of lane 0 of the beat
   * - ``dma_last``
     - out
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``ack_valid``
     - out
     - 1
     - ``clk``
     - ACK descriptor valid
   * - ``ack_ready``
     - in
     - 1
     - ``clk``
     - Transmit scheduler takes the descriptor
   * - ``ack_desc``
     - out
     - 128
     - ``clk``
     - ACK descriptor
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - Completion notice valid
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - Host side takes the notice
   * - ``cpl_data``
     - out
     - 64
     - ``clk``
     - Completion notice
   * - ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``reg_clk``
     - AXI4-Lite write address channel (byte address)
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``reg_clk``
     - AXI4-Lite write data channel
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``reg_clk``
     - AXI4-Lite write response channel
   * - ``axil_araddr``, ``axil_arvalid``, ``axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``reg_clk``
     - AXI4-Lite read address channel (byte address)
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``reg_clk``
     - AXI4-Lite read data channel

Packets from the fabric
=======================

A packet is one or more beats, ending with the beat that has ``fab_tlast``
high. A beat is transferred on a ``clk`` edge at which ``fab_tvalid`` and
``fab_tready`` are both high. The first beat after reset, and every beat after
one with ``fab_tlast``, is the first beat of a packet and carries a 16-byte
header in lanes 0 to 15. The header is read from those lanes whatever
``fab_tkeep`` says.

.. list-table:: Header, bits of ``fab_tdata`` in the first beat
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 8:0
     - flow
     - Flow number, 0 to 511
   * - 15:9
     - reserved
     - Ignored
   * - 39:16
     - PSN
     - Packet sequence number, modulo 2^24
   * - 55:40
     - length
     - Payload length in bytes, copied into the completion notice and not
       checked against the beats
   * - 63:56
     - opcode
     - Reserved, ignored
   * - 127:64
     - host address
     - Host address of payload byte 0, which is lane 16 of the first beat

Payload starts at lane 16 of the first beat and runs to the end of the beat
with ``fab_tlast``. The block never checks ``fab_tkeep``. A packet may
consist of its header alone, and it is then placed as a single beat with no
byte enabled.

Window and classification
=========================

Each flow has an expected PSN (``epsn``), a count of arrivals since its last
ACK, and a 128-bit received bitmap in which PSN p uses bit ``p[6:0]``. After
the initialization sweep every flow has ``epsn`` 0, count 0 and a clear
bitmap. Packets are judged one at a time in the order their first beats are
accepted, and each packet sees every update made by the packets before it,
including one of the same flow in the previous cycle.

A packet is classified by ``d = (psn - epsn) mod 2^24``.

.. list-table:: Classification
   :header-rows: 1
   :widths: 30 20 50

   * - Condition
     - Class
     - Result
   * - ``d`` below 128, bit ``psn[6:0]`` clear
     - accepted
     - Placed, bit set, ``epsn`` advanced
   * - ``d`` below 128, bit ``psn[6:0]`` set
     - duplicate
     - Dropped
   * - ``d`` from 128 to 2^23 - 1
     - overrun
     - Dropped
   * - ``d`` of 2^23 or more
     - old duplicate
     - Dropped

When a packet is accepted its bit is set and the advance ``a`` is taken as the
number of consecutive set bits starting at offset 0 (bit ``epsn[6:0]``). Offset
128 counts as a clear bit, so ``a`` runs from 0 to 128. The ``a`` bits passed
over are cleared and ``epsn`` grows by ``a`` modulo 2^24. An accepted packet
with ``a`` above 1 is a hole fill.

For example, with ``epsn`` at 1000 and PSNs 1001 to 1127 already received,
PSN 1000 gives ``a`` of 128, so ``epsn`` becomes 1128 and the bitmap is
clear. Across the wrap, ``epsn`` 0xFFFFF0 and PSN 0x000005 give ``d`` of 21,
which is inside the window.

Every arrival of a flow, whatever its class, counts toward its next ACK. When
the count plus one reaches ``ACK_EVERY`` (an ``ACK_EVERY`` of 0 acts as 1), the
packet raises an ACK and the count returns to 0. Otherwise the count plus one
is kept. An ACK raised by a dropped packet reports the flow's unchanged state.
No ACK is ever sent on a timer, so with ``ACK_EVERY`` of N up to N - 1
arrivals of a flow stay unacknowledged until more arrive.

Placement to host DMA
=====================

Every beat of an accepted packet leaves on ``dma_*`` in order, with
``dma_data`` equal to the received beat. The first beat still carries the
header bytes in lanes 0 to 15, but they are not enabled.

.. list-table:: DMA beat
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Value
   * - ``dma_data``
     - ``fab_tdata`` of the beat
   * - ``dma_keep``
     - ``fab_tkeep`` of the beat, with lanes 0 to 15 cleared on the first beat
   * - ``dma_addr``
     - Host address minus 16 on the first beat, plus 64 on each later beat,
       modulo 2^64
   * - ``dma_last``
     - ``fab_tlast`` of the beat

Dropped packets produce nothing on ``dma_*``. Accepted packets leave in the
order in which they arrived, and beats of two packets never interleave.

ACK descriptors
===============

A descriptor reports the state of one flow just after the update of the packet
that raised it. The cumulative PSN is the flow's ``epsn``, below which every
PSN has arrived. The ranges list runs of received PSNs above it, as offsets
from the cumulative PSN, lowest first. Offset 0 is always clear, so a range
starts at offset 1 or above, and an exclusive end of 128 means that offset 127
was received.

.. list-table:: ``ack_desc``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - Flow
   * - 15:9
     - Zero
   * - 39:16
     - Cumulative PSN
   * - 42:40
     - Number of ranges reported, 0 to 4
   * - 43
     - More than four ranges exist
   * - 47:44
     - Zero
   * - 54:48, 63:56
     - Range 0 start offset (1 to 127) and exclusive end offset (2 to 128)
   * - 70:64, 79:72
     - Range 1 start and end
   * - 86:80, 95:88
     - Range 2 start and end
   * - 102:96, 111:104
     - Range 3 start and end
   * - 55, 71, 87, 103
     - Zero
   * - 127:112
     - Zero

Range k starts at bit 48 + 16k. A range that is not reported is all zero. For
example, flow 3 with ``epsn`` 1000 after PSNs 1002, 1003 and 1005 arrived
gives a cumulative PSN of 1000, two ranges, range 0 from 2 to 4 and range 1
from 5 to 6.

Descriptors leave in the order of the packets that raised them, so the
cumulative PSN of a flow never moves backwards at ``ack_desc`` except after a
flow-init. The return path may still reorder them, and the sender must compare
the cumulative PSN modulo 2^24 with its own next PSN and ignore an older one.
Bit 43 only says that ranges were left out. No loss may be read into offsets
beyond the last reported range.

Completion notices
==================

One notice is sent for each accepted packet, after its last beat has been
transferred on ``dma_*``. Notices leave in packet order.

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - Flow
   * - 15:9
     - Zero
   * - 39:16
     - PSN
   * - 55:40
     - Length from the header
   * - 63:56
     - Status, 8'h01 (placed)

Handshakes, flow control and performance
========================================

All four streams follow the AXI4-Stream handshake. On the three output
streams a valid, once asserted, stays high with its data unchanged until the
transfer, and every output (valid and data) holds its value in every cycle in
which its valid is low. A core reset is the only exception. From its third
``clk`` edge the valids are low and the data outputs are 0, as given under
`Resets`_.

The input is flow-controlled by credits. ``fab_tready`` falls whenever the
staging buffer (64 beats) or the ACK descriptor queue (12 descriptors) could
not take everything already in flight, so a stalled ``dma_ready`` or
``ack_ready`` backs up to the fabric and nothing is lost. The completion
queue is not part of the credit. It holds 10 notices (8 queue entries and the
two-entry output skid), counting every accepted packet whose last beat has
entered the DMA output. When it is full, placement stops before the last beat
of the next accepted packet, and the staging credit then stops the input.

``fab_tready`` is also low during a core reset and the sweep after it, while
``CTRL.ENABLE`` is 0, and for at least one cycle for each flow-init command.

.. list-table:: Performance with every output ready
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Required
     - Planned
   * - Headers accepted in 1000 cycles, saturated input
     - 1000
     - 1000
   * - Payload beats accepted in 1000 cycles, saturated input
     - 1000
     - 1000
   * - ACK descriptors in 1000 cycles, ``ACK_EVERY`` of 1
     - 500
     - 1000
   * - ACK latency in cycles, uncontended
     - 11 at most
     - 9

ACK latency is counted from the ``clk`` edge that accepts a header's beat to
the edge that transfers its descriptor, with ``ack_ready`` high and no earlier
descriptor waiting.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses, and the address is
decoded on all 12 bits. Addresses not listed read 0 and ignore writes, and
this includes unaligned addresses (0x001, for example, reads 0). Read-only
fields ignore writes. ``axil_wstrb`` is honoured per byte, and a byte whose
strobe is low keeps its value. Every response is OKAY (2'b00).

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 9 9 9 47

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - 0
     - rw
     - 1
     - ``ENABLE``. When 0, ``fab_tready`` is held low and beats already
       accepted are processed to the end.
   * -
     -
     - 1
     - rw
     - 1
     - ``HOLEFILL_EN``, in ``rob_eco3`` only. When 0, a hole fill raises no
       ACK of its own (see `ECO revisions`_). In ``rob``, ``rob_eco1`` and
       ``rob_eco2`` the bit reads 0 and ignores writes.
   * -
     -
     - 11:8
     - rw
     - 4
     - ``ACK_EVERY``, arrivals of a flow per ACK, 0 acting as 1
   * - 0x004
     - ``STATUS``
     - 0
     - ro
     - 1
     - ``SWEEP_BUSY``, high during core reset and the sweep
   * -
     -
     - 1
     - ro
     - 0
     - ``INIT_BUSY``, high from an accepted ``INIT_CMD`` write until shortly
       after the command has taken effect
   * -
     -
     - 16
     - W1C
     - 0
     - ``DUP_SEEN``, set by every duplicate and old duplicate
   * - 0x008
     - ``INIT_PSN``
     - 23:0
     - rw
     - 0
     - Expected PSN given to a flow by the next command
   * - 0x00C
     - ``INIT_CMD``
     - 8:0
     - rw
     - 0
     - Any write starts a flow-init command for this flow, whatever its
       strobes. The strobes only select which bytes of the flow are taken.
       Reads the flow of the last accepted command.
   * - 0x010
     - ``COUNT_PKT``
     - 31:0
     - ro
     - 0
     - Headers of every class
   * - 0x014
     - ``COUNT_ACCEPT``
     - 31:0
     - ro
     - 0
     - Accepted packets
   * - 0x018
     - ``COUNT_DUP``
     - 31:0
     - ro
     - 0
     - Duplicates and old duplicates
   * - 0x01C
     - ``COUNT_OVERRUN``
     - 31:0
     - ro
     - 0
     - Overruns
   * - 0x020
     - ``COUNT_HOLEFILL``
     - 31:0
     - ro
     - 0
     - Hole fills
   * - 0x024
     - ``COUNT_ACK``
     - 31:0
     - ro
     - 0
     - Descriptors transferred on ``ack_*``
   * - 0x028
     - ``COUNT_CPL``
     - 31:0
     - ro
     - 0
     - Notices transferred on ``cpl_*``

Bits not listed read 0. ``CTRL`` therefore reads 0x00000401 after a register
reset, and 0x00000403 in ``rob_eco3``. ``CTRL``, ``INIT_PSN`` and
``INIT_CMD`` belong to the register domain and are cleared only by
``reg_rst_n``. The counters and ``DUP_SEEN`` belong to the core domain and are
cleared only by ``rst_n``. The counters wrap at 2^32,
and a read returns the value a counter held at one clock edge during the read.
Each counter and sticky bit takes its event within 16 ``clk`` cycles of the
transfer that causes it (the header's beat, the descriptor or the notice).

A write to ``STATUS`` with ``axil_wstrb[2]`` and ``axil_wdata[16]`` high clears
``DUP_SEEN`` with a strobe that lasts exactly one ``clk`` cycle. The strobe is
the ``clk`` cycle that starts one ``clk`` cycle after the ``reg_clk`` edge that
completes the B handshake, so the bit reads cleared from the second ``clk``
edge after that handshake. A duplicate whose event falls in the strobe's
cycle wins.

A change of ``CTRL`` takes effect for every header accepted 4 or more ``clk``
cycles after ``axil_bvalid`` of its write is first high. ``ENABLE`` of 0
holds ``fab_tready`` low from that point on, and ``ENABLE`` of 1 lets it rise
from that point, unless a reset, the sweep, a credit or a flow-init command
holds it low. Headers accepted from 4 ``clk`` cycles before ``axil_bvalid``
rises until that point may see the old or the new value, and earlier ones see
the old value. No header sees an older value than a header accepted before
it. A change of ``ACK_EVERY`` leaves each flow's count
as it is, so a flow whose count already reaches the new value raises an ACK at
its next arrival. ``ENABLE`` of 0 can stop the input in the middle of a
packet. The packet then waits, and its remaining beats are taken once
``ENABLE`` returns to 1.

The write channel accepts the address and the data in either order and
handles one write at a time. ``axil_bvalid`` stays high until ``axil_bready``.
The read channel handles one read at a time, and ``axil_rvalid`` stays high
with its data until ``axil_rready``. A read and a write may be in progress
together.

Flow initialization
===================

A flow-init command sets one flow to ``epsn`` = ``INIT_PSN``, count 0 and a
clear bitmap. It is started by a write to ``INIT_CMD`` while ``INIT_BUSY`` is
0, and it uses the ``INIT_PSN`` value held at that write. The command enters
the tracker like a packet, in a cycle in which ``fab_tready`` is low, and
takes effect there. Every header of that flow accepted before that cycle is
judged on the old state and every header accepted after it on the new state.
The command produces no DMA beat, no descriptor, no notice and no counter
event.

``INIT_BUSY`` reads 1 from the edge at which ``axil_bvalid`` of the write
rises until 1 to 3 ``clk`` cycles after the command has been written back into
the tracker. Every header accepted once ``INIT_BUSY`` reads 0 is judged on the
new state. Outside a core reset and the sweep, it reads 0 again within 16
``clk`` cycles of ``axil_bvalid``. The value of ``INIT_BUSY``
just before the edge at which ``axil_bvalid`` of an ``INIT_CMD`` write rises
decides the write. If it is 1, the write is ignored, changes nothing and gets
an OKAY response. If it is 0, the write starts its command, and a write that
would be answered at the edge at which the previous command ends gets its
response one ``reg_clk`` cycle later. Software should wait for ``INIT_BUSY`` to read 0 before the next
command.

Where requests meet
===================

Requests that arrive together on one flow, one register or one queue have the
outcomes below. Wherever the table says the order is free, either outcome is
correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Packets of one flow back to back, one header per cycle
     - Each is judged on the state left by the one before, exactly as if they
       had arrived far apart. A second copy of a PSN right behind the first is
       a duplicate.
   * - Flows that share a tracker word (f, f + 128, f + 256, f + 384) back to
       back or a few cycles apart
     - Each flow keeps its own state. The outcome equals that of the same
       packets far apart.
   * - First header after the sweep, for any flow
     - Judged on the swept state (``epsn`` 0, count 0, clear bitmap), except
       for a flow whose flow-init command waited through the sweep, which is
       judged on that command's state.
   * - Flow-init command against packets of the same flow in flight
     - Packets accepted before the command's cycle use the old state, later
       ones the new state. Packets already in the pipeline finish with their
       own results and ACKs.
   * - Flow-init command written during a core reset or the sweep
     - Waits and runs after the sweep. ``INIT_BUSY`` reads 1 until then.
   * - Second ``INIT_CMD`` write while ``INIT_BUSY`` is 1
     - Ignored, OKAY response, ``INIT_CMD`` keeps the running command's flow.
   * - ``INIT_PSN`` written while a command is pending
     - The pending command keeps the value it started with. The new value is
       used by the next command.
   * - Event sets ``DUP_SEEN`` in the cycle of the clear strobe
     - The event wins and the bit reads 1.
   * - Clear of ``DUP_SEEN`` while it is 0
     - The bit stays 0.
   * - Read of ``STATUS`` while a write that clears ``DUP_SEEN`` is in
       progress
     - A read whose address is accepted on or before the ``reg_clk`` edge
       that completes the write's B handshake returns the value before the
       clear. A read accepted on a later edge returns the value after it.
   * - Read of any other register while a write to it is in progress
     - A read accepted after ``axil_bvalid`` returns the new value. Before
       that, the order is free.
   * - Counter read while its event occurs
     - Order free. The read returns the value before or after the event.
   * - ``CTRL`` written while headers are in flight
     - Order free for headers accepted from 4 ``clk`` cycles before until 4
       ``clk`` cycles after ``axil_bvalid`` rises, as described under
       `Registers`_.
   * - ``ack_ready`` held low
     - Descriptors queue. ``fab_tready`` falls before the queue could
       overflow. No descriptor is lost and the order is kept.
   * - ``cpl_ready`` held low
     - Notices queue up to 10. Placement then stops before the next last
       beat of an accepted packet, and the input stops by the staging credit.
       No notice is lost.
   * - ``dma_ready`` held low
     - Beats queue in the staging buffer and the input stops when it is full.
       ACKs and verdicts continue for headers already accepted.

Resets
======

Each reset may be asserted and released at any time. Its port is sampled on
the domain's own clock through a two-flop synchronizer, and every register of
the domain takes the reset from that synchronizer. Counting from the first
edge of the domain's clock after the assertion, the domain runs normally
through edges 1 and 2 and its registers take the reset at edge 3. An
assertion within the setup window of an edge may be taken one edge later. A
second pair of flip-flops, cleared asynchronously, gates the outputs that must
fall as soon as the reset is asserted. A pulse that no edge of the domain's
clock samples resets nothing. It drops the gated outputs at once, and they rise
again after the second edge after the pulse. A beat or AXI4-Lite request that
is presented meanwhile may still be taken inside, although its ready read low,
and an AXI4-Lite response may be lost. Any other reset shorter than its
minimum length may leave the domain in an unknown state.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``fab_tready`` falls at once. A beat, descriptor or notice that is
       valid can still be transferred at ``clk`` edges 1 to 3, whole and
       correct, under the usual handshake. From edge 3 ``dma_valid``,
       ``ack_valid`` and ``cpl_valid`` are low and the data outputs are 0.
       Every packet in flight and every queue is then lost, with no further
       beat, descriptor or notice for them. Counters and ``DUP_SEEN`` are
       cleared. ``CTRL``, ``INIT_PSN`` and ``INIT_CMD`` are kept, and
       AXI4-Lite keeps working. After release, the sweep clears every flow in
       128 cycles while ``SWEEP_BUSY`` reads 1.
   * - ``reg_rst_n``
     - 2 ``reg_clk`` cycles
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``
       and ``axil_rvalid`` fall at once, so no transaction completes after
       the assertion. ``CTRL``, ``INIT_PSN`` and ``INIT_CMD``
       return to their reset values, and the core keeps running with them
       (``ENABLE`` 1, ``ACK_EVERY`` 4). A flow-init command that has not
       entered the tracker is dropped, and one that has entered it completes.
   * - Both
     - Both lengths
     - Both effects. The core starts from the swept state with the reset
       configuration.

A flow-init command for which ``INIT_BUSY`` still reads 1 when ``rst_n`` is
asserted is kept in the register domain and runs after the sweep, even if it
had already taken effect before the reset. That is the value returned by a
read whose data is taken at the first ``reg_clk`` edge after the assertion,
and ``INIT_BUSY`` then reads 1 until the command has run after the sweep.

First access after a reset
--------------------------

After ``rst_n`` rises, ``fab_tready`` stays low for at least 128 ``clk``
cycles and rises no later than 140 ``clk`` cycles after the release, given
``ENABLE`` of 1 and no flow-init command pending. The first beat accepted after
a core reset is always taken as the first beat of a packet. A beat presented
earlier simply waits for ``fab_tready``. A flow-init command that waits
through the sweep takes effect before ``fab_tready`` first rises, and
``INIT_BUSY`` reads 0 within 16 ``clk`` cycles after ``SWEEP_BUSY`` reads 0.

After ``reg_rst_n`` rises, the AXI4-Lite ready outputs rise within 4
``reg_clk`` cycles. A request presented in the first cycle after the release
waits for its ready and is then served normally.

A core reset alone does not disturb the register port, and a register reset
alone does not disturb the streams. An AXI4-Lite transaction that is in
progress or presented when ``reg_rst_n`` is asserted gets no response, and
whether such a write took effect is free.

Packets cut by a core reset
---------------------------

A packet whose beats straddle a core reset is lost. The MAC must discard the
rest of such a packet and resume with a first beat, since the block parses the
first beat after the reset as a header. The DMA peer must abandon a packet
whose ``dma_last`` it never saw. A beat, descriptor or notice that is still
valid and not transferred at the third ``clk`` edge of the reset is dropped.

Scan
====

With ``scan_en`` high both clocks shift the 16 chains from ``scan_in`` to
``scan_out`` at up to 100 MHz. Every flip-flop except the eight of the reset
synchronizers is on a chain, and the registers clocked by ``reg_clk`` form a
chain of their own (``scan_in[15]`` to ``scan_out[15]``). The macros are not on the
chains. ``scan_en`` must be low in functional operation.

ECO revisions
=============

``rob_eco1`` adds the hole-fill ACK. An accepted packet with an advance above
1 raises an ACK at once and restarts its flow's count at 0, in addition to the
count rule. ``rob_eco2`` carries eco1 and adds ``STATUS.OVERRUN`` at bit 17,
a W1C sticky bit in the core domain that is set by every overrun. It follows
the same rules as ``DUP_SEEN`` for clears, events in the clear's cycle, reads
during a clear and resets. In the other revisions bit 17 reads 0.

``rob_eco3`` carries eco2 and adds ``CTRL.HOLEFILL_EN`` at bit 1, which lets
software turn the hole-fill ACK off. The bit is read and written like
``ENABLE``, under ``axil_wstrb[0]``, belongs to the register domain and is set
to 1 by ``reg_rst_n`` alone. With the bit at 1, ``rob_eco3`` behaves exactly
as ``rob_eco2``. With the bit at 0, an accepted packet with an advance above 1
raises no ACK of its own and does not restart its flow's count, so the count
rule alone applies, as in the base. ``COUNT_HOLEFILL`` counts every hole fill
and ``STATUS.OVERRUN`` is set by every overrun at either value.

Changing ``HOLEFILL_EN``
------------------------

A change of the bit follows the rule of every ``CTRL`` change. It holds for
each header accepted 4 or more ``clk`` cycles after ``axil_bvalid`` of its
write is first high, and a header accepted earlier may see either value. Each
header sees one value, and that value decides both whether a hole fill raises
its own ACK and whether it restarts the count. The bit is not stored with the
flows, so a change leaves every count as it is, and the next arrival of a flow
goes on from the count that its last arrival left.

For example, take ``ACK_EVERY`` of 4 and a flow whose last arrival was a hole
fill with the bit at 1. That arrival raised its ACK and left the count at 0.
If the bit is then written 0, the flow's next four arrivals raise one ACK, on
the fourth, whether or not any of them is a hole fill. If instead the bit is
written 1 while a flow's count stands at 3 (three arrivals since its last ACK,
made with the bit at 0), its next arrival reaches ``ACK_EVERY`` and raises an
ACK by the count rule. When that arrival is also a hole fill, the flow still
gets exactly one descriptor, the count restarts at 0, and its later hole fills
raise their ACKs at once. The same holds when the write that sets the bit also
lowers ``ACK_EVERY`` below the flow's count. No change of the bit ever loses
or repeats a descriptor.

Speed grade rob_fast
====================

``rob_fast`` has the function of ``rob_eco3`` (the hole-fill ACK,
``STATUS.OVERRUN`` and ``CTRL.HOLEFILL_EN``) and the ports, pins and outline
of ``rob``, so that a chip can take either grade into one footprint. To close
833 ps, its RTL adds one pipeline stage to the SACK encoder, registers the
counter events and rebuilds the DMA and completion skids, and four things
change at the ports and registers.

.. list-table:: Behaviour of ``rob_fast`` against ``rob_eco3``
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - ``rob_fast``
     - ``rob_eco3``
   * - ACK latency, uncontended (testbench figure)
     - 10 cycles
     - 9 cycles
   * - ACK descriptors held ahead of ``ack_valid``
     - 13
     - 12
   * - Extra delay of a counter behind its event
     - 1 cycle
     - none
   * - Source of ``dma_valid``, ``dma_data``, ``dma_keep``, ``dma_addr``,
       ``dma_last``, ``cpl_valid`` and ``cpl_data``
     - The valid from a register; each data bit from a 2:1 select between
       two entry registers, switched by a register
     - Registers

The ACK latency still meets the limit of 11 cycles, and the extra queue entry
keeps one header a cycle at ``ACK_EVERY`` of 1, because a header holds its
ACK credit one cycle longer. The skid outputs carry the same values in
the same cycles in both grades, including the last beat held while the
valid is low and zero until the first beat after reset, and no input reaches
them within a cycle; in ``rob_fast`` their clock-to-output time includes the
select. A counter read follows the rules under
`Registers`_ unchanged: the read returns a value that the counter held at one
clock edge, and each counter and sticky bit takes its event within 16 ``clk``
cycles of the transfer that causes it. Every other figure and rule in this document holds for
both grades.

