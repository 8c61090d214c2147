Run 025: release 1.3
====================

The release run built commit 403efda from a clean clone with an empty
``build/`` and ran, one after the other on that build: ``.ci/run`` with an
empty HOME, ``make signoff`` for all four configurations, ``signoff run ...
--release`` for each, ``make views`` and ``make check-views``, the checks of
the released layouts against run 022's DEFs and the builds of cdd56f9 and
1060388, the spare-cell base's equivalence proofs, its path report, picture
and wiring check. ``make views`` stopped at the spare-cell list, whose make
recipe ran the spare-cell check from the spare build's own make, where it
wrote the list one folder deeper than the recipe copied it from. Commit
b0df24c mended the recipe and nothing else that the build reads, and ``make
views``, ``make check-views`` and ``make check-release-defs`` then ran again
on the same build at b0df24c. Release 1.3 is commit b0df24c.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``.ci/run`` (``make ci``)
     - exit 0
     - 13.3
   * - ``make signoff``
     - SIGNOFF PASS for ``sawatch_pnc`` (29 passed), ``sawatch_pnc_eco1``
       (30), ``sawatch_pnc_1200`` (30) and ``sawatch_pnc_spare`` (30); the
       record check passed for each, and every own check passed on each
       layout (26 of 26, the spare-cell and wiring checks of the base among
       them)
     - 84.6
   * - ``signoff run signoff/sawatch_pnc.toml --release``
     - SIGNOFF PASS, 29 passed
     - 16.8
   * - ``signoff run signoff/sawatch_pnc_eco1.toml --release``
     - SIGNOFF PASS, 30 passed
     - 19.3
   * - ``signoff run signoff/sawatch_pnc_1200.toml --release``
     - SIGNOFF PASS, 30 passed
     - 17.5
   * - ``signoff run signoff/sawatch_pnc_spare.toml --release``
     - SIGNOFF PASS, 30 passed, goals within bounds (die area 35,670 um2,
       latency 32, throughput 2)
     - 18.8
   * - ``make views`` at 403efda
     - exit 2: the views of releases 1.0, 1.1 and 1.2 and the base's files
       written, the spare-cell list not found
     - 4.2
   * - ``make check-views`` at 403efda
     - exit 2: all 45 comparisons passed for each of releases 1.0, 1.1 and
       1.2 and the grade's abstract passed all 54 against release 1.1's; the
       base stopped at its list as above
     - 18.6
   * - ``make check-release-defs``
     - exit 0: the three released final DEFs match runs 016 and 022
     - 0.2
   * - ``make check-release-gds`` against the build of cdd56f9
     - exit 0: releases 1.0 and 1.1 equal apart from the write times
     - 0.7
   * - ``make check-release-12-gds`` against run 022's build of 1060388
     - exit 0: the grade's GDS equal apart from the write times
     - 0.5
   * - ``make spare-equivalence``
     - exit 0: the synthesized and final netlists proved equal to revision
       2's RTL (the scan-stitched one was proved by ``make ci``)
     - 0.9
   * - ``make spare-path-report``, ``spare-picture``, ``spare-wiring-check``
     - exit 0; the wiring check lists 0 faults
     - 0.6
   * - ``make views`` at b0df24c
     - exit 0: the views of all four layouts, the spare-cell list among them
       (3,349 cells)
     - 0.7
   * - ``make check-views`` at b0df24c
     - exit 0: all 45 comparisons passed for each of the four layouts, the
       base's spare-cell list equal to one written anew from the final DEF,
       and the grade's and the base's abstracts passed all 54 comparisons
       with release 1.1's
     - 23.5
   * - ``make check-release-defs`` at b0df24c
     - exit 0
     - 0.2

From the release sign-off of the spare-cell base:

::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    figures: ... cell_area_um2=9368.7 wire_length_um=3.7049e+05 power_mw=36.912 period_ns=0.941
             setup_slack_ns=0.045106 hold_slack_ns=0.005179 timed_endpoints=44636 ...
    SIGNOFF PASS sawatch_pnc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the four layouts equals that of runs 016, 021 and 024, and
the record check found each configuration's recorded figures unchanged. The
base's final DEF has the SHA-256 of run 024's layout, on which three more DRC
draws (seeds 2, 3 and 4, each with its own ``--out``, in the working build)
were clean. The final DEFs and GDS files of the release build:

::

    fa34e2eeac78114cf3183980f9810628a9b59b6ce3ee7bc840706170bca1e88b  build/final/sawatch_pnc.def
    d3a110b56df78ff3bc95985a5b7a5fe9311323b8b79b28172eef1b85444ae2c2  build/eco1/final/sawatch_pnc.def
    2a20be385f78150a80ff99b911ceac4ad6e990b979d7947f0cce9e8009b20bf0  build/g1200/final/sawatch_pnc.def
    cd8084d066c00c8fc11bc6ced4de4237bb63fe67a070b7a334710552d9120654  build/spare/final/sawatch_pnc.def
    ab019ec5fd05040ce3c1d62c1720927bfd140c3e2e220487bf4d4eb8c15b8057  build/final/sawatch_pnc.gds
    9c8894a94ed647b7476d417ce7d0827addc4d3f8ffc6d99a014f9fbd9394ae82  build/eco1/final/sawatch_pnc.gds
    34de2098b344bb8500c8acc3c0ae19ed6a8956e16d228debc9b8aabbafdfc1da  build/g1200/final/sawatch_pnc.gds
    b4e78684979ca169935e7eaccf326be1f9d5c994cd43a5b48f9d5b1a71646d13  build/spare/final/sawatch_pnc.gds

The recipe fault also means that run 024's comparison of the spare-cell list
read one file, written by an earlier run of the check on the same layout,
twice. Run 025 compares the list with one written anew from the final DEF,
and a list with one cell moved by a site fails that comparison.

Not run here: a build of b0df24c from an empty ``build/`` (its CI runs on the
landing), further DRC draws on the released layouts, MTBF and current
density, for which the kit has no data. The DRC draws on the base (sign-off's
default and seeds 2 to 4) may overlap, and their coverage of the die's 360
windows was not measured.
