Protocol models
===============

The receive window and its pipeline were model-checked in Murphi before the tracker RTL was
written. Two small models cover the protocol. The message model has a sender, a fabric and the
receiver window of one flow. The pipeline model runs the tracker stages cycle by cycle for two flows
that share one macro word. Both are checked exhaustively with rumur, and both pass.

Running them
------------

``make model`` builds and runs both models in ``build/model/``. It needs the Debian package
``rumur`` and stops with a message if the tool is missing. Each model is translated to C, compiled
with ``-O2 -mcx16`` and run on four threads. A failed assertion, an invariant, a deadlock, a liveness
property or a cover point that is never hit makes the verifier exit non-zero, and the target fails.
The models are not run in CI.

.. table:: Results of ``make model``, rumur 2025.02.02, four threads

   ============  ==========  ============  =========
   Model         States      Rules fired   Run time
   ============  ==========  ============  =========
   rob_messages  4,550,069   35,772,591    164 s
   rob_pipeline  3,594,562   32,351,050    54 s
   ============  ==========  ============  =========

The message model spends about 40 s exploring and the rest proving the liveness property from every
state. With eco1's hole-fill ACK turned on (``HOLE_FILL_ACK`` set to true) both models pass with the
same state counts, in 162 s and 55 s.

Message model
-------------

``model/rob_messages.m`` follows one flow from the sender to the receiver and back. The sender
sends new PSNs up to one beyond the receive window, so it can cause overruns, and it retransmits any
PSN that no descriptor has acknowledged. The fabric holds copies of packets without order and can
deliver, drop or duplicate any of them. The return path does the same with descriptors.

The receiver is the tracker of the window tracking rules: ``d = psn - epsn`` modulo the PSN space,
old duplicate from half the space, accepted or duplicate below the window size, overrun otherwise.
An accepted packet sets its bit, the expected PSN advances over the set bits from offset 0 up to the
constant clear bit at offset ``WINDOW``, and the bits passed are cleared. Every arrival counts toward
``ACK_EVERY``. A descriptor is built the way the SACK encoder builds it: the rotated bitmap padded
with a clear bit at each end, ranges taken lowest first, and the overflow flag set when more ranges
exist than the descriptor holds.

.. table:: Message model sizes

   =====================  ===========  ========
   Item                   Model        Design
   =====================  ===========  ========
   PSN space              16           2^24
   Window                 4            128
   Ranges per ACK         1            4
   ``ACK_EVERY``          2            1 to 15
   Packets to deliver     9            any
   Copies in fabric       2            any
   Descriptors in flight  2            any
   =====================  ===========  ========

The first PSN is 13, so the expected PSN wraps after three packets. A window of 4 keeps every
hazard of the real window: a lost head with the rest of the window full (advance by the whole
window), a range that ends at the constant clear bit, two ranges in one window, and a gap between
the window and the old-duplicate boundary where overruns land. One range per descriptor stands for
four, so the overflow flag is exercised.

The model checks the following.

* Exactly once: a packet is placed at most once, and the sender finishes only when the receiver has
  placed every packet.
* Classification: the class found with modulo arithmetic equals the class found with absolute
  packet numbers.
* ACK correctness: every PSN below a cumulative PSN that the sender takes, and every PSN in a range,
  has been placed. A cumulative PSN ahead of every PSN sent, or a range over a PSN never sent, is an
  error.
* Progress: no state is stuck, and from every reachable state the sender can still finish.

Cover points confirm that a full window advance, a range ending at the clear bit, the overflow flag,
an overrun, an old duplicate exactly half the PSN space behind, a wrap of the expected PSN and a
stale descriptor are all reached.

Pipeline model
--------------

``model/rob_pipeline.m`` steps the tracker one clock edge at a time through PARSE, RD, RDQ, UPD and
WB. Flows f and f+128 sit in lanes 0 and 1 of one word. Each edge does what the RTL does on it:
the macro latches the read address of the PARSE slot and the write of the UPD result, RDQ registers
the lane of the read data, UPD classifies and updates, and WB holds the state just written.

A read on the edge of a write returns poison on the lane that the write enables and the stored value
on the other lane, which is how the macro model returns X. The memory also starts as poison, so any
use of pre-sweep contents is caught. PARSE compares the new slot with the three slots ahead on the
full flow number, or on the word for a sweep slot, and the results travel with the slot. RDQ takes
its data from the WB register when the slot three ahead matched. UPD takes the UPD result register,
then the WB register, then the RDQ data. This is the forwarding of the plan as first written. The RTL
differs, as described under What the models leave out.

After reset one sweep slot enters, and then each edge takes an idle slot, a flow-init slot for
either flow, or a header for either flow. A header's PSN is the flow's next expected PSN, one past
it, or one behind it, as the flow stands after every slot ahead of it. That covers accepts that
advance by one or by the whole window, accepts into a hole, duplicates and old duplicates.

A sequential model of the window is updated in slot order. At UPD the model checks that the
classification, the ACK request and the new state equal the sequential result, and that the value
used was never poison. An invariant checks that the memory holds the sequential state for every flow
that has no write pending.

.. table:: Pipeline model sizes

   ================  ============  ============
   Item              Model         Design
   ================  ============  ============
   Flows             2, one word   512
   PSN space         4             2^24
   Window            2             128
   ``ACK_EVERY``     2             1 to 15
   Sweep             1 slot        128 slots
   Flow-init PSN     3             any
   ================  ============  ============

Cover points confirm that each forwarding source (a packet, an init slot and a sweep slot in the UPD
result register and in the WB register), each RDQ patch source, a read on the edge of a write to
the other lane, a hole fill and an ACK request are all reached.

What the models leave out
-------------------------

The message model has one flow and no flow-init, reset or register change. Its sender is free to
retransmit any unacknowledged PSN at any time, which covers both SACK-driven and timeout-driven
retransmission but no particular sender. Liveness is shown as "from every reachable state the sender
can still finish", which is what fair delivery needs in a finite model.

The pipeline model has one word, so it cannot tell a sweep slot of another word from one of its own.
With a PSN space of 4 and a window of 2 no PSN lands beyond the window. This is acceptable because
an overrun takes the same path through the pipeline as a duplicate, and the message model covers
the overrun boundary. Header PSNs are chosen relative to the flow's state instead of from all
values. A core reset in mid-traffic, changes of ``ACK_EVERY``, the SACK encoder, placement, the
counters and the credits are not modelled. The tracker never stalls, so the model has no stalls.

The model forwards the write two slots ahead at UPD from the WB register, through a 3:1 multiplexer.
The RTL takes that write one stage earlier, at RDQ from the UPD result register, which holds the same
value one cycle before, and keeps a 2:1 multiplexer at UPD. The model also reads the macro for every
slot, while the RTL reads it only for packet slots. Both changes leave the value that each slot sees
the same, but the model has not been rerun in the RTL's form.

Decisions
---------

Writing the models forced the following decisions. Each is marked with the document and section
that states it.

.. list-table:: Decisions made in the models
   :header-rows: 1
   :widths: 8 62 30

   * - No.
     - Decision
     - Stated in
   * - M-1
     - A copy of a packet, or a descriptor on the return path, must be gone before its flow
       advances 2^23 PSNs past it. At a lag of exactly 2^23 the packet is still an old duplicate.
       Beyond that the modulo compare aliases it.
     - Killdeer-ROB integration notes, Sender and fabric
   * - M-2
     - The block sends no ACK on a timer. With ``ACK_EVERY`` of N up to N-1 arrivals stay
       unacknowledged until more arrive, so the sender needs a retransmission timeout. Its
       duplicates count and raise the missing ACK.
     - Killdeer-ROB block plan, ACK trigger, the interface document, Window and classification,
       and the integration notes, Sender and fabric
   * - M-3
     - A packet at offset 128 or more is an overrun. It is dropped and counted and changes nothing
       but the ACK count, so the sender must send it again later.
     - Killdeer-ROB interface, Window and classification
   * - M-4
     - Descriptors of one flow leave in order, so the cumulative PSN of a flow never moves
       backwards at ``ack_desc`` except after a flow-init. The sender compares it modulo 2^24 with
       its own next PSN and ignores an older one.
     - Killdeer-ROB interface, ACK descriptors
   * - M-5
     - The overflow flag only says that ranges were left out. No loss may be read into offsets
       beyond the last range.
     - Killdeer-ROB interface, ACK descriptors
   * - M-6
     - UPD takes the UPD result register first, then the WB register, then the RDQ data. In the
       RTL the WB source moves to RDQ as the UPD result register, with the same priority.
     - Killdeer-ROB block plan, Forwarding and the one-cycle loop
   * - M-7
     - A sweep slot that matches at RDQ or UPD supplies the cleared state, whichever lane the
       reader uses.
     - Killdeer-ROB block plan, Forwarding and the one-cycle loop
   * - M-8
     - A flow-init slot compares on the full flow number and is forwarded and patched like a
       packet, with expected PSN ``INIT_PSN``, count 0 and a clear bitmap.
     - Killdeer-ROB block plan, Forwarding and the one-cycle loop

Counterexamples
---------------

Neither model found a fault in the design as planned. To make sure that the checks can fail, each
model was also run with one rule broken. Every broken variant failed, and each failing trace became
a testbench case.

.. list-table:: Broken variants and the testbench cases taken from them
   :header-rows: 1
   :widths: 34 30 36

   * - Variant
     - Result
     - Testbench case
   * - Pipeline with ``RDQ_PATCH`` set to false
     - "UPD used X from the macro" after eight edges
     - Header of f, init of f+128, idle, header of f, then the same with f, g, h, f
   * - Pipeline with ``FULL_FLOW_COMPARE`` set to false (compare on ``flow[6:0]`` only)
     - "ACK request differs from the sequential model" after seven edges
     - Headers of f+128 and f in consecutive slots, and two and three slots apart
   * - Messages with the loop that clears the bits passed removed
     - "range covers a PSN never sent" at the first descriptor
     - Packets in order give descriptors with no ranges, and a PSN 128 above a placed one is
       accepted once the window has moved
   * - Messages with ``LIFETIME`` set to ``HALF_SPACE + 1``
     - "classification differs from absolute PSN order"
     - PSNs at epsn + 127, + 128, + 2^23 - 1 and + 2^23, also across the wrap
   * - Messages with ``SENDER_TIMEOUT`` set to false
     - Deadlock after a lost descriptor
     - ``ACK_EVERY`` of 4, two packets give no descriptor, two duplicates then give one

Each variant was made by changing the named constant, or deleting the named loop, in a copy of the
model under ``build/model/`` and running it with the same rumur and compiler options as
``make model``. The variants are not kept in the repository.
