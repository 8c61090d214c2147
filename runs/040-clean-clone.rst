Run 040: commit da2a34c from a clean clone
==========================================

Commit da2a34c, which records run 039, was cloned into a new folder with
an empty ``build/`` and checked there:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``.ci/run`` with an empty HOME
     - exit 0 in 907 s; all seven chains passed in 901 s (``lowpower-ci``
       860 s, ``compact-ci`` 843 s, ``eco2-ci`` 621 s, ``grade-ci`` 599 s,
       ``bench-ci`` 557 s, ``spare-ci`` 469 s, ``base-ci`` 459 s)
   * - ``make lowpower-final``
     - final DEF a6707dc5..., equal to run 039's
   * - ``make check-release-defs``
     - releases 1.0 to 1.5 rebuilt to their recorded DEFs
   * - ``make signoff SIGNOFF_FLAGS="-j 12"``
     - SIGNOFF PASS for all seven configurations (29, 30, 30, 30, 30, 29
       and 29 checks), in 171 minutes; exit 2 on the low-power build's
       full-load power item alone

The low-power chain ran the waiting write's cases on the fixed RTL (each
``BENCH PASS``) and on revision 3's, where each failed as named at every
clock phase, and the scan check's SRAM item failed the small bad netlist
as required:

::

    table_zero fails on revision 3's RTL as expected: entry 11 reads 01010101 02020202 03030303 00000000 ...
    drop_flags fails on revision 3's RTL as expected: DROP_FLAGS reads 0x00000000 after its write of 0 ...
    scan-sram: the bad input failed as expected: FAIL  SRAM u_tapgen.u_table.u_ram: 128 enabled and 63 written ...

CI took 907 s against 775 s in run 038: the low-power chain now also runs
the two bench targets and the self-test, and each of its sign-off runs
starts while the other six chains share the cores.

The own checks passed on the six released layouts (6, 6, 6, 8, 8 and 9 of
them). On the low-power build 8 of 9 passed, with the same figures as run
039, and the power check failed its full-load item, which is pending:

::

    FAIL  full-load standard-cell power 14.715 mW (limit 14.08 mW)
    PASS  idle standard-cell power 1.724 mW is 11.7% of full load 14.715 mW (limit 15%)
    PASS  standard-cell leakage 0.2621 mW at SS with the default activity (limit 0.394 mW)
    PASS  pins: 247 signal pins of build/lowpower/final/sawatch_pnc.def equal to release 1.5's
    power-load-target: the bad input failed as expected: FAIL  full-load standard-cell power 15.309 mW (limit 14.08 mW)
    scan-sram: the bad input failed as expected: FAIL  SRAM u_tapgen.u_table.u_ram: 331 enabled and 167 written ...

The low-power sign-off gave 29 checks here against run 039's 28, because
its ``record`` check now had run 039's recorded figures to compare with.

Not run here: ``--release``, ``make views`` and ``make check-views`` for
the six released layouts, and the GDS comparisons with builds of the
released commits.
