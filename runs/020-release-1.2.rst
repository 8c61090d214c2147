Run 020: release 1.2
====================

The release run built commit 6724fa1 from a clean clone with an empty
``build/`` and ran, one after the other on that build: ``.ci/run`` with an
empty HOME, ``make signoff`` for all three configurations, ``signoff run
... --release`` for each, ``make views`` and ``make check-views``, the checks
of the released layouts against run 016 and a build of cdd56f9, the grade's
equivalence proofs, and the path and layer reports. The build of cdd56f9 came
from a clean clone of that commit with an empty ``build/`` (``make gds
eco-final``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``.ci/run`` (``make ci``)
     - exit 0
     - 10.8
   * - ``make signoff``
     - SIGNOFF PASS for ``sawatch_pnc`` (29 passed), ``sawatch_pnc_eco1``
       (30) and ``sawatch_pnc_1200`` (30, the record included); every own
       check passed on each layout
     - 68.2
   * - ``signoff run signoff/sawatch_pnc.toml --release``
     - SIGNOFF PASS, 29 passed
     - 17.0
   * - ``signoff run signoff/sawatch_pnc_eco1.toml --release``
     - SIGNOFF PASS, 30 passed
     - 16.8
   * - ``signoff run signoff/sawatch_pnc_1200.toml --release``
     - SIGNOFF PASS, 30 passed, goals within bounds (die area 35,670 um2,
       latency 32, throughput 2)
     - 20.9
   * - ``make views``
     - exit 0, the views of all three layouts
     - 2.4
   * - ``make check-views``
     - exit 2: all 45 comparisons of views with layout passed for each of
       the three, and the grade's abstract check failed on the die margin
       of M2 to M7 (below)
     - 15.0
   * - ``make check-release-defs``
     - exit 0: both final DEFs match run 016's SHA-256
     - 0.1
   * - ``make check-release-gds`` against the build of cdd56f9
     - exit 0: both GDS files equal apart from the write times
     - 0.7
   * - ``make grade-equivalence``
     - exit 0: the grade's synthesized, scan-stitched and final netlists
       proved equal to its RTL
     - 0.7
   * - ``make path-report``, ``eco-path-report``, ``grade-path-report``,
       ``eco-layer-report``
     - exit 0
     - 0.7

The grade's abstract against release 1.1's:

::

    PASS  pins ... 29 groups, all equal
    PASS  straps M8: obstructions equal (36 rectangles), supply pins equal (0 rectangles)
    PASS  straps M9: obstructions equal (20 rectangles), supply pins equal (40 rectangles)
    PASS  margin obstructions M1: 8 rectangles outside the core, all inside the reference's
    FAIL  margin obstructions M2: 44 rectangles outside the core, 15 reach 6.6189 um2 outside the reference's, ...
    FAIL  margin obstructions M3: 82 rectangles outside the core, 38 reach 6.0783 um2 outside the reference's, ...
    FAIL  margin obstructions M4: 214 rectangles outside the core, 113 reach 15.1722 um2 outside the reference's, ...
    FAIL  margin obstructions M5: 60 rectangles outside the core, 20 reach 4.6102 um2 outside the reference's, ...
    FAIL  margin obstructions M6: 3 rectangles outside the core, 1 reach 2.1125 um2 outside the reference's, ...
    FAIL  margin obstructions M7: 2 rectangles outside the core, 1 reach 0.0665 um2 outside the reference's, ...
    check-lef-dropin: 6 of 54 comparisons failed

This is the same result as on run 019's layout, whose views were checked
earlier. The grade is signed off, but it is not a drop-in for release 1.1 at
the abstract's margin: the README, the release page and the integration notes
say so.

Every figure of the three layouts equals that of runs 016 and 019, and
sign-off's record check found the recorded figures unchanged. The final DEFs
have these SHA-256, the first two as run 016 recorded them and the third as
run 019 built it:

::

    fa34e2eeac78114cf3183980f9810628a9b59b6ce3ee7bc840706170bca1e88b  build/final/sawatch_pnc.def
    d3a110b56df78ff3bc95985a5b7a5fe9311323b8b79b28172eef1b85444ae2c2  build/eco1/final/sawatch_pnc.def
    a583c3d621c42764653cae42dac367d0ad7888bdfc73a1f5700a124af11f7783  build/g1200/final/sawatch_pnc.def

Besides the release run, three more DRC draws on the grade's layout (seeds 2,
3 and 4, each ``--only drc --seed N`` with its own ``--out``, on a build with
the same final DEF) were clean:

::

    PASS  drc          3 of 3 items passed, 617 s
    PASS  drc          3 of 3 items passed, 624 s
    PASS  drc          3 of 3 items passed, 646 s

The GDS files of the release build, whose write times make every build's
hash its own:

::

    234899a6b444d78fc72ed6f4a35071d725615e1ae487a4a7c9310b7a5e6e4031  build/final/sawatch_pnc.gds
    77bf1f4c40eebd8f4f21fb1890e39e947574d18583bc9a72603a6af7e0e2f03d  build/eco1/final/sawatch_pnc.gds
    94dc129edf2f63a42818b911f77f988e340fb356438c4d3f992e2364e69b734e  build/g1200/final/sawatch_pnc.gds

From the sign-off log of the grade:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       21 of 21 items passed
    figures: bench_latency_cycles=32 bench_throughput_res_per_cycle=2 ... power_mw=41.43 period_ns=0.833
             setup_slack_ns=0.025529 hold_slack_ns=0.008471 ...
    SIGNOFF PASS sawatch_pnc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
