R7: detailed route
==================

``make route`` on the R6 database at 8 threads took 34 minutes. The router's markers fell from
12,392 after the first pass to 0 after the seventh (``r07_route_drc.txt``), and
``check_antennas`` found no violation (ASAP7 has no antenna rules in its technology LEF).

The first ``make final`` then stopped in fill:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

The rows take the implant of the cells beside them, so a row next to LVT cells needs the LVT
filler. The flow now fills with the R, L and SL fillers. The next two attempts stopped in our own
row-fill check, which mixed the methods of a row's rectangle (``dx``) and an instance's box
(``getDX``). Both are fixed.

Not run on this database yet: extraction timing, the GDS, and ``signoff run``.
