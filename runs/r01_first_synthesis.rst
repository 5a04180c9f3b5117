R1: first synthesis and the number of edge finders
===================================================

The full RTL with ``N_EF`` of 8 was synthesized by ``make synth`` (Yosys, SS RVT and LVT
libraries, ABC delay target 700 ps, macros as black boxes). The hierarchical count before
flattening is in ``r01_synth_units.txt`` (regenerated with the RTL of commit 66d8067):

.. code-block:: text

   u_sack              12363     1558.1
   u_plc                7603     3034.3
   u_trk                6195     4029.0
   total               31227     9360.0

The specification estimates about 50,000 instances, and the plan 30,000 cells before
buffers. We got 31,227 cells before buffers (21 of them macros) and 33,240 cells after
placement, plus 4,845 tap cells. Four finders would remove roughly half of the encoder's finder and rank logic and
take the count further from the estimate, so ``N_EF`` stays at 8, which is also the setting
that gives one full ACK per cycle.

The u_plc and u_trk areas include their nine and twelve macros (2,107 and 3,371 um2).
