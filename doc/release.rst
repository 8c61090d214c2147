Release 1.0
===========

Release 1.0 of ``sawatch_pnc`` is the hard macro that signs off at its
targets with the outline frozen at 238.896 x 149.310 um. The release run
(run 014, ``runs/014-release.rst``) built it from a clean clone of commit
94e1486 with an empty ``build/``. Later commits add records and documents,
and move three pieces of the view checks that were repeated in five scripts
into ``flow/corner_session.tcl``. After that change, ``make views``,
``make check-views`` and ``make path-report`` on the release build gave the
same models, figures and tables, and the layout scripts did not change.

Deliverables
------------

Every deliverable is rebuilt from the repository and the installed tools. The
views go to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Files
     - Rebuild with
   * - Layout
     - ``sawatch_pnc.gds``
     - ``make views-gds``
   * - Abstract
     - ``sawatch_pnc.lef``
     - ``make views-lef``
   * - Timing models at SS and FF
     - ``sawatch_pnc_SS.lib``, ``sawatch_pnc_FF.lib``
     - ``make views-lib-SS views-lib-FF``
   * - Scan-inserted netlist
     - ``sawatch_pnc.v``
     - ``make views-netlist``
   * - Parasitics at SS and FF
     - ``sawatch_pnc_SS.spef``, ``sawatch_pnc_FF.spef``
     - ``make views-spef``
   * - Constraints of both modes
     - ``sawatch_pnc_func.sdc``, ``sawatch_pnc_shift.sdc``
     - ``make views-sdc``
   * - All of the above, checked against the layout
     - 
     - ``make views check-views``
   * - Sign-off
     - ``build/signoff/sawatch_pnc/report.json``,
       ``build/reports/own_checks.txt``
     - ``make signoff``, then
       ``signoff run signoff/sawatch_pnc.toml --release``
   * - Worst paths
     - ``build/reports/paths/``
     - ``make path-report`` after a sign-off run
   * - RTL, testbench, constraints and flow
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
     - (sources)

The integration notes describe how to place, feed, clock, time and test the
block, and the measured record gives its latency and power.

Known limits
------------

* The SRAM macros' view is typical only. Timing through them, their power and
  the IR drop are estimates.
* DRC is judged on sampled windows, 72 of 360 per draw. Seven draws have
  run clean, with an unknown overlap.
* Some RTL mutants survive because no port can show them. The verification
  notes list them.
* The IR drop was measured with every M9 strap as a feed point. The chip's own
  grid adds its drop on top, within the rest of the 3% limit.
