R18: the closure stage's timing against sign-off
================================================

On R17's base the final report read setup -5.4 ps at SS and hold +3.6 ps at FF, where sign-off
read +3.2 and +1.7 ps on the same database. The closure stage makes its repair and swap decisions
on the same kind of timing, so it was pessimistic in setup and optimistic in hold where the hold
margin is thinnest. We timed R17's final databases in OpenROAD the flow's way and sign-off's way,
changing one thing at a time, and compared every endpoint with sign-off's own slack lists. Nothing
was rebuilt.

What agreed
-----------

The extraction is the same. The final stage's ``rob.spef`` and sign-off's ``SS.spef`` differ only
in the date line, because both use the kit's ``rcx_patterns.rules`` with the platform's via
resistances, and sign-off writes one set for SS, TT and FF. The derates, uncertainty and clock
reconvergence pessimism are the same too: every register-to-register endpoint read within
0.01 ps of sign-off, including the worst (``u_trk.bitmap_write[1]`` at +3.17 ps). Holding both
corners in one session changed nothing for these paths.

Causes
------

Port reference register. The SDC counts each port budget from the register nearest the mean
clock arrival (``at_mean_arrival``), and picks it from the arrivals it sees when it is sourced.
The flow sourced it before any SPEF was read, so it picked ``u_trk.bitmap_write[13]`` for
``clk``, where sign-off, which reads the SPEF first, picked ``u_sack.edge_bits[21]`` at SS and
``u_in.stg_wr_data[414]`` at FF. Every port path moved by the difference of their latencies:

.. code-block:: text

   flow    slack ss max    1.72  u_plc.u_dma_skid.out_data[186]$_SDFFE_PN0P_/D  <- dma_ready
   signoff slack max setup 0.003451 u_plc.u_dma_skid.out_data[186]$_SDFFE_PN0P_/D dma_ready
   flow    slack ff min    3.58  u_in.stg_wr_data[222]$_DFF_P_/D  <- fab_tdata[222]
   signoff slack min hold  0.001706 u_in.stg_wr_data[222]$_DFF_P_/D fab_tdata[222]

``scan_en`` left free. The stages time ``scan_en`` as a scan input at the core period. The flow's
worst setup path was ``scan_en`` into the test enable of ``u_cpl.u_cpl_skid.u_spare_gate.u_icg``
at -5.4 ps, which sign-off never times because it holds ``scan_en`` in both modes. The same
setting added hold checks on the SE pins (17.5 ps and up on R17).

Stage order was not a cause. Fill adds no parasitics, and the closure stage's own figures differ
from the final report's only by the swaps that come after them.

Fix
---

``flow/reports.tcl`` has two new procedures that the threshold swaps and the final report call
after extraction. ``read_extracted`` reads the SPEF, sources the SDC again with the tree built and
reads the SPEF once more, as sign-off does. ``hold_scan_enable`` sets ``scan_en`` to 0 by case
analysis, as sign-off's func mode does. Every scan flop's SI check stays timed in func, so the
shift paths keep their hold check. The earlier stages still leave ``scan_en`` free.

The closure ECO keeps its earlier timing (the SPEF read once, ``scan_en`` free). With the new
reading its setup repair took other moves on R17's routed base and stopped twice with signal 11 in
the global router (``GlobalRouter::getPinGridPositions`` from a buffer removal, and
``GlobalRouter::addDirtyNet`` from an upsize's ``swapMaster``), where the old reading repairs the
same base without a fault in R15, R16 and R17. Its margins of 10 and 6 ps are well above the
offsets found here, and the threshold swaps after it judge on the corrected timing.

The edited ``flow/final.tcl`` ran on R17's final databases of all three revisions (fill found
nothing to add). Its figures against sign-off's:

.. list-table::
   :header-rows: 1

   * - Revision, figure
     - Flow before (ps)
     - Flow after (ps)
     - Sign-off (ps)
   * - base, setup SS, ``u_trk.bitmap_write[1]``
     - +3.2
     - +3.2
     - +3.2
   * - base, setup SS, ``scan_en`` to ``u_spare_gate.u_icg/SE``
     - -5.4
     - not timed
     - not timed
   * - base, setup SS, ``dma_ready`` to ``out_data[186]``
     - +1.7
     - +3.8
     - +3.5
   * - base, hold FF, ``fab_tdata[222]``
     - +3.6
     - +1.7
     - +1.7
   * - base, hold FF, ``axil_awaddr[8]``
     - +4.0
     - +7.2
     - +7.2
   * - base, hold SS, ``fab_tdata[165]``
     - +5.9
     - +3.7
     - +3.6
   * - eco1, setup SS / hold SS / hold FF
     - +2.0 / +4.6 / +3.6
     - +3.6 / +2.9 / +2.3
     - +3.6 / +2.9 / +2.1
   * - eco2, setup SS / hold SS / hold FF
     - -0.7 (``scan_en``) / +3.9 / +3.4
     - +4.0 / +2.4 / +2.0
     - +4.0 / +2.3 / +2.1

Before the fix the offset was the same on all three revisions: register paths agreed, port paths
read 1.0 to 1.7 ps low in setup and 1.3 to 2.3 ps high in hold, and ``scan_en`` added its own
worst path. The remaining offset is at most 0.3 ps in setup and 0.2 ps in hold, both on port
paths, with the flow on the optimistic side. A session with SS and FF picks one reference register for both
corners, where sign-off picks one per corner. The excerpt is in ``r18_timing_correlation.txt``.

Shift mode
----------

Sign-off's shift mode reads the same worst hold as func on all three revisions (+1.7, +2.1 and
+2.1 ps at FF), and no endpoint of any revision is worse in shift than in func. Its setup is
5.5 ps or more at the 10 ns shift period. The flow times func only. Timed in shift with the kit's
Liberty, the clock gates with ``SE`` held at 1 pass no clock, so the gated registers drop out of
the mean arrival and the port paths moved by 2.8 ps. Sign-off reads Liberty copies without that
condition. So the flow doesn't time shift, and func stands for it as long as shift stays no worse.

What changes in the next build
------------------------------

The closure ECO repairs as in R17, and its detailed route now runs in a session of its own
(R19), so the base will not come out byte for byte as in R16 and R17. The threshold swaps then
take L cells on the fabric input paths back to R where hold reads under 3 ps (``input196`` on
``fab_tdata[222]`` is L at present), so we expect the base to close at about +3 ps in both setup
and hold at sign-off. The ECO revisions run the same swaps and should gain hold in the same way.

Not checked
-----------

We did not run the closure stage or ``signoff``, and no figure above comes from a new layout. TT was not timed by the
flow. The 2 ps ECO spread is still taken from the two eco1 runs of R17, not measured.
