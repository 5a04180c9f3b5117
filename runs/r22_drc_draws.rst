R22: more draws of the sampled DRC on the release layouts
=========================================================

Sign-off's ``drc`` on ASAP7 runs the kit's deck on 48 of the die's 238 windows of 10 um, as its
report says, and every run of one layout draws the same 48. ``--seed`` draws others. We ran
``signoff run signoff/NAME.toml --only drc -j 6 --seed N`` (later ``-j 7``) on the release
layouts, each with its own ``--out``, while and after R21 ran. They ran in the R20 checkout,
whose GDS files differ from R21's only in the date fields of their library and cell records.

Every draw passed, as ``PASS drc 3 of 3 items passed`` (289 to 417 s each):

.. list-table::
   :header-rows: 1

   * - Revision
     - Draws
     - Seeds
   * - ``rob``
     - 26
     - default, 2 to 26
   * - ``rob_eco1``
     - 16
     - default, 2 to 16
   * - ``rob_eco2``
     - 16
     - default, 2 to 16

Not checked
-----------

DRC is judged on the windows that the command samples. Which windows the draws picked was not
read: the project does not audit how the command draws them, and the window counts of an earlier
version of this record, made by reading the command's window files, were withdrawn with the script
that made them. The rest of each die has had no DRC run. No more draws are planned.
