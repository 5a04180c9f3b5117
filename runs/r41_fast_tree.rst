R41: rob_fast's clock tree edited on the closed database
=========================================================

After the reset change (R40) ``rob_fast`` failed one sign-off check, ``clocks``, at a port skew of
48.8 ps against its bar of 41.65 ps (5% of 833 ps). 33 of the 2,216 port registers on ``clk`` lay
outside the bar. ``u_plc.u_dma_skid.entry_1[436]`` was the only register on
``clknet_6_59__leaf_clk_regs``, a branch net whose BUFx16f also drives nine leaf buffers, so its
clock came one buffer early. 32 ``u_in.in_hdr`` registers on seven leaves stood 0.2 to 1.8 ps past
the late side.

We added a tree stage to the grade (``flow/tree_eco.tcl``, ``build/fast/tree``, 3ee2e6c). It
reads the closed database with sign-off's parasitics and measures every port register's arrival
as the constraints' helper does, midway between early and late, at SS and FF. A register more
than 36 ps after the mean gets a faster threshold on its leaf buffer, which keeps every wire. A
register more than 36 ps before the mean moves its clock pin to the nearest leaf net whose port
registers all lie within 18 ps of the mean, and the two nets are routed again alone. The second
closure round then runs on the edited database. The bar of 36 ps leaves 5.65 ps for that round
and for the moved pin's wire, which the stage cannot time before the route.

The stage's own report on R40's closed database:

.. code-block:: text

   before registers 2216 | ss mean 320.6 ps, earliest -49.8, latest +42.6, over the bar 52 | ff mean 184.3 ps, earliest -28.2, latest +32.0, over the bar 0
   leaf clkbuf_leaf_24_clk_regs, _25_, _30_ to _34_: BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L
   pin u_plc.u_dma_skid.entry_1[436]$_SDFFE_PN0P_/CLK from clknet_6_59__leaf_clk_regs to clknet_leaf_280_clk_regs, 3.2 um from its driver
   after registers 2216 | ss mean 320.4 ps, earliest -14.2, latest +33.8, over the bar 0 | ff mean 184.2 ps, earliest -10.1, latest +26.8, over the bar 0
   nets_changed 2 nets_unrouted 2, router_drc_markers 0

The second closure round read +6.7 ps of setup on its extraction, under its ECO's 10 ps margin,
so the closure ECO added 2 cells and routed 4 nets again. After that route it read +6.7 ps again,
above the swaps' 4 ps margin, and made no swap. The grade's stages from the tree edit to GDS took
31 min in the working build at 3ee2e6c, beside a clean rebuild of the other levels.

Sign-off
--------

``make signoff-rob_fast checked-rob_fast SIGNOFF_FLAGS="--record -j 3"`` at 3ee2e6c, working
build:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1830 s
   port_skew/func/SS/clk: 0.034586 ns (at most 0.04165), u_in.in_hdr[1]$_DFF_P_/CLK at 0.3542, mean 0.3196; 0 of 2216 port registers over
   port_skew/func/TT/clk: 0.028377 ns (at most 0.04165), u_in.in_hdr[107]$_DFF_P_/CLK at 0.2606, mean 0.2322
   port_skew/func/FF/clk: 0.026578 ns (at most 0.04165), u_in.in_hdr[107]$_DFF_P_/CLK at 0.211, mean 0.1845
   SIGNOFF PASS rob_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R40 (d153caa)
     - R41 (3ee2e6c)
   * - Verdict
     - ``SIGNOFF FAIL`` (``clocks``)
     - ``SIGNOFF PASS``, 28 checks
   * - Port skew at SS, TT, FF (ps)
     - 48.8, n/a, n/a
     - 34.6, 28.4, 26.6
   * - Setup WNS (ps)
     - +10.0
     - +7.1
   * - Hold WNS (ps)
     - +6.0
     - +6.0
   * - Power at TT (mW)
     - 240.94
     - 240.95
   * - Static IR drop, worse rail
     - 1.81% (12.70 mV)
     - 1.81% (12.70 mV)
   * - Utilization
     - 55.4%
     - 55.4%
   * - Function cells, SLVT
     - 41,956, 4.9%
     - 41,957, 4.9%
   * - Clock tree cells R, L, SL
     - 1,347, 62, 68
     - 1,340, 69, 68

The setup loss is in the port budget of ``dma_ready``, whose worst path still ends at the DMA
skid's pointer copies (``u_plc.u_dma_skid.gen_pointer[8].u_copy.q``). ``--record`` wrote the
grade's figures into ``runs/signoff.csv``.

Own checks
----------

The same make ran the grade's own checks on the final database, and all passed:

.. code-block:: text

   FOUR-STATE PASS: rtl
   FOUR-STATE PASS: netlist build/fast/final/rob.v
   SCAN-SHIFT PASS: 16 chains, 6334 flops, 856 shift cycles
   OWN-FIGURES PASS: SLVT share 4.9% (35% at most), die aspect ratio 1.2000 (1.2 within 0.0025)
   CHECK-VIEWS PASS: 849 arcs in each of SS, TT and FF, late and early (1698 tables a view, 8 of them clock tree paths), ...
   CHECK-VIEWS-TOP PASS: SS, TT, FF views within 5 ps of flat timing on every port
   CHECK-PINS PASS: 1563 pins, outline 135 x 162 um, same in both
   CHECK-SKIDS PASS: widths 641 and 50, three seeds of 20000 cycles each, 68937 transfers, outputs equal in every cycle

``make cell-mix`` on the final database:

.. code-block:: text

   kind            R        L       SL    total   area_um2   SL_pct
   logic       27128     1830     1484    30442     4527.6      4.9
   hold         4314        0        0     4314      314.5      0.0
   repair          0     5212      512     5724      548.2      8.9
   clock        1340       69       68     1477      254.6      4.6
   spare         116     1160        0     1276      145.5      0.0
   function cells 41957, SLVT 2064 (4.9%)

``doc/images/rob_fast_r41_clock.png`` is the final database's clock wiring, drawn by
``make clock-picture``.

What was not run
----------------

The stage and the sign-off ran in the working build. R42 later made the grade again from a clean
checkout, with the same final database, and signed it off with ``--release``. The other levels are
not changed by this stage.
