R5: clock tree with balanced gated branches
===========================================

``make cts`` with both corners loaded. The macro clock pins are held off the tree builder and
each macro gets its own buffer tap afterwards; the reg_clk root is delayed by eight BUFx4 to
match the clk insertion; the SDC is sourced again with the tree built, then setup is repaired
at SS and hold at FF with a 5 ps margin.

.. code-block:: text

   clk      ss  registers  5796  min  358.3  mean  389.2  max  416.8  spread   58.5 ps
   clk      ff  registers  5796  min  212.9  mean  220.1  max  250.5  spread   37.6 ps
   reg_clk  ss  registers   154  min  394.8  mean  398.4  max  401.2  spread    6.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - clk register spread at SS
     - 265 ps
     - 58.5 ps
   * - Setup WNS / TNS at SS
     - -41.0 / -73 ps
     - -2.2 / -4.4 ps
   * - Hold WNS at FF
     - +10 ps
     - +3.1 ps
   * - Hold buffers
     - 5,058
     - 2,118

The late end of R4 was the skid head gate, which the RTL change after R4 removed. The gated
branches of the FIFO entries already sat within 378 to 401 ps, because the builder's delay
buffers balance them (``r05_cts_gated_branches.txt``). A first try that moved the gates up the
tree left branches 30 ps early or 45 ps late and -41 ps of hold at FF, so it was dropped.

Open after this run: the macro clock pins do not lead the registers by 50 ps. The staging
macros arrive 51 to 76 ps after the register mean, and the tracker macros between 65 ps before
and 47 ps after it (``r05_cts_clocks.txt``). Each tap buffer is pushed out of the staging pin
channel and then drives a long wire. The macro hold is met with buffers for now.
``report_clock_skew`` reads 279 ps because it counts the ICG clock pins as sinks.
