Run 006: routed ECO on failures only
====================================

In run 005 the ECO started whenever hold was under the flow's 10 ps margin, and spent 1,020 hold buffers to
lift the fast corner from 9.6 to 12.1 ps. Flow commit 802f35c starts it only where setup or hold fails at
either corner or the router or antenna check finds something, and its repairs still aim at the 10 ps margin.
This run is ``make final`` from a clean export of 802f35c, with the same netlist and placement as run 005, and
the same sign-off groups.

The routed design had nothing to mend, so the ECO stage kept it::

    before ECO: setup 25.6 ps, hold 9.6 ps, 0 router markers, 0 antenna violations
    nothing to mend, 11_detail_route is kept as 12_eco

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (ECO below 10 ps)
     - Run 006 (ECO on failures)
   * - Placed cells, sign-off's count
     - 58,193
     - 57,173
   * - Cell area, sign-off (um2)
     - 8,994
     - 8,917
   * - Utilization, cells, taps and macros
     - 56.1%
     - 55.8%
   * - Setup at SS, ``func`` (ps)
     - +32.9
     - +33.0
   * - Hold at SS / FF, ``func`` (ps)
     - +29.9 / +11.9
     - +25.9 / +9.1
   * - Clock insertion at SS, skew, port skew (ps)
     - 255, 20.5, 12.1
     - 255, 20.6, 12.1
   * - Clock slew at the typical corner (ps)
     - 28.0
     - 28.0
   * - Router markers
     - 0
     - 0

Hold at FF keeps 9 ps above the 8 ps uncertainty, more than the 4 to 6 ps that flat timing at the top can take
off a block. The die is 238.464 x 149.040 um (35,541 um2). Sign-off gives the same result as in run 005: every
group passes but slack, whose only failures are the two reset paths in ``shift`` (-0.396 ns at SS), a matter for
the constraints.

.. image:: 006-eco-on-failures.png

Not checked
-----------

The ECO's repair path was last exercised in run 005. DRC, LVS, power and IR drop were not run.
