R16: the base signed off
========================

A fresh clone of 5a1cab9 with R15's ``build/flow`` copied in up to detailed routing (its stage
hashes matched, so synthesis to routing did not run again), then ``make -j2 gds views``. The
first attempt stopped inside the closure ECO's detailed route with no message while three other
runs shared the machine's memory; the second ran alone beside one ECO stage. The clone was pulled
to 86e2e83 while the closure ECO ran, before ``flow/closure.tcl`` started, so the closure stage's
hash records 5a1cab9's ``flow/closure.tcl`` while the stage ran 86e2e83's (the size take-back
moved after the timer queries). Then, pulled to c2652e7 for the pending list,
``signoff run signoff/rob.toml`` (``r16_signoff_rob.txt``).

.. code-block:: text

   (closure ECO, as in R15) after setup_wns_ps -42.6 hold_wns_ps 1.3 slew_violations 0
   (threshold swaps, 3 ps hold margin) after setup_wns_ps -5.4 hold_wns_ps 3.6 ... hold_swaps 3
   (final) setup_wns_ps_ss -5.4 hold_wns_ps_ss 5.9 hold_wns_ps_ff 3.6
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs, drc (48 of 238 windows), routing, ir, power, clocks, sdc, gatesim, mutants, ...
   SIGNOFF PASS rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   setup_slack_ns=0.003172  hold_slack_ns=0.001706  power_mw=210.95  ir_drop 1.42% (9.93 mV)
   placed_cells 38471  utilisation 52.5%

The hold margin took ``input95``, the port buffer of R15's missing path from ``fab_tdata[131]``,
and two more port buffers back to RVT (``r16_closure_swaps.txt``). Setup in signoff is R15's
+3.2 ps. This is the base's first SIGNOFF PASS. DRC ran on signoff's default sample of 48 of the
die's 238 windows.
