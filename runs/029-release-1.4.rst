Run 029: release 1.4
====================

The release run built commit 4d737f6 from a clean clone with an empty
``build/`` and ran, one after the other on that build: ``.ci/run`` with an
empty HOME, ``make signoff SIGNOFF_FLAGS="-j 10 --release"`` for all five
configurations, so that each sign-off run is the ``--release`` run, ``make
views`` and ``make check-views``, the checks of the released layouts against
the DEFs of runs 016, 022 and 025 and the builds of cdd56f9, 1060388 and run
025, and ECO 2's proofs, plan, path report, picture, layer report, DRC
windows, spare-cell check with its self-test, the reset X check's self-test
and the long ``SYMBOL_COUNT`` wrap of revision 2.

A first start at commit 140533c stopped in CI after 805 s: ``make
eco2-source`` copied revision 2's sources into ``build/eco2/``, which a clean
build lacks. Commit f4225f9 makes the folder first, and the run started
again from an empty ``build/`` at 4d737f6.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``.ci/run`` (``make ci``)
     - exit 0
     - 17.4
   * - ``make signoff`` with ``--release``
     - SIGNOFF PASS at the release bars for ``sawatch_pnc`` (29 passed),
       ``sawatch_pnc_eco1`` (30), ``sawatch_pnc_1200`` (30),
       ``sawatch_pnc_spare`` (30) and ``sawatch_pnc_eco2`` (30); the record
       check passed for each, the goals were in bounds for each, and every
       own check passed on each layout (34 of 34, the spare-cell and wiring
       checks of the base and of ECO 2 among them)
     - 117.9
   * - ``make views``
     - exit 0: the views of all five configurations, with ECO 2's spare-cell
       list marking 15 cells used and 3,334 free
     - 5.1
   * - ``make check-views`` at 4d737f6
     - exit 2: all 45 comparisons passed for each of the five layouts, the
       grade's and the base's abstracts passed all 54 against release 1.1's,
       the base's list equalled one written anew (3,349 cells) and ECO 2's
       too (15 used); ECO 2's recipe then compared its abstract with release
       1.3's byte for byte and stopped
     - 31.0
   * - ``make check-release-defs``
     - exit 0: the four released final DEFs match runs 016, 022 and 025
     - 0.3
   * - ``make check-release-gds``, ``check-release-12-gds``,
       ``check-release-13-gds``
     - exit 0: releases 1.0 and 1.1 equal the cdd56f9 build, the grade the
       1060388 build and the base run 025's build, apart from the write
       times
     - 1.8
   * - ``make eco2-equivalence``
     - both proofs EQUIVALENT (exit 0)
     - 1.0
   * - ``make eco2-plan``, ``eco2-path-report``, ``eco2-image``,
       ``eco2-layer-report``, ``eco2-drc-windows``
     - exit 0, with the plan, paths, picture and layers of run 028; the
       default DRC draw reached 3 of the 6 changed windows
     - 3.2
   * - ``make eco2-spare-check``, ``eco2-reset-x-selftest``
     - exit 0: the check passed with the list of spares in use and both bad
       copies failed; the flag without its reset read ``000000X0``
     - 1.0
   * - ``make test-eco-symbol-wrap``
     - BENCH PASS: 207,723,209 ``clk`` cycles in 168 s on revision 2
     - 2.8
   * - ``make eco2-check-views`` at b165bda
     - exit 0: 45 comparisons, the spare-cell list, and the abstract passed
       all 54 comparisons against release 1.3's both ways
     - 6.5

ECO 2's recipe compared the abstracts byte for byte when the run started,
and the two differ in the merged wiring rectangles inside the core, under
the obstruction that closes M1 to M7 over the whole core. Commit 3764b1e
compares them as drop-ins both ways. It changes nothing that the build
reads, so ``make eco2-check-views`` ran again on the same build at b165bda,
whose other commits after 4d737f6 change only documents. Release 1.4 is
commit b165bda.

Final DEFs and GDS of the run (SHA-256, first 16 digits):

::

    build/final/sawatch_pnc.def          fa34e2eeac78114c   (release 1.0, run 016)
    build/eco1/final/sawatch_pnc.def     d3a110b56df78ff3   (release 1.1, run 016)
    build/g1200/final/sawatch_pnc.def    2a20be385f78150a   (release 1.2, run 022)
    build/spare/final/sawatch_pnc.def    cd8084d066c00c8f   (release 1.3, run 025)
    build/eco2/final/sawatch_pnc.def     367ff190305a23fe   (release 1.4, as run 028)
    build/eco2/final/sawatch_pnc.gds     18e274b159abd276

Every figure of ECO 2 equals run 028's, whose final DEF this run rebuilt
byte for byte, so run 028's picture of the changed nets shows this layout:

.. image:: 028-eco2-nets.png
   :width: 480

From the sign-off log of the run:

::

    SIGNOFF PASS sawatch_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_pnc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_pnc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_pnc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_pnc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 3 hours and 8 minutes.

Not run: DRC draws beyond sign-off's default one on the release build (run
028 ran seeds 2 to 5 on the same DEF), and a second CI run after commit
4d737f6, whose later commits change only ``make eco2-check-views`` and
documents.
