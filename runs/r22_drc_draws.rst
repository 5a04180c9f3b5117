R22: more draws of the sampled DRC on the release layouts
=========================================================

Sign-off's ``drc`` on ASAP7 runs the kit's deck on 48 of the die's 238 windows of 10 um, and
every run of one layout draws the same 48. ``--seed`` draws others. We ran
``signoff run signoff/NAME.toml --only drc -j 6 --seed N`` (later ``-j 7``) on the release
layouts, each with its own ``--out``, while and after R21 ran. They ran in the R20 checkout,
whose GDS files differ from R21's only in the date fields of their library and cell records.

Every draw passed, as ``PASS drc 3 of 3 items passed`` (289 to 417 s each):

.. list-table::
   :header-rows: 1

   * - Revision
     - Draws
     - Seeds
     - Windows covered
     - New windows in the last five draws
   * - ``rob``
     - 26
     - default, 2 to 26
     - 207
     - 4
   * - ``rob_eco1``
     - 16
     - default, 2 to 16
     - 188
     - 17
   * - ``rob_eco2``
     - 16
     - default, 2 to 16
     - 190
     - 17

The GDS of a window holds no outline of its own, so ``scripts/drc_windows`` tells windows apart
by the extent of their shapes on every layer, which one window of one layout gives alike in every
draw. Two windows with the same extents would count as one, so the figures can only be low. Over
its last ten draws the base's count rose by 18, under two windows a draw, where uniform draws of
48 would find about six among 31 windows not yet drawn. So either some windows are drawn rarely
or never, or some are counted together. We did not read how the tool draws them.

Not checked
-----------

Some windows of each revision were never checked: up to 31 of the base's 238, 50 of eco1's and
48 of eco2's, fewer if some windows were counted together. The ECO draws were stopped at 16 to
land the release record, before they had levelled off.
