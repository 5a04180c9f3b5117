==========================
Killdeer-ROB design review
==========================

The rows below come from a review of the plan by readers who had no part in
it, done before design work started with only the specification and the plan
to hand. They worked concrete cases through it and reported only faults they
could show with a failing case. Rows DR-1 to DR-10 are those faults and rows
DR-11 to DR-13 the smaller points raised with them. The fixed plan then went
through a second review of the same kind, whose cases are rows SR-1 to SR-5.
Every fix is in the Killdeer-ROB block plan and the interface document.

Bench runs are named by their ``+test`` argument. The status column gives
what has run. Every bench run passes under ``signoff run --only
lock,design,bench`` (1000 headers, 1000 beats and 1000 ACKs per 1000 cycles,
ACK latency 9 cycles), as do the coverage and mutant checks and both protocol
models (``make model``). The physical rows rest on the placement run R2, the routed database of runs R7 to R9 and the routed base of runs R12, R13, R15 and R16. A row
stays open until every run that covers it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - DR-1
     - The window had no offset 128. With PSN 1000 expected and lost, and
       1001 to 1127 received, the arrival of 1000 sets all 128 bits, no clear
       bit is left to stop the advance, and the flow hangs. One packet at
       offset 127 gave a range with no end, or a false range from offset 0
       after the wrap.
     - serious
     - The advance searches offsets 0 to 128 with a constant clear bit at
       128 (8-bit advance). The SACK edges pad a clear bit at both ends and
       cover offsets 1 to 128 with 8-bit exclusive ends.
     - ``review`` (head loss then 127 later packets, one packet at offset
       127, both across the 2^24 wrap), ``window``, message model
     - pass (bench, message model)
   * - DR-2
     - Flows 5 and 133 share word 5 in lanes 0 and 1. A masked write of flow 5
       on the edge that reads flow 133 came back as X over the whole word in
       the macro model, and no flow compare matched. About 6 headers in 1000
       cycles were hit. The first header after the sweep read the contents
       from before the sweep.
     - serious
     - The macro model returns X only on the bits that ``wmask_in`` enables.
       Sweep slots match every header with the same ``flow[6:0]``.
     - ``review`` (flows in other lanes of one word at 1 to 5 slots, flow
       255 first after the sweep), gate-level runs from random memory
       contents
     - closed: ``review`` passes at RTL, and on the synthesis and final
       netlists of all three revisions from three random starts and from
       all ones (R17). Sign-off's gate-level runs build the macro models,
       which have no initial block, with ``--x-initial unique`` and run
       them with ``+verilator+rand+reset+2`` and seeds 1 to 3 (and
       ``+verilator+rand+reset+1``), as the command lines in the run folder
       show, so every macro word starts random. The RTL runs start the
       macros at zero.
   * - DR-3
     - Single-beat packets at line rate hold a completion credit for 8 to 9
       cycles against 8 entries, so the input fell to 750 to 857 headers in
       1000 cycles.
     - serious
     - The completion queue leaves the input credit, and a last beat waits
       while the queue is full. Credited queues are sized to their span from
       E0 plus the two beats that a registered ready lets in.
     - ``workload`` figure ``hdr_per_kcycle`` with single-beat packets,
       ``stalls`` (``cpl_ready`` stalls)
     - pass (1000 headers)
   * - DR-4
     - Flows 7, 9, 11 and 7 in four consecutive slots. The first write of
       flow 7 lands on the edge that latches its second read, and forwarding
       at UPD covered only the two younger writes, so the second packet used
       stale or X state and undid the first update.
     - serious
     - The write that lands on the read's own edge is patched in at RDQ from
       the WB register, which holds the full 192-bit state.
     - ``review`` (A, B, C, A and one flow at spacings 1 to 5), pipeline
       model
     - pass (bench, pipeline model)
   * - DR-5
     - With ``ACK_EVERY`` of 2 and four back-to-back packets of one flow,
       the count restarted at WB, two stages after the next packet had read
       it. The flow got one ACK instead of two, and its count wrapped.
     - serious
     - The count, its compare and its restart sit in UPD inside the loop. WB
       only passes the registered request on.
     - ``review`` (``ACK_EVERY`` 2, four packets, two ACKs), ``window``
     - pass
   * - DR-6
     - The register clock was divided inside the block, and neither it nor
       its phase reached the boundary. A peer dividing on its own lands on
       the other phase after half of all resets and misses the 940 ps budget
       by a whole core cycle.
     - serious
     - ``reg_clk`` enters on its own port, phase aligned upstream and
       declared as a generated clock of ``clk``. The trees are balanced after
       clock tree synthesis.
     - Sign-off timing of ``axil_*`` in both modes, every bench run (clocks
       aligned, AXI4-Lite in use)
     - closed: bench passes, and sign-off timing (R16, R17, and both ECO revisions in R17) meets
       setup and hold in both modes at every corner
   * - DR-7
     - A sticky flag kept on ``reg_clk`` saw an overrun pulse only on every
       second ``clk`` edge, and a clear lasting two ``clk`` cycles could erase
       an overrun that arrived in its first cycle.
     - serious
     - Sticky bits live on ``clk`` with a clear strobe of one cycle, and an
       event in that cycle wins.
     - ``registers`` (duplicate swept across the clear), eco2 bench cases
       (overrun on each phase, in the clear's cycle, clear while 0)
     - pass: ``registers`` passes in every revision, and the eco2 bench cases pass in eco2's
       sign-off (R17)
   * - DR-8
     - Twelve 8.36 x 33.6 um tracker macros in two rows of six along one
       spine need about 202 um of spine in a 180 um core.
     - serious
     - Four columns of three, each pair facing a 12 um spine, 100.8 um by
       65.4 um in all. The RDQ-to-UPD wire is counted in the loop budget.
     - Floorplan and placement run with the congestion map and layout
       picture
     - pass: placed (R2) and routed with no router marker, open or short (R7, R9)
   * - DR-9
     - With four finders the encoder makes one ACK every two cycles.
       ``ACK_EVERY`` of 1, or the hole-fill bursts of eco1, then held the
       input to 500 to 800 headers in 1000 cycles.
     - serious
     - ``N_EF`` is 8. The estimate of 30,000 cells before buffers stays
       below 50,000, so 8 is also nearest the planned size.
     - First synthesis cell count, ``workload`` figures ``ack_per_kcycle``
       and ``hdr_per_kcycle`` at ``ACK_EVERY`` of 1
     - pass (31,206 cells, 1000 ACKs)
   * - DR-10
     - The descriptor entered the output skid at E9 and left at E10, which
       made 10 cycles, 11 with four finders and 12 with a registered request
       queue.
     - serious
     - The descriptor is built and loaded at E8, the descriptor queue is
       bypassed when empty, and latency is counted to the transfer edge. The
       plan gives 9 cycles.
     - ``workload`` figure ``ack_latency_cycles``
     - pass (9 cycles)
   * - DR-11
     - A flow-init command written during the sweep had no defined outcome.
     - minor
     - The command waits for the end of the sweep.
     - ``review`` (command during the sweep)
     - pass
   * - DR-12
     - A stalled ``ack_ready`` could overflow the ACK descriptor queue.
     - minor
     - The queue is part of the input credit.
     - ``stalls`` (long ``ack_ready`` stalls at ``ACK_EVERY`` of 1)
     - pass
   * - DR-13
     - The register domain had no reset of its own.
     - minor
     - ``reg_rst_n`` with its own synchronizer on ``reg_clk``.
     - ``resets``
     - pass
   * - SR-1
     - A core reset falls after the first beat of a three-beat packet. When
       the MAC sends the remaining beats after the sweep, the block parses
       the second beat's payload as a header and updates an arbitrary flow.
     - serious
     - Integration rule: the MAC discards the rest of a cut packet and
       resumes with a first beat, and the DMA peer abandons a packet whose
       ``dma_last`` it never saw.
     - ``resets`` (core reset one to three beats into a packet with zero
       payload)
     - pass
   * - SR-2
     - ``cpl_ready`` is low with seven of eight completion entries used, and
       two accepted single-beat packets wait behind a low ``dma_ready``. When
       ``dma_ready`` rises both last beats leave back to back into one free
       entry, and a notice is lost.
     - serious
     - A completion entry is reserved when a last beat enters the DMA skid,
       and a last beat waits while used plus reserved entries equal 8.
     - ``stalls`` (completion queue filled to 4 to 12 notices, then two
       packets behind a stalled ``dma_ready``)
     - pass
   * - SR-3
     - The plan called ``reg_clk`` phase aligned but gave no skew limit at
       the ports. Skew between the two clock ports eats straight into the
       8 ps hold and 28 ps setup uncertainty of every path between the
       domains, and neither the block nor the chip checked it.
     - serious
     - A limit of 25 ps is stated, added to the uncertainty of every path
       between the clocks, and handed to integration as a required check.
     - Sign-off timing with the SDC, integration check of the port skew
     - open: sign-off timing with the 25 ps in the SDC (R16) meets setup and hold; the integration
       check belongs to the chip
   * - SR-4
     - The plan did not say where a flow-init command enters the tracker.
       Written straight into the macros, it races the forwarding paths, and
       a packet of the same flow at UPD writes its old state back over the
       new one.
     - serious
     - The command is an ordinary tracker slot in a cycle with
       ``fab_tready`` low and is forwarded like a packet. Packets accepted
       before it use the old state and packets after it the new state.
     - ``review`` (command against packets in flight at line rate, during
       the sweep, while busy), pipeline model
     - pass (bench, pipeline model)
   * - SR-5
     - With ``N_EF`` below 8 a full descriptor takes two encoder cycles,
       while the tracker can raise one request per cycle and never stalls,
       so requests would be lost.
     - minor
     - None built, because ``N_EF`` is 8. The plan states that fewer
       finders need a request queue before the encoder, credited at E0.
     - First synthesis cell count, ``workload`` figure ``ack_per_kcycle``
     - pass (``N_EF`` is 8)

The RTL later moved the forwarding of the write two slots ahead from UPD to
RDQ, where it is taken from the UPD result register, and reads the tracker
macros only for packet slots. The Killdeer-ROB block plan describes both. The
pipeline model now follows that form and passes, with the sweep slots of
other words included (Killdeer-ROB protocol models, Pipeline model). The
change has had no review of its own.

The first review also recomputed the window loop (about 26 gate levels), the
pin counts on the west and east edges, the port and macro paths, the area at
45 to 48%, static IR drop fed from the M7 pins and macro hold at FF, and found
them sound. Those figures are estimates from reading and not from runs.

Release 1.2 plan
================

The plan for release 1.2 (spare cells in the base, ECOs that keep the wires of
the nets they don't change, and ``CTRL.HOLEFILL_EN`` as the metal-only
revision ``rob_eco3``) had one review of the same kind, which reported four
serious faults. The plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 22 16

   * - No.
     - Failing case
     - Fix
     - Test or run
     - Status
   * - SP-1
     - eco3 routed like the other ECOs, with the detailed router over the
       whole block, moves neighbours and clock trunks, so held layers change
       and a moved trunk shifts eco2's hold with no repair possible on metal
       alone. The ECO stage's filler removal and placement break
       ``base_layers``.
     - eco3 routes only the changed nets. Every other net, clock nets
       included, is made special in a scratch session from the DEF, and the
       routed nets are spliced back (``flow/metal_route.tcl``,
       ``flow/metal_splice.tcl``). No filler is removed or placed.
     - eco3's sign-off: ``frozen`` with ``base_layers``, ``clock_tree`` and
       ``layers`` (M6, V6, M7), ``nets_rerouted`` against the edit's net list
     - pass in R30 and in the release run R31: ``frozen`` 11 of 11 with ``base_layers``,
       ``clock_tree`` and V5, M6, V6 and M7 held, ``nets_rerouted`` 29
       against the edit's 28 routed nets and one trimmed net. In R28 one
       changed net lost the M6 wire that eco2 routed, so M6 was not held.
       Release 1.4 (R40, R42): ``frozen`` passes with V6 and M7 held and
       ``nets_rerouted`` 29, but the edit removes the hole-fill flag's M6
       wire and four V5 vias, so M6 and V5 are not held (open)
   * - SP-2
     - A clean release make fails sign-off's ``record`` check, because
       ``runs/signoff.csv`` has no row for ``rob_eco3`` and the base's cell
       area moves by more than the 2% bar once spares are in.
     - All four revisions are built and recorded with ``--record`` before
       the release commit, and the clean release run is made at that
       commit.
     - The release run's ``record`` check on all four revisions
     - pass in R31: R28 to R30 recorded all four revisions with
       ``--record`` (the base's cell area went from 5,194.5 to 5,390.6
       um2), and the release run at c363a8e passed ``record`` on all four
   * - SP-3
     - Mapping eco3 by the ECO stage's cone copy would copy about 65 gates
       onto weak spares up to 10 um away, with no resizing possible.
     - eco3 is a netlist edit (``flow/eco3.tcl``): the new bit gates
       ``upd_holefill`` into the loads that take the hole-fill ACK,
       ``ev_holefill`` keeps the raw flag, and the bit's write, reset and read
       take about ten spare gates and one spare flop on ``reg_clk``. Spares
       come in x1 and x2 drives as well as the smallest.
     - Sign-off's ``equiv`` on ``rob_eco3``, eco3's cell figures (no cell
       added), setup and hold at sign-off
     - pass in R29 and in the release run R31: ``equiv`` and ``rtl`` pass, no cell is added, setup
       +4.4 ps with the bit taken into ``clk`` at the tracker on a spare flop
       (13 spares), hold +5.3 ps. In R28 its hold was eco2's +1.17 ps, which
       eco2's hold repair after its route mended. Release 1.4 (R42): 14
       spares, no cell added, setup +5.2 ps, hold +5.9 ps
   * - SP-4
     - The base's closure ECO runs before fill and sign-off, so no sign-off
       SPEF exists for it in a clean make, and any SPEF found would belong to
       another database.
     - ``flow/extract.tcl`` extracts the routed database in a session that
       saves no database, the repair session reads that SPEF for each corner
       on the never-extracted database with ``scan_en`` low, and the route is
       a session of its own.
     - The closure reading against sign-off's timing on the same database
     - pass: within 0.3 ps on release 1.1's base (R26). R27's 4 ps gap in
       hold at SS on ``fab_tdata[232]`` came from the port budgets' reference
       register, which a session with both corners picks apart from
       sign-off; the flow now widens the port windows by that difference,
       reads sign-off's +2.4 ps on R27's database, and R28's base signs off
       at +5.7 ps setup and +5.9 ps hold against the final stage's +4.3 and
       +5.7 ps

Speed grade plan
================

The plan for the speed grade ``rob_fast`` at 1.2 GHz (833 ps) had one review
of the same kind, by a reader with the specification, the plan and the
released project with its run records. It reported three serious faults, all
in the setup budgets, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 22 16

   * - No.
     - Failing case
     - Fix
     - Test or run
     - Status
   * - SG-1
     - The plan took the window loop as mostly RVT logic that LVT would
       speed up. The signed-off loop path (``rdq_match_1`` to the bitmap
       write register, +3.2 ps at 943 ps) already has 12 of its 19 logic
       cells on SLVT, so swaps gain about 100 ps against the 104 to 107 ps
       that 833 ps takes, and the plan's 150 ps of wire was below the block
       plan's 183 ps.
     - The loop's forwarding select is held in 20 registers, each a module
       of its own and driving at most eight selects. Closure takes the
       remaining cells and the flops to SLVT. The logic budget is 575 ps
       with 183 ps of wire, and placed timing at SS must come within about
       5% of 833 ps before routing.
     - Placed timing of ``rob_fast`` at SS (worst loop path with its cells
       by threshold), then its sign-off setup
     - pass: placed +0.3 ps with 15 logic cells, 4 RVT, 8 LVT, 3 SLVT
       (R32); +6.5 ps with 18 logic cells, 7 LVT and 11 SLVT on R37's final
       database with its extraction, where the grade signs off. Release 1.4
       signs off at +7.1 ps (R42)
   * - SG-2
     - The DMA row covered only the outputs. ``dma_ready`` has the same
       285 ps inside the block at 833 ps, and its path to the skid head took
       300.6 ps at 943 ps with all logic on SLVT, so it fails with nothing
       left to swap.
     - Until R36 ``dma_ready`` was the last select before the skid's head
       registers, with a late clock on the heads, and missed by 19.9 to
       24.1 ps (R34 to R36). From R37 the skid's two entries take turns at
       the outputs behind a registered pointer held in 21 copies, so the
       ready reaches 24 registers, and its cone goes to SLVT at the tree
       stage.
     - Sign-off's port timing of ``dma_ready`` on ``rob_fast``, and the
       locked testbench's DMA back-pressure runs
     - pass: SIGNOFF PASS on R37 with +6.5 ps of setup; ``dma_ready`` has
       +27.8 ps on its final database, port skew is 37.4 ps, the
       testbench's back-pressure runs pass, and ``make check-skids`` finds
       the skid's outputs equal to the base's in every cycle. Release 1.4
       signs off at +7.1 ps, its worst path still from ``dma_ready`` (R42)
   * - SG-3
     - The block's worst paths (tracker ACK request to the SACK edge
       registers, and the queue grant to the ACK counter) had no budget row
       and sit about 105 ps short at 833 ps. One more EDGE stage passes the
       11-cycle latency check but breaks throughput, because ``ACK_DEPTH``
       of 12 is exactly the credit span plus two.
     - The encoder registers the rotated bitmap and counts the run starts a
       cycle later, and ``ACK_DEPTH`` goes to 13. Each counter takes its
       event from a register beside it, which the counter read rule allows.
     - The locked testbench's throughput and latency figures on
       ``rob_fast``, and its sign-off setup
     - pass: 1000 headers, beats and ACKs per 1000 cycles and an ACK
       latency of 10 cycles on the grade's sources; the edge path has
       +64.1 ps and the counters +34.1 ps on R37's final database

Skid rework of the speed grade
==============================

From R37 the grade's DMA and completion skids let their two entries take turns
at the outputs behind a registered pointer, so that ``dma_ready`` no longer
fans out to 650 head registers (Killdeer-ROB block plan, Speed grade
rob_fast). The change had a review of the same kind, with the plan, the
grade's sources and its placed and clocked databases. It worked the
handshake cases against the base's skid in a cycle model and by k-induction
on the outputs (WIDTH 50 and 641), and reported no functional fault, but the
five below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 22 16

   * - No.
     - Failing case
     - Fix
     - Test or run
     - Status
   * - SR-1
     - The DMA outputs read -19.5 ps after the tree (placement estimate)
       and down to -34.2 ps with global-route estimates, through RVT entry
       registers and selects, while the plan gave a figure for the ready
       side only. Serious.
     - The tree stage, global route and closure repair the outputs with the
       rest. The second closure round puts a repeater on a long net of a
       path that sign-off's parasitics still read under the margin
       (``CLOSURE_ECO_REPEATER_UM``), since repair times a changed net on
       placement estimates.
     - Sign-off's ``output_setup`` on ``rob_fast``
     - pass: one output was left at -5.2 ps by sign-off before the
       repeater, none after; the DMA outputs' worst is +17.3 ps on R37's
       final database
   * - SR-2
     - Each output has three port registers (two entries and a pointer
       copy), and two of them were clocked 48 and 67 ps after the
       reference register on the global-route database, past the 41.65 ps
       port skew bar. Moderate.
     - The entries stand on the register tree with the free registers, and
       the bar is judged on the routed block. From R41 a tree stage on the
       closed database (``flow/tree_eco.tcl``) holds every port register
       within 36 ps of the mean arrival.
     - Sign-off's ``clocks`` on ``rob_fast``
     - pass: port skew 37.4 ps on R37's final database. After the reset
       change it read 48.8 ps (R40), with one entry register alone on a
       branch buffer, and 34.6 ps with the tree stage (R41, R42)
   * - SR-3
     - ``rob_select`` and ``rob_copy_bit`` shared files with other modules.
       Minor.
     - Each is a file of its own in the grade's sources. The netlist is the
       same byte for byte.
     - Sign-off's ``design`` and the locked bench on the grade's sources
     - pass
   * - SR-4
     - The plan said that the ready reaches its registers through one gate,
       where the worst path has four cells. Minor.
     - The plan says four cells.
     - Placed and clocked path of ``dma_ready`` (R37)
     - pass
   * - SR-5
     - The entries load through a multiplexer on the free clock, so 691
       more registers see every clock edge than with the spare's gate, and
       the plan gave no power figure for it. Minor.
     - Kept, because a gated entry would leave the port registers on a
       branch of their own. The power at TT is given in R37 against R34's.
     - Sign-off's ``power`` on ``rob_fast``
     - pass: 241.0 mW at TT against R34's 241.1 mW, and 240.95 mW in
       release 1.4 (R42)
