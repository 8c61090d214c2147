Run 038: release 1.6
====================

The release run built commit 15d1c97 from a clean clone with an empty
``build/`` and ran on that build: ``.ci/run`` with an empty HOME, the final
layouts of all seven configurations, then ``make signoff SIGNOFF_FLAGS="-j
12 --release"`` for all seven beside ``make views``, ``make check-views``,
the checks of releases 1.0 to 1.5 against their recorded DEFs and reference
builds, and the low-power build's proofs and pictures, and last its path
report and drop maps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``.ci/run`` (``make ci``, seven chains side by side)
     - exit 0; ``compact-ci`` took 721 s and ``lowpower-ci`` 714 s
     - 12.9
   * - ``make final eco-final grade-final spare-final eco2-final
       compact-final lowpower-final``
     - exit 0
     - 5.9
   * - ``make signoff`` with ``--release``
     - SIGNOFF PASS at the release bars for ``sawatch_pnc`` (29 passed),
       ``sawatch_pnc_eco1`` (30), ``sawatch_pnc_1200`` (30),
       ``sawatch_pnc_spare`` (30), ``sawatch_pnc_eco2`` (30),
       ``sawatch_pnc_compact`` (29) and ``sawatch_pnc_lowpower`` (29); the
       record check and the goals passed for each. Every own check passed
       on the six released layouts (43 of 43), and on the low-power build
       every one but the full-load power item, which is pending
     - about 165
   * - ``make views``
     - exit 0, the views of all seven
     - 8.0
   * - ``make check-views``
     - exit 2: all 45 comparisons passed for each of the six released
       layouts, and their abstracts, spare-cell lists and feed points as in
       run 033; for the low-power build 44 of 45 passed (below), and the
       make stopped there
     - 41.5
   * - ``make check-release-defs``
     - exit 0: releases 1.0 to 1.5 match the SHA-256 of runs 016, 022, 025,
       029 and 033
     - 0.4
   * - ``make check-release-gds`` and ``check-release-12-gds`` to
       ``check-release-15-gds``
     - exit 0: each GDS equals its reference build's apart from the write
       times (release 1.5's against run 033's build)
     - 2.6
   * - ``make lowpower-equivalence``
     - the synthesized, scan-stitched and final netlists each EQUIVALENT to
       revision 3's RTL (exit 0)
     - 0.9

The low-power build's final DEF (2de89998…) equals the working build's
that run 037 signed off, so run 037's figures stand. The SHA-256 of every
final DEF and GDS of the run are in ``runs/release-1.6-sha256.txt``.

The low-power build's views
---------------------------

``make check-views`` failed on one comparison of the build's timing model:

::

    FAIL  SS input capacitance: 137 inputs, 0 without a model pin, 1 outside the tolerance, largest
          difference 0.0522 fF at clk
    check-views: 1 of 45 comparisons failed

The layout's figure for the ``clk`` input is the upper end of the net
report's range, 5.1605 fF, and the model's pin 5.1083 fF. A root clock gate
(``u_tapgen.u_cg.u_icg``) stands on the ``clk`` port net beside the tree's
first buffer, and its clock pin's rise and fall capacitances are 2.005 and
2.059 fF, 0.053 fF apart; the model takes the one and the report the other.
The check allows 1% of the pin, and this is 1.01%. A change that compared the
model with the report's whole range was tried and taken back, because the
range's lower end (3.83 fF) comes from the Liberty's capacitance ranges and
would have let far lower figures pass.

The rest of the build's view checks were then run by hand on the same build.
The 44 other comparisons pass, the spare-cell list (3,094 cells) equals the
final layout's, and the feed points written from the final layout equal
release 1.5's file (``scripts/feed_points.py``, then ``cmp``). The abstract
is not a drop-in for release 1.5's in the die margin:

::

    check-lef-dropin: 6 of 54 comparisons failed      (release 1.5 as reference)
    FAIL  margin obstructions M2: 70 rectangles outside the core, 40 reach 59.2416 um2 outside the reference's
    FAIL  margin obstructions M4: 346 rectangles outside the core, 299 reach 70.1670 um2 outside the reference's
    check-lef-dropin: 6 of 54 comparisons failed      (the build as reference)

The size, pins, straps and core obstructions pass both ways. The build's
router took its own port routes through the 2.16 um margin, where release
1.5's lie elsewhere, because the build's settings copied release 1.5's pins
but not its margin wiring. A layout that held release 1.5's margin wiring,
as the 1.2 GHz grade does for release 1.1, still left 0.04 to 3.1 um2 a
layer beyond release 1.5's and failed the other direction against release
1.5's merged obstructions, so it was not taken into the release. Both items
stand in ``signoff/pending``, and the integration notes tell the chip to
read the build's own LEF.

::

    SIGNOFF PASS sawatch_pnc_lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-scan  PASS  check-reset-x  PASS  check-cell-mix  PASS  check-utilization  FAIL  check-power
    PASS  check-latency  PASS  spare-cells-check  PASS  wiring-check  PASS  check-layout
    PASS  pins: 247 signal pins of build/lowpower/final/sawatch_pnc.def equal to release 1.5's
    FAIL  full-load standard-cell power 14.571 mW (limit 14.08 mW)

The power targets' self-test on release 1.5's layout was still running when
this record was written; it passed in run 037 on the same inputs.

Not run
-------

The release run's ``make check-views`` stopped at the low-power build's
failure, so the abstract and feed comparisons above ran by hand on the same
build. DRC was judged on sign-off's default draw only.
