Run 014: release 1.0
====================

The release run built release 1.0 from a clean clone of commit 94e1486, with
``build/`` a link to an empty folder. Each command ran once, in this order,
on the same build.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``.ci/run`` with an empty ``HOME`` (``make ci``)
     - passed, exit 0
     - 6 min 47 s
   * - ``make signoff SIGNOFF_FLAGS="-j 10"``
     - SIGNOFF PASS, 29 passed, and all six own checks passed
     - 24 min 20 s
   * - ``signoff run signoff/sawatch_pnc.toml --release -j 10``
     - SIGNOFF PASS, 29 passed
     - 21 min 14 s
   * - ``make views``
     - exit 0, nine view files
     - 53 s
   * - ``make check-views``
     - all 45 comparisons passed
     - 2 min 43 s
   * - ``make path-report``
     - exit 0
     - 5 s

The whole run took 56 minutes.

::

    make signoff:
    SIGNOFF PASS sawatch_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-scan
    PASS  check-reset-x
    PASS  check-cell-mix
    PASS  check-utilization
    PASS  check-power
    PASS  check-latency

    signoff run ... --release:
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sawatch_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    make check-views:
    PASS  func SS setup: views 23.16 ps, layout 22.73 ps, difference +0.43 ps, sign-off 23.16 ps
    PASS  func FF hold: views 7.62 ps, layout 7.61 ps, difference +0.01 ps, sign-off 7.62 ps
    PASS  shift SS setup: views 492.36 ps, layout 492.43 ps, difference -0.07 ps, sign-off 492.26 ps
    check-views: all 45 comparisons passed

The goals held the latency at 32 cycles (at most 40), the throughput at 2 REs
a cycle (at least 2) and the die area at 35,669.6 um2 (35,669 to 35,670). The
lock check passed in this clone. The final DEF is byte for byte that of run
013, and the worst-path tables of ``make path-report`` are the same as the
ones in run 013's record. The ``record`` check found every figure of
``runs/signoff.csv`` unchanged, so that file was not renewed.

.. image:: 013-release-bars.png

The views read back with a largest difference of 0.6 ps in any slack or arc,
against a 2 ps tolerance. The leakage measured beside the models was 1.286 mW
at SS and 0.934 mW at FF, of which 0.902 mW is the macros' estimate.

Further DRC draws
-----------------

On the build of run 013, whose final layout is the same, four more samples
of the DRC deck ran with ``signoff run ... --only drc --seed N`` for seeds 4
to 7. All four passed with no judged marker (21,136, 21,809, 21,100 and
22,232 markers in the 12 rules that stock blocks break too). With the default
draw and seeds 2 and 3 of run 010, seven draws of 72 windows have run. Their
overlap is not known, so some of the 360 windows may still not have been
through the deck.

Not checked
-----------

* Antenna rules: the kit has none, and sign-off found nothing to judge.
* The SRAM macros are timed, powered and checked for drop through their
  typical-only view, so those figures are estimates.
* No chip-level run read the views. ``make check-views`` reads them back
  against the block's own layout only.
* The timing models cover the functional mode. Shift mode is handed over as
  the netlist, the SPEF and ``sawatch_pnc_shift.sdc``.
