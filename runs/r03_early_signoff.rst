R3: early sign-off of the constraints
=====================================

``signoff run signoff/rob.toml --early`` on the placed database first failed its sdc check:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 44 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no
           [[timing.port]] gives input_ns

The specification's limits give the scan ports a budget only in the shift mode. Removing
their delays in func mode would leave ``scan_in`` and ``scan_out`` unconstrained, which the
constrained check fails. We added a project entry for ``scan_*`` in func mode at 40% of
their clock each way, the same budget as in shift mode. The rerun passed lock, placement
(taps), exceptions, constrained and sdc, with the note that ``rst_n`` and ``reg_rst_n`` are
timed by ``set_max_delay`` alone.
