R9: first sign-off of the routed base, timing and layout groups
===============================================================

``signoff run signoff/rob.toml --only timing`` and ``--only placement,macros,grid,routing,antenna,structure``
on the R8 database (parasitics extracted by signoff, both modes, SS, TT and FF). A whole run was not
started: drc, lvs, power, ir, equivalence, gate-level runs and crossings are still to be run.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics, corners, sdc, constrained, exceptions
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 78.744 ps (at most 60), u_plc.u_dma_skid.spare_data[17]$_DFF_P_/CLK;
                1 of 5950 pins over
   FAIL  slack        38 of 42 items passed
           fail hold/func/SS: -0.006156 ns (at least 0), fab_tdata[228] to u_in.stg_wr_data[228]$_DFF_P_/D;
                3 of 14192 endpoints miss
           fail hold/func/FF: -0.005038 ns (at least 0), u_in.in_hdr[63]$_DFF_P_/QN to
                u_plc.u_stg_0.u_macro/wdata_in[63]; 5 of 14192 endpoints miss
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 5967 pins over; worst u_plc.u_dma_skid.out_data[185]$_SDFFE_PN0P_/SE 125 ns

Setup passes in both modes at every corner on signoff's own extraction (worst +0.8 ps), and
the router's checker, opens and shorts find nothing. Hold misses by 6.2 ps at
SS and 5.0 ps at FF on eight endpoints, the fabric input ports and the staging macros' write data.
The slew failure is the scan enable: scan_en reaches the 5,967 scan-enable pins with no buffer
tree, because repair_design ran before the chains were stitched. One clock pin behind the DMA skid's spare gate reaches 78.7 ps of slew at TT against 60 ps.
All three stand in ``signoff/pending``
until a hold and buffering ECO stage on the routed database clears them.

The structure check first failed on 49 constant outputs and 9 unread inputs. They are the
reserved zero fields of the descriptor and the completion, the always-OKAY AXI4-Lite responses, and
write data byte 3, which no register uses. They are listed under ``[[allow]]`` with that reason,
and structure then passed 7 of 7.
