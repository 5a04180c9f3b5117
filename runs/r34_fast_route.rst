R34: rob_fast routed, first attempt at 833 ps
==============================================

Trial e of R33 was routed and closed with the base's stages: detailed route, the closure ECO on
extracted parasitics, its route, the threshold swaps, fill and GDS, all at 8 threads. Detailed
route ended with no marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS, SS and FF (ps)
   * - Routed, before the closure ECO
     - -14.9
     - n/a
     - -8.3, -6.9
   * - Closure ECO, estimated wires on its 535 changed nets
     - +3.4
     - n/a
     - +7.4, +6.0
   * - After its route and the swaps
     - -33.1
     - -344.5
     - +4.1, +5.7
   * - Second round: closure ECO estimate
     - -5.0
     - n/a
     - +6.2, +6.0
   * - Second round: after its route and the swaps (final)
     - -24.2
     - -502.2
     - +6.3, +6.0

Cause
-----

Every path under 0 is ``dma_ready`` into the DMA skid. The worst goes to ``spare_valid``:

.. code-block:: text

                      414.0  414.0   clock network delay (propagated)
                      522.0  936.0 v input external delay
     3   13.6   12.7   22.5  964.2 v input59/Y (BUFx16f_ASAP7_75t_SL)
    47   40.6   75.0   34.4  998.5 v place11370/Y (BUFx5_ASAP7_75t_SL)
     2    1.4   25.7  124.9 1123.4 v _40563_/Y (OR3x1_ASAP7_75t_SL)
     1    0.8   17.0   24.9 1148.3 v _40564_/Y (OR2x2_ASAP7_75t_SL)
     1    0.6   12.3    9.2 1157.5 ^ _40565_/Y (INVx1_ASAP7_75t_SL)
                      349.9 1182.9   clock network delay (propagated)

``place11370`` stands at (128.4, 21.6) um and drives 47 loads, one of them the OR3 at
(124.4, 54.3) um, 33 um away, which sees a 196 ps edge and takes 125 ps. The slew limit allows
it, so neither repair nor the closure ECO splits the net. The closure ECO's own estimate read
+3.4 ps and then -5.0 ps, because it times the nets that it changes on estimated wires, and the
routed block came back 20 to 37 ps worse on ``dma_ready`` each time. The skid head registers
themselves sit between -13 and -5 ps, with every cell and flop on SLVT and the heads' outputs
at +40.6 ps (``make fast-classes`` on the closed database and its SPEF).

Sign-off
--------

``make signoff-rob_fast`` on the final database (the views built first, 14 min for the run):

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.024109 ns (at least 0), dma_ready to u_plc.u_dma_skid.spare_valid$_SDFFE_PP0P_/D; 116 of 14861 endpoints miss, by 0.493 ns in all
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.044019 ns (at most 0.04165), u_plc.u_dma_skid.out_data[118]$_DFF_P_/CLK at 0.4276, mean 0.3836; 37 of 1499 port registers over
   ERROR record       runs/signoff.csv has no row for rob_fast: run once with --record, and commit it
   SIGNOFF FAIL rob_fast (not signed off): 26 passed; failed: slack, clocks, record

Hold was +6.0 ps, power 241.1 mW at TT, static IR drop 1.61% (11.26 mV) on VDD, utilization
55.5%, and ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``routing``, ``grid``, ``ir`` and ``goals``
passed. ``record`` fails until a run with ``--record`` writes the grade's row. The own checks of
``make own-checks-rob_fast`` passed where they were run: four-state on RTL and netlist, scan shift
through 16 chains (6,309 flops), own figures (SLVT 8.4%) and the views.

The clocks check holds every port register within 5% of the period of the mean arrival
(41.65 ps), so the skid heads' late clock is bounded: one BUFx4 already put 37 heads over.

Second and third attempts
-------------------------

A second attempt with two late buffers in series and a halved slew limit at the tree stage was
started, and stopped during its detailed route once this sign-off showed that the heads must stay
within 41.65 ps of the mean. The third attempt (R35) keeps one late buffer, gives a leaf group whose
latest register lands more than 30 ps after the free mean a faster BUFx12f, and keeps the halved
slew limit (``CTS_REPAIR_SLEW_MARGIN`` of 50), so that a net like ``place11370`` is split before
routing.

Files
-----

``runs/r34_signoff.txt`` is the end of the sign-off log, ``runs/r34_classes.txt`` the worst path of
each class on the closed database with its extraction, and ``doc/images/rob_fast_r34.png`` the
final layout with wiring hidden (``build/fast/reports/final_cells.png``).

.. figure:: ../doc/images/rob_fast_r34.png
   :width: 320

   ``rob_fast`` after R34's final stage: the base's outline, macros and pins.
