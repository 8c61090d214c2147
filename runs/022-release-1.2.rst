Run 022: release 1.2
====================

The release run built commit 1060388 from a clean clone with an empty
``build/`` and ran, one after the other on that build: ``.ci/run`` with an
empty HOME, ``make signoff`` for all three configurations, ``signoff run
... --release`` for each, ``make views`` and ``make check-views``, the checks
of the released layouts against run 016 and the build of cdd56f9 that run 020
used, the grade's equivalence proofs, the path and layer reports, the grade's
picture, and three more DRC draws on the grade's layout. It replaces run 020,
whose build of commit 6724fa1 failed the grade's abstract check in the die
margin. Since then the grade keeps release 1.1's port wiring in its margin
(run 021).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``.ci/run`` (``make ci``)
     - exit 0
     - 9.8
   * - ``make signoff``
     - SIGNOFF PASS for ``sawatch_pnc`` (29 passed), ``sawatch_pnc_eco1``
       (30) and ``sawatch_pnc_1200`` (30); the record check passed for each,
       and every own check passed on each layout (18 of 18)
     - 59.4
   * - ``signoff run signoff/sawatch_pnc.toml --release``
     - SIGNOFF PASS, 29 passed
     - 14.8
   * - ``signoff run signoff/sawatch_pnc_eco1.toml --release``
     - SIGNOFF PASS, 30 passed
     - 16.5
   * - ``signoff run signoff/sawatch_pnc_1200.toml --release``
     - SIGNOFF PASS, 30 passed, goals within bounds (die area 35,670 um2,
       latency 32, throughput 2)
     - 17.0
   * - ``make views``
     - exit 0, the views of all three layouts
     - 2.8
   * - ``make check-views``
     - exit 0: all 45 comparisons of views with layout passed for each of
       the three, and the grade's abstract passed all 54 comparisons with
       release 1.1's
     - 7.7
   * - ``make check-release-defs``
     - exit 0: both final DEFs match run 016's SHA-256
     - 0.1
   * - ``make check-release-gds`` against the build of cdd56f9
     - exit 0: both GDS files equal apart from the write times
     - 0.7
   * - ``make grade-equivalence``
     - exit 0: the grade's synthesized, scan-stitched and final netlists
       proved equal to its RTL
     - 0.8
   * - ``make path-report``, ``eco-path-report``, ``grade-path-report``,
       ``eco-layer-report``, ``grade-image``
     - exit 0
     - 1.1
   * - ``signoff run signoff/sawatch_pnc_1200.toml --only drc --seed N``
       for N = 2, 3 and 4, each with its own ``--out``
     - drc passed on each draw (3 of 3 items, 72 windows a draw)
     - 15.5

The grade's abstract against release 1.1's:

::

    PASS  straps M8: obstructions equal (36 rectangles), supply pins equal (0 rectangles)
    PASS  straps M9: obstructions equal (20 rectangles), supply pins equal (40 rectangles)
    PASS  margin obstructions M1: 8 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M2: 84 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M3: 184 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M4: 256 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M5: 151 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M6: 5 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M7: 2 rectangles outside the core, all inside the reference's
    check-lef-dropin: all 54 comparisons passed

From the release sign-off of the grade:

::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    figures: bench_latency_cycles=32 bench_throughput_res_per_cycle=2 ... power_mw=41.435 period_ns=0.833
             setup_slack_ns=0.02548 hold_slack_ns=0.006547 ...
    SIGNOFF PASS sawatch_pnc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the three layouts equals that of runs 016 and 021. The final
DEFs have these SHA-256, the first two as run 016 recorded them and the third
as run 021 built it:

::

    fa34e2eeac78114cf3183980f9810628a9b59b6ce3ee7bc840706170bca1e88b  build/final/sawatch_pnc.def
    d3a110b56df78ff3bc95985a5b7a5fe9311323b8b79b28172eef1b85444ae2c2  build/eco1/final/sawatch_pnc.def
    2a20be385f78150a80ff99b911ceac4ad6e990b979d7947f0cce9e8009b20bf0  build/g1200/final/sawatch_pnc.def

The GDS files of the release build, whose write times make every build's
hash its own:

::

    6f34d7bb1bbdbadea966b03863144bdf00db0ea663af61806bf7ac8c2e04d490  build/final/sawatch_pnc.gds
    35898e2e2176fbbd0259b13b0916b5908ecea214a8bf87220de13cdd9c8ed355  build/eco1/final/sawatch_pnc.gds
    cef6d372fadb45285a12cdc7b889c269cd3e313e9aac0753841f9243ad3dd4bf  build/g1200/final/sawatch_pnc.gds

Not run here: the router's wiring check, which lists 8 overlapping joints at
the grade's ports (run 021's record); MTBF and current density, for which
the kit has no data. The four DRC draws on the grade (sign-off's default and
seeds 2 to 4) may overlap, and their coverage of the die's 360 windows was
not measured.
