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
   rob_messages  4,550,069   35,772,591    177 s
   rob_pipeline  2,329,135   20,962,087    43 s
   ============  ==========  ============  =========

The message model spends about 40 s exploring and the rest proving the liveness property from every
state. With eco1's hole-fill ACK turned on (``HOLE_FILL_ACK`` set to true) both models pass with the
same state counts. The message model took 162 s in that run and the pipeline model 42 s.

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
the macros latch the read address of a packet slot at PARSE and the write of the UPD result, RDQ
registers the lane of the read data, UPD classifies and updates, and WB holds the state just
written.

A read on the edge of a write returns poison on the lane that the write enables and the stored value
on the other lane, which is how the macro model returns X. The memory also starts as poison, so any
use of pre-sweep contents is caught.

Forwarding follows ``rob_parse`` and ``rob_trk`` as built. As a slot enters PARSE it is compared
with the slots at PARSE, RD and RDQ, which are one, two and three slots ahead, and the results
travel with it. Packet and init slots match on the full flow number and sweep slots on the word
(``flow[6:0]``). A packet then takes its state as follows.

.. table:: Sources of a packet's state

   =================  ===================  ===================================
   Matched slot       Select               Source
   =================  ===================  ===================================
   One ahead          ``rdq_match_1``      UPD result register, at UPD
   Two ahead          ``rd_match_2``       UPD result register, at RDQ
   Three ahead        ``rd_match_3``       WB register, at RDQ
   None                                    macro lane read at RD
   =================  ===================  ===================================

The younger write wins. At RDQ ``rd_match_2`` overrides ``rd_match_3``, and at UPD ``rdq_match_1``
overrides whatever RDQ registered, so UPD has a 2:1 multiplexer. Init and sweep slots produce
their state at UPD as a packet does (expected PSN ``INIT_PSN`` or 0, count 0, clear bitmap), so
every source is a stage register, and a matching sweep slot hands the cleared state to either lane.
For example, with headers of f, f+128 and f in consecutive slots, the second header of f reads the
word one edge before the first one writes it and takes that state at RDQ from the UPD result
register.

After reset the sweep sends four slots, for words 0 to 3, and the start state picks which of them
holds flows f and f+128. The first header can therefore follow the sweep slot of its own word, or
of another word, one, two, three or more slots later. Each later edge takes an idle slot, a flow-init slot for either
flow, or a header for either flow. A header's PSN is the flow's next expected PSN, one past it, or
one behind it, as the flow stands after every slot ahead of it. That covers accepts that advance by
one or by the whole window, accepts into a hole, duplicates and old duplicates.

The model was first written to the plan as first drafted, in which the write two slots ahead was
forwarded at UPD from the WB register through a 3:1 multiplexer and a single sweep slot stood for
the whole sweep. That form reached 3,594,562 states and also passed.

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
   Sweep             4 slots       128 slots
   Flow-init PSN     3             any
   ================  ============  ============

Cover points confirm that each of the three forwarding sources in the table is reached with a
packet, an init slot and a sweep slot in it. They also confirm that ``rd_match_2`` and ``rd_match_3`` are reached together,
that a header follows a sweep slot of another word within three slots, and that a read lands on
the edge of a write to the other lane. A hole fill and an ACK request are reached as well.

What the models leave out
-------------------------

The message model has one flow and no flow-init, reset or register change. Its sender is free to
retransmit any unacknowledged PSN at any time, which covers both SACK-driven and timeout-driven
retransmission but no particular sender. Liveness is shown as "from every reachable state the sender
can still finish", which is what fair delivery needs in a finite model.

The pipeline model holds the state of one word. Other words appear only as sweep slots, which
must not match. Headers and init slots of other words are left out, because they neither match nor
write the modelled word. With a PSN space of 4 and a window of 2 no PSN lands beyond the window. This is acceptable because
an overrun takes the same path through the pipeline as a duplicate, and the message model covers
the overrun boundary. Header PSNs are chosen relative to the flow's state instead of from all
values. A core reset in mid-traffic, changes of ``ACK_EVERY``, the SACK encoder, placement, the
counters and the credits are not modelled. The tracker never stalls, so the model has no stalls.
The RTL also computes the compares and the RDQ select for init and sweep slots and never uses
them. The model leaves those fields undefined.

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
     - RDQ takes the UPD result register for a match two slots ahead over the WB register for a
       match three slots ahead, and UPD takes the UPD result register for a match one slot ahead
       over the RDQ data. The younger write must always win.
     - Killdeer-ROB block plan, Forwarding and the one-cycle loop
   * - M-7
     - A sweep slot matches on ``flow[6:0]`` and supplies the cleared state at RDQ or UPD,
       whichever lane the reader uses.
     - Killdeer-ROB block plan, Forwarding and the one-cycle loop
   * - M-8
     - A flow-init slot compares on the full flow number and is forwarded and patched like a
       packet, with expected PSN ``INIT_PSN``, count 0 and a clear bitmap.
     - Killdeer-ROB block plan, Forwarding and the one-cycle loop

Counterexamples
---------------

Neither model found a fault in the design as planned, and the pipeline model finds none in the
RTL's forwarding. To make sure that the checks can fail, each model was also run with one rule
broken. Every broken variant failed, and each failing trace became a testbench case.

.. list-table:: Broken variants and the testbench cases taken from them
   :header-rows: 1
   :widths: 34 30 36

   * - Variant
     - Result
     - Testbench case
   * - Pipeline in the RTL's form with the ``rd_match_2`` source (UPD result register at RDQ)
       removed
     - "UPD used X from the macro" after eight edges. Our flows sit in word 2, the sweep covers
       words 0 to 3, and a header of f+128 follows the last sweep slot. It reads word 2 before the
       sweep slot two ahead has written it and uses the contents from before the sweep.
     - First header after the sweep, as early as the input allows, for a flow of word 126 (for
       example flow 254), and headers of one flow two slots apart with another flow between
   * - Pipeline in the earlier form with the WB patch at RDQ turned off (``WB_PATCH`` false)
     - "UPD used X from the macro" after eight edges
     - Header of f, init of f+128, idle, header of f, then the same with f, g, h, f
   * - Pipeline in the earlier form with ``FULL_FLOW_COMPARE`` set to false (compare on
       ``flow[6:0]`` only)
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

Each variant was made by changing the named constant, or deleting the named loop or select, in a
copy of the model under ``build/`` and running it with the same rumur and compiler options as
``make model``. The variants are not kept in the repository. The two variants of the earlier form
were not rerun in the RTL's form.
