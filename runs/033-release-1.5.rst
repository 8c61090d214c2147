Run 033: release 1.5
====================

The release run built commit cd80d54 from a clean clone with an empty
``build/`` and ran on that build: ``.ci/run`` with an empty HOME, the final
layouts of all six configurations, then ``make signoff SIGNOFF_FLAGS="-j 12
--release"`` for all six beside ``make views``, ``make check-views``, the
checks of releases 1.0 to 1.4 against their recorded DEFs and reference
builds, and the derivative's proofs and picture, and last the derivative's
path report and drop maps. Commits after cd80d54 change only documents and
run records.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``.ci/run`` (``make ci``, six chains side by side)
     - exit 0; the longest chain, ``compact-ci``, took 784 s
     - 13.2
   * - ``make final eco-final grade-final spare-final eco2-final compact-final``
     - exit 0
     - 5.4
   * - ``make signoff`` with ``--release``
     - SIGNOFF PASS at the release bars for ``sawatch_pnc`` (29 passed),
       ``sawatch_pnc_eco1`` (30), ``sawatch_pnc_1200`` (30),
       ``sawatch_pnc_spare`` (30), ``sawatch_pnc_eco2`` (30) and
       ``sawatch_pnc_compact`` (29); the record check and the goals passed
       for each, and every own check passed on each layout (43 of 43)
     - 132.1
   * - ``make views``
     - exit 0, the views of all six
     - 8.0
   * - ``make check-views``
     - exit 0: all 45 comparisons passed for each of the six layouts, the
       abstracts of the grade, the base and ECO 2 passed their 54 drop-in
       comparisons, the spare-cell lists of the base (3,349 cells), ECO 2
       (15 used) and the derivative (2,737 cells) and the derivative's feed
       points equalled those written anew from the final layouts
     - 35.0
   * - ``make check-release-defs``
     - exit 0: releases 1.0 to 1.4 match the SHA-256 of runs 016, 022, 025
       and 029
     - 0.2
   * - ``make check-release-gds``, ``check-release-12-gds``,
       ``check-release-13-gds``, ``check-release-14-gds``
     - exit 0: releases 1.0 and 1.1 equal the cdd56f9 build, 1.2 the
       1060388 build, 1.3 run 025's build and 1.4 run 029's build, apart
       from the write times
     - 2.2
   * - ``make compact-equivalence``
     - the synthesized, scan-stitched and final netlists of the derivative
       each EQUIVALENT to revision 3's RTL (exit 0)
     - 0.9
   * - ``make compact-path-report``, ``make compact-ir-map``
     - exit 0
     - 0.2

::

    SIGNOFF PASS sawatch_pnc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-scan  PASS  check-reset-x  PASS  check-cell-mix  PASS  check-utilization  PASS  check-power
    PASS  check-latency  PASS  spare-cells-check  PASS  wiring-check  PASS  check-layout
    ir_map: VDD worst drop 0.548% at (7.7, 100.7) um
    ir_map: VSS worst drop 0.563% at (42.2, 103.1) um

The derivative's final DEF (0a77ea95…) is byte-identical to run 032's, so
every figure of run 032 stands, and the sign-off figures are the same:
setup +25.4 ps at SS, hold +5.0 ps at FF, 0.56% of drop, 36.40 mW. The
SHA-256 of every final DEF and GDS of the run are in
``runs/release-1.5-sha256.txt``.

The derivative's static drop on VDD at the feed points, red at 1.5%:

.. image:: 033-drop-vdd.png
   :width: 480

Beside the release run, sign-off's DRC drew seeds 2 and 3 on the
derivative's layout in the working build (``signoff run
signoff/sawatch_pnc_compact.toml --only drc --seed N``), 62 of the 308
windows each, and both were clean. Their overlap with the default draw is
not known.
