Run 031: power grid of the compact derivative
==============================================

The first floorplan of the derivative (run 030's ``spread`` row, with the
160 spare-cell groups and the released grid) was taken to a routed layout
and given to ``signoff run signoff/sawatch_pnc_compact.toml --only
power,ir`` for its static drop at SS. Three grids were then each built in a
folder of their own (``make compact-final`` with a trial settings file read
after ``compact/settings.tcl``, and ``-D build=...`` for sign-off). The
drop maps are ``make compact-ir-map`` on each run's voltages, with red at
1.5%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop VDD
     - Drop VSS
     - Power
     - Setup SS, hold FF (layout tool's timing)
   * - Released: M8/M9 1.6 um at 12.0 um, M5 at 10.8 um
     - 2.28%
     - 2.05%
     - 36.41 mW
     - +23.5 ps, +7.3 ps
   * - M8/M9 at 6.4 um
     - 1.34%
     - 1.35%
     - 36.35 mW
     - +25.3 ps, +6.4 ps
   * - M8/M9 at 6.4 um, M5 at 5.4 um everywhere
     - 0.44%
     - 0.34%
     - 36.53 mW
     - +21.6 ps, +8.0 ps
   * - M8/M9 at 6.4 um, M5 at 5.4 um over the two gaps (kept)
     - 0.56%
     - 0.58%
     - 36.33 mW
     - +22.6 ps, +6.5 ps

::

    PASS  ir           2 of 2 items passed, 404 s
            note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 18 pin shapes on M9
    figures: power_mw=36.408 ... ir_drop_pct=2.284 ir_drop_mv=14.39        (released grid)

    PASS  ir           2 of 2 items passed, 412 s
            note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9
    figures: power_mw=36.332                                             (grid kept)
    ir_map: VDD worst drop 0.561% at (10.4, 101.8) um
    ir_map: VSS worst drop 0.577% at (18.5, 103.1) um

All four pass the 3% limit. The goal of 1.5% per rail, which only a
whole sign-off run judges, rules out the released grid at 2.28%, with its 17
and 18 M9 straps a net.

Cause
-----

The estimate of 1.65% scaled release 1.3's drop by area, but the drop is
not spread evenly. With the released grid it sits in the two gaps between
the bank pairs, where the lanes' multipliers (about 6,400 cells each in a
21 um column) draw the most current per area, in bands between the M8
crossings:

.. image:: 031-drop-first-vdd.png
   :width: 480

Halving the M8 and M9 pitch halves the length of M5 between via stacks to
the mesh and doubles the feed points, and costs no signal track. It brought
the drop to 1.35%, still with the gaps as the worst places:

.. image:: 031-drop-mesh-vdd.png
   :width: 480

An M5 strap halfway between each pair of the core grid's over the gaps alone
(``stage_step_after_core_straps`` in ``compact/settings.tcl``) halves the
rails' run to a strap there, and moves the worst drop out of the gaps to the
input stage in the band's west end:

.. image:: 031-drop-gaps-vdd.png
   :width: 480

M5 at 5.4 um everywhere gives 0.44%, but it takes M5 tracks over the whole
band for no need that the map shows, and it was kept only over the gaps.
The setup margins of the four layouts lie within 4 ps of each other, which
is within what a new placement moves them.
