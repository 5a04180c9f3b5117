R32: rob_fast placement trials at 833 ps
========================================

The speed grade starts from ``rob_eco3``'s RTL, which closes 943 ps with about 5 ps to spare.
Before any layout, each RTL idea was synthesized against 833 ps and placed with scan flops, clock
gates, spares, OCV and uncertainty in, and judged on placed setup at SS with ideal clocks. The gate
for routing is about 5% of the period, -42 ps. All trials ran at commit 10dadbc's flow with the
grade's constraints (``grade/rob_fast_sdc.sed``), 8 threads.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Placed WNS
     - TNS
     - Cells
     - SLVT
   * - 0
     - ``rob_eco3`` unchanged (31,045 cells synthesized)
     - -62.2 ps
     - -38,186 ps
     - 35,391
     - 3.9%
   * - 1
     - TURN stage, ready as the last skid select, registered counter events; the 20 select
       copies in one module, which synthesis merged into one register
     - -42.7 ps
     - -1,277 ps
     - 38,431
     - 2.4%
   * - 2
     - as 1, each select copy a module of its own (the timing patch)
     - -10.0 ps
     - -169 ps
     - 38,237
     - 1.5%
   * - 3
     - as 2, the PSN compared with both expected candidates ahead of the select
     - -43.7 ps
     - -344 ps
     - 38,409
     - 2.4%
   * - 1b
     - as 1, ABC's target at 500 ps in place of 618
     - -55.8 ps
     - -14,971 ps
     - 38,187
     - 2.1%
   * - 4
     - as 2, the window test by equal compares on both expected candidates (the timing patch)
     - +0.3 ps
     - 0.0 ps
     - 37,961
     - 0.7%

Worst path of each class (``runs/r32_place_classes.txt``, excerpt):

.. code-block:: text

   class        trial 0   trial 1   trial 2   trial 3   trial 4
   loop           -62.2     -42.7     -10.0     -43.7      +0.3
   dma_ready      -50.0      -1.1      +4.1      +0.6      +1.9
   edge           -59.9     +55.0     +80.3     +93.4     +46.5
   counters        -2.1     +89.6     +76.9     +77.8     +18.9
   macro_read     +51.8     +17.2     +13.1     +13.7      +8.5
   dma_out        +33.2     +12.0     +10.6     +14.4     +16.7

Cause and fix
-------------

In trial 0 the loop starts at ``rdq_match_1``, which drives 156 forwarding selects through four
buffers (87.6 to 228.0 ps), and then runs a chain of OR gates through the bitmap search. The
``dma_ready`` path reaches the 650 skid head registers through the ready's OR and AND terms and a
buffer tree. The edge path rotates the 128-bit bitmap and counts the run starts of each block in
one cycle (19 cells), and the counters took the tracker's event across the die into a 32-bit
increment.

Trial 1 fixed the last three. The select copies, written as a replicated register in one module,
came out of synthesis as one register (Yosys merges equal registers), so the loop only moved with
the new netlist. Trial 2 puts each copy in a module of its own (``rob_copy_bit``), which keeps the
20 registers apart, each with at most eight loads: the loop's select now takes 78.6 to 200.2 ps to
reach the subtract, and the loop reads -10.0 ps. Its 24 logic cells are 20 SLVT, 3 LVT and 1 RVT,
and both flops are RVT, which the closure swaps can still take.

Trial 3 took the 24-bit subtract out of the loop by comparing the PSN with both candidates ahead
of the select. Synthesis then mapped the bitmap search as chains of AND4 and OR5 gates, and the
loop read -43.7 ps, so the change was taken out. Trial 1b lowered ABC's delay target, which made
the loop worse. Neither is in the timing patch.

Trial 2 built again in ``build/fast``, synthesized in its own source copy, gave the same figures
(-10.0 ps, -168.9 ps, 38,237 cells). With the tree built its loop read -60.2 ps at global route
through the select, the 24-bit subtract and the window's zero test (R33). Trial 4 makes the window
test from equal compares on both expected candidates, with the PSN's upper bits less one
registered at RDQ, so that no subtract is left in the loop. Its loop path has 15 logic cells, 4
RVT, 8 LVT and 3 SLVT, against trial 2's 24 with 20 on SLVT. The locked testbench passes on its
sources with 1000 headers, beats and ACKs per 1000 cycles and an ACK latency of 10 cycles, and
coverage (100% of 626 lines, 242 of 244 branches) and mutants (30 of 30, 20 of 20) pass.

Not checked here: clock skew and routed parasitics, which the route of R33 adds.
