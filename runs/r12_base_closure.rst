R12: routed base with threshold-swap closure
============================================

``make gds`` on the R10 placement with a 5 ps hold margin, the macro feeds found by bisection,
and a closure stage between detailed routing and fill. This database is the one signed off in
R13 and the start of both ECOs.

.. code-block:: text

   [INFO RSZ-0032] Inserted 2132 hold buffers.                      (clock tree stage)
   stage global_route  setup_wns_ps_ss -35.7  hold_wns_ps_ff -1.1
   [INFO DRT-0199]   Number of violations = 0.                      (25 minutes at 8 threads)
   before setup_wns_ps -20.4 hold_wns_ps -5.3 ...                   (closure, extracted)
   after setup_wns_ps 0.8 hold_wns_ps -2.4 ... hold_swaps 8
   [INFO RSZ-0051] Resized 65 instances: 0 up, 0 up match, 0 down, 65 VT

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (15 ps hold margin)
     - R12
   * - Hold buffers at the clock tree stage
     - 4,035
     - 2,132
   * - Setup WNS at SS, global route after repair
     - -32.5 ps
     - -35.7 ps
   * - Setup WNS at SS, extracted after detailed route
     - -8.0 ps
     - -20.4 ps
   * - Setup / hold WNS after closure (SS / FF)
     - not run
     - +0.8 / -2.4 ps
   * - Final stage, setup at SS / hold at FF
     - -8.0 / +1.1 ps
     - +0.8 / -2.4 ps
   * - clk register spread at SS, final
     - 88.5 ps
     - 95.2 ps
   * - Macro wclk ahead of the register mean at SS, final
     - not taken
     - 7 to 62 ps

The window loop again set the setup figure after routing. The first closure stage repaired it by
sizing and hold buffers and then routed every net again, because incremental global routing from the
routed database had left guides that missed 5,475 nets' pins. That reroute alone moved the loop from
+0.05 to -39.5 ps and the port hold to -13.7 ps, so it was dropped. The closure stage now only swaps
threshold flavours, which share footprints and pins: 65 setup swaps to SLVT or LVT and 8 hold swaps
back to RVT, with no placement or wiring change. The first sign-off of that database found 156 open
nets: the router's incremental session, which the swaps need open to avoid a crash in its
database callbacks, had taken the wires off every net of a swapped cell. Copying those wires back
from the routed database closed the opens but left 14,701 M2 minimum-area markers and 9,104 V1
enclosure faults, while the routed database itself passes the routing check. The closure stage now
writes only its list of 73 swaps, and ``flow/closure_apply.tcl`` makes them on the routed database
in a session with no timer or router loaded. The hold miss that is left is a staging macro's
write data from ``u_in.stg_wr_data[503]`` at FF (``r12_final_worst_hold_ff.txt``). It needs a
delay cell, which the closure stage can't add without rerouting.

The register spread grew from R5's 58.5 ps to 95.2 ps. We have not traced all of it. The late end is
in the tracker and the input staging, and some leaf buffers there drive 60 ps stages. The macro feeds
add load to the first trunk levels, which is one suspect, and this is open.
