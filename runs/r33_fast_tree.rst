R33: rob_fast at the tree stage and global route
================================================

Trial 2 of R32 met the placement gate at -10.0 ps, but placement times ideal clocks. With the tree
built, the port budgets count from the mean register arrival taken late while each capturing
register's clock is taken early, and OCV on a tree of about 435 ps costs a port input some 45 ps.
Each trial below ran the tree stage and global route on one placed database at 8 threads, and
was judged on the stage reports and on ``make fast-classes`` with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage WNS / TNS (ps)
     - Global route WNS / TNS (ps)
   * - a
     - trial 2's netlist, the skid's spare gate hung from its nearest leaf
     - stopped: the gate's 641 registers moved from 390 to 594 ps
     - not run
   * - b
     - as a, the gate placed by the early-gate search on the register tree
     - -39.2 / -29,490
     - stopped by GRT-0228 in repair; with buffer removal skipped, -60.2 / -42,702
   * - c
     - trial 4's netlist (window test by equal compares)
     - -48.7 / -26,776
     - not run
   * - d
     - as c, ready cones on SLVT before repair
     - -21.2 / -3,522
     - -34.2 / -10,340
   * - e
     - as d, skid heads one buffer later, ``cpl_ready`` cone added
     - -1.1 / -1.6
     - -27.0 / -1,276 (-14.2 without ``scan_en``)

Cause and fix
-------------

**The spare gate.** The tree builder hangs the DMA skid's spare-entry gate near the root, where
the estimate reads its registers level with the free registers and the routed block shows them up
to 40 ps early (R25). Hung from a free leaf (trial a), its own subtree comes on top of the leaf's
insertion and the registers land 204 ps late. In trial b it takes the same search as an early
gate, from its nearest free leaf up to the root, and lands on the register tree's root net
(``clknet_0_clk_regs``) at 400.5 ps against a free mean of 384.5 ps.

**GRT-0228.** The setup repair at global route stopped at its first iteration with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (181, 184) usage=65535``.
The same repair with ``-skip_buffer_removal`` ran through, so the grade passes that option.

**dma_ready.** After the tree the worst paths were the 650 skid head registers from ``dma_ready``:

.. code-block:: text

                      438.5  438.5   clock network delay (propagated)
                      520.0  958.5 v input external delay
     3   18.0   14.0   23.3  988.1 v input59/Y (BUFx16f_ASAP7_75t_SL)
     7   20.1   18.7   48.7 1036.8 v place11396/Y (BUFx12f_ASAP7_75t_SL)
    42   31.1   60.9   78.5 1115.2 v place11386/Y (BUFx5_ASAP7_75t_SL)
     1    0.7   13.3   56.5 1171.8 v _41225_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   14.0   34.3 1206.1 v _41226_/Y (AO21x1_ASAP7_75t_R)
                      369.8 1202.8   clock network delay (propagated)
                             -53.9   slack (VIOLATED)

The ready is the last select, as the timing patch made it, but the two gates of the select were
RVT, and the capture clock came 69 ps before the reference's. Repair worked on these endpoints
until it gave up and left 1,079 others unrepaired. Trial d swaps the cones from ``dma_ready`` and
``ack_ready`` to their registers to SLVT ahead of repair (2,629 cells), and the tree stage then
reached -21.2 ps. The same heads drive ``dma_*`` with 77 ps to spare, so trial e gives them, and
the completion skid's heads, one more BUFx4 on each of their leaves (123 buffers for 693
registers, about 30 ps), and adds ``cpl_ready`` to the cones.

After trial e's tree stage (placement estimate, propagated clocks, ``make fast-classes``):

.. code-block:: text

   class        slack_ps cells    R    L   SL  start end
   loop             -0.5    16    5    8    3  R     R
   dma_ready        23.5     8    0    0    8  port  SL
   counters          3.3     8    2    6    0  R     R
   macro_write       1.7    11    3    6    2  R     -
   fabric_in        30.1     6    3    1    2  port  R
   dma_out          15.5     2    1    1    0  SL    port
   ack_in           64.3     8    2    0    6  port  SL

Global route of trial e had no overflow (24.6% of the resources used, M3 the busiest). Its worst
paths after repair are ``scan_en`` into clock gate enables, which the flow times at 333 ps and
sign-off holds low, then ``dma_ready`` at -14.2 ps and the loop at -2.1 ps. The base read -9.6 ps
at the same point and signed off at +5.7 ps. Trial e was routed (R34).

The base's tree stage and global route were rebuilt with each version of the two scripts, with
the new settings empty, and compared byte for byte with the working build: identical every time.
