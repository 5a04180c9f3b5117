R11: first complete sign-off run, on the R10 database
=====================================================

``signoff run`` with every group, on a copy of ``signoff/rob.toml`` whose ``[files]`` pointed at the
R10 database after fill and extraction (the final stage run by hand on the routed database, with
the closure stage skipped). It took 15 minutes. Setup, hold, crossings and the run record failed,
and everything else passed or had nothing to judge.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.007962 ns (at least 0), u_trk.rdq_match_1$_DFF_P_/QN to
                u_trk.bitmap_write[10]$_SDFF_PN0_/D; 14 of 14192 endpoints miss
           fail hold/func/FF: -0.001708 ns (at least 0), fab_tkeep[55] to u_in.stg_wr_keep[55]$_DFF_P_/D
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 4 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
                u_reg_rst_sync.sync_reset_n (clk), rst_n (asynchronous) to u_rst_sync.sync_reset_n (clk)
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 48 of the die's 238 windows; --seed draws others
           note: 14827 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for scratch_signoff

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (R8 database)
     - R11 (R10 database)
   * - Setup WNS at SS
     - +0.8 ps
     - -8.0 ps
   * - Hold WNS at FF
     - -5.0 ps (5 endpoints)
     - -1.7 ps (1 endpoint)
   * - Scan-enable slew
     - 125 ns at 5,967 pins
     - passes
   * - Worst clock-pin slew at TT
     - 78.7 ps
     - 43.9 ps
   * - clk register skew
     - not taken
     - 88.5 ps
   * - Static IR drop
     - not run
     - 1.33% (9.3 mV), fed at the M7 pins
   * - Power at TT on the workload
     - not run
     - 211.2 mW, 187.7 mW of it in the macros' Liberty

The scan-enable tree and the clock-pin slew are fixed by R10's flow changes. The two resets were
never listed as crossings. Both are asserted asynchronously and released through a two-flop
synchronizer, so they now stand under ``[[crossing]]`` with scheme ``reset`` in func mode, in all
three configurations. The setup miss is the window loop and the hold miss one fabric port flop.
Both are what the closure stage repairs on extracted parasitics. On a scratch copy of the R10
routed database its setup repair by sizing and Vt swaps went from -8.0 to -0.1 ps and hold repair
added one buffer. The record check needs a row in ``runs/signoff.csv``, which the first run of the
real configuration writes with ``--record``.

The macro power is the fakeregfile Liberty's own, well above the 3.5 and 2.5 mW per macro that the
specification takes for IR drop, and the macros have typical views only, so power and IR drop are
estimates. DRC ran on a sample of windows, as the command does by default.
