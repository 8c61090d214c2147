Run 007: reset budget in every mode
===================================

Runs 005 and 006 failed sign-off's slack group on two paths only, in ``shift``::

    fail setup/shift/SS: -0.3955 ns (at least 0), rst_n to u_core_reset.stage[0]$_DFF_P_/D

There the reset inputs took a tenth of the 10 ns shift period (1.0 ns) as input delay, against a
``set_max_delay`` of one core period (941 ps). Constraint commit 8896120 gives the resets a tenth of the
functional period in every mode. This run is ``make final`` on the shared checkout at flow commit ef7ec30, with
that constraint and RTL commit 8d1d3ef, followed by the same sign-off groups as before.

The flow's figures: the tree has 15.6 ps of skew and 279 to 295 ps of insertion at SS, hold repair added 918
buffers after the tree and 982 after global routing, the routed design needed no ECO (setup +27.1 ps at SS,
hold +8.7 ps at FF, no router markers, no antenna violations), and global routing ended without overflow.

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 006
     - Run 007
   * - Setup at SS, ``func`` / ``shift`` (ps)
     - +33.0 / -395.5
     - +34.7 / +495.0
   * - Hold at SS / FF (ps)
     - +25.9 / +9.1
     - +21.2 / +8.7
   * - Clock insertion at SS, skew, port skew (ps)
     - 255, 20.6, 12.1
     - 264, 18.5, 11.0
   * - Clock slew at the typical corner (ps)
     - 28.0
     - 26.4
   * - Placed cells, cell area (um2)
     - 57,173, 8,917
     - 57,171, 8,922
   * - Utilization
     - 55.8%
     - 55.8%
   * - Router markers
     - 0
     - 0

The die stays 238.464 x 149.040 um.

.. image:: 007-reset-budget.png

Not checked
-----------

The sign-off groups lock, design, bench, equivalence, antenna, power, IR drop, DRC and LVS were left to the full
run.
