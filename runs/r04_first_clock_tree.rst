R4: first clock tree
====================

The first ``make cts`` built the clk and reg_clk trees with both corners loaded, balanced the
reg_clk root to the clk insertion (mean register arrival 394.5 ps against 387.2 ps) and
repaired hold with 5,058 buffers. The tree spread clk arrivals from 178 to 456 ps, with the
staging macro clock pins at the late end, and setup ended at -41 ps:

.. code-block:: text

   Endpoint: u_plc.u_dma_skid.u_head_gate.u_icg/ENA
   slack (VIOLATED) -41.0

The skid's head register sat on a clock gate whose enable waited for ``dma_ready``, an input
with 520 ps of its 943 ps taken outside the block. The gate receives its clock earlier than the
registers it feeds, so the enable had even less time. We moved the head register to the free
clock with a load multiplexer (rtl/rob_skid.sv, commit 3e860a5) and left the gate on the spare
entry, whose enable is internal. The bench passes unchanged.

The run stopped in its own macro clock report, so no database was kept. Open after this run:
the macro clock pins arrive late instead of about 50 ps early, and the skew is too large for
hold repair to stay small.
