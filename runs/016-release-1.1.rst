Run 016: release 1.1
====================

The release run built release 1.0 and ECO 1 from a clean clone of commit
cdd56f9, with ``build/`` a link to an empty folder. Each command ran once, in
this order, on the same build.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``.ci/run`` with an empty ``HOME`` (``make ci``)
     - passed, exit 0
     - 8 min 39 s
   * - ``make signoff SIGNOFF_FLAGS="-j 10"``
     - release 1.0: SIGNOFF PASS, 29 passed, and all six own checks passed;
       ECO 1: SIGNOFF PASS, 30 passed, and all six own checks passed on the
       ECO layout
     - 50 min 4 s
   * - ``signoff run signoff/sawatch_pnc.toml --release -j 10``
     - SIGNOFF PASS, 29 passed
     - 21 min 8 s
   * - ``signoff run signoff/sawatch_pnc_eco1.toml --release -j 10``
     - SIGNOFF PASS, 30 passed
     - 18 min 3 s
   * - ``make views``
     - exit 0, the views of both releases
     - 1 min 48 s
   * - ``make check-views``
     - release 1.0: all 45 comparisons passed; ECO 1: all 45 comparisons
       passed
     - 5 min 21 s
   * - ``make path-report``, ``make eco-path-report``,
       ``make eco-layer-report``
     - exit 0
     - 32 s

The whole run took 106 minutes.

Two earlier attempts did not finish. The first, at commit 1d50f6b, stopped at
the ECO's first stage: the copy of release 1.0's final database into the ECO
folder kept its own name, so the stage's output ``start.odb`` was missing.
Commit cdd56f9 mended that. The second, at commit cdd56f9, was cut off when
its machine was replaced. In both, release 1.0's part of ``make signoff`` had
passed. This run is the third attempt, and the first to finish.

::

    make signoff:
    SIGNOFF PASS sawatch_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-scan
    PASS  check-reset-x
    PASS  check-cell-mix
    PASS  check-utilization
    PASS  check-power
    PASS  check-latency
    SIGNOFF PASS sawatch_pnc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  check-scan
    PASS  check-reset-x
    PASS  check-cell-mix
    PASS  check-utilization
    PASS  check-power
    PASS  check-latency

    signoff run signoff/sawatch_pnc.toml --release:
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sawatch_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sawatch_pnc_eco1.toml --release:
    PASS  frozen       6 of 6 items passed, 234 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  lvs          7 of 7 items passed, 354 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sawatch_pnc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration's frozen check and goals, from its ``report.json``:

::

    pass ports 0 changes
    pass clock_tree 0 changes
    pass placement 0 changes
    pass pins 0 changes
    pass pin_order 0 changes
    pass outline 0 changes
    cells_added 20, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 46
    pass cells_moved 0 (at most 0)
    pass cells_added 20 (at most 20)
    pass cells_removed 0 (at most 0)
    pass cells_resized 0 (at most 0)
    pass nets_rerouted 46 (at most 46)
    pass bench_latency_cycles 32 (at most 40)
    pass bench_throughput_res_per_cycle 2 (at least 2)
    pass die_area_um2/min 35670 (at least 35669)
    pass die_area_um2/max 35670 (at most 35670)

Both configurations now count the ``record`` check: the ECO's figures have
been in ``runs/signoff.csv`` since run 015, so the ECO configuration passes
30 checks where run 015, before its figures were recorded, passed 29. The
``record`` check found every figure of both configurations unchanged, so
``runs/signoff.csv`` was not renewed. The goals held release 1.0's latency at
32 cycles (at most 40), its throughput at 2 REs a cycle (at least 2) and its
die area at 35,670 um2 (35,669 to 35,670).

Figures
-------

Every figure of runs 014 and 015 came out again: setup func SS +23.2 ps in
both layouts, hold FF +7.6 ps, shift setup SS +492.3 ps (release 1.0) and
+492.1 ps (ECO); idle power 13.09% of full load; SLVT 5.53%; 97.45% of
flip-flops gated; utilization 54.10% at the floorplan and 54.04% final;
latency 32 cycles in the RTL and both netlists; every scan chain shifted at
its length (seven of 1,459 or 1,460 flip-flops and one of 327). The worst
paths through the ECO's gates (``make eco-path-report``) are run 015's:
+233.0 ps setup at SS into ``drop_count[0]``, +70.3 ps hold at FF at
``symbol_count[0]``, and ``ahb_hrdata[1]`` with +701.8 ps. The layer report
gives the same 25 drawn layers and the same via and cell counts as run 015.

``make check-views`` read back the views of release 1.0 with a largest
difference of 0.60 ps in any slack or arc, and those of revision 2 with
0.74 ps, against a 2 ps tolerance.

Run 015's layout files were made on another machine and were not kept, so
the layouts of this run were not compared with them byte for byte; their
figures are equal. The files of this run:

::

    fa34e2eeac78114cf3183980f9810628a9b59b6ce3ee7bc840706170bca1e88b  build/final/sawatch_pnc.def
    23e431b463edd9197bc39959345a6c482395d22652a4edcf23bb5e363ccebf00  build/final/sawatch_pnc.gds
    d3a110b56df78ff3bc95985a5b7a5fe9311323b8b79b28172eef1b85444ae2c2  build/eco1/final/sawatch_pnc.def
    6fda13f86cc252f7ad6cb0bdd0c7beb79e6ff289e326734f55a4c282461d6b0f  build/eco1/final/sawatch_pnc.gds

.. image:: 015-eco1.png
   :width: 480

The picture is run 015's, of the same ECO layout.

DRC of the windows that the ECO changed
---------------------------------------

Sign-off runs the DRC deck on 72 of the die's 360 windows of about 10 um, and
``--seed`` draws others. On this build, 18 further draws ran on the ECO
layout, each as ``signoff run signoff/sawatch_pnc_eco1.toml --only drc --seed
N -j J --out DIR`` for seeds 2 to 19 (seeds 2 to 7 one after the other with
J = 4 beside the release run, then three at a time with J = 5). Each passed
with no judged marker (20,940 to 22,761 markers in the 12 or 13 rules that
stock blocks break too).

``make eco-drc-windows`` (``eco/drc_windows.py``, commit 1c45dfb, after this
run's commit) finds the windows that the ECO changed, by comparing release
1.0's GDS with the ECO's, and the window that each file of a draw holds. It
ran on this build with the sign-off run's draw and the 18 further ones:

::

    Grid: 24 x 15 windows of 9.954 x 9.954 um
    Changed windows: 20, of which 3 hold an added cell
    Draw build/signoff/sawatch_pnc_eco1/drc: 72 windows, 6 changed, 1 with an added cell
    Draw .../seed2/drc: 72 windows, 8 changed, 0 with an added cell
    Draw .../seed3/drc: 72 windows, 10 changed, 2 with an added cell
    ...
    Draw .../seed19/drc: 72 windows, 9 changed, 1 with an added cell
    All draws: 244 windows, 20 of 20 changed, 3 of 3 with an added cell
    Windows of the die that no draw checked: 116 of 360

Every window that the ECO changed, the three that hold its 20 gates among
them, has been through the deck at least once and was clean: the sign-off
run's own draw and seeds 2 to 7 had already reached all 20. A changed window
is one that a changed wire, an added or removed via, or an added or removed
cell (fillers included) touches. The script failed, as it should, on a draw
folder with no window files and on two equal layouts.

The draws do not spread evenly. After seven draws 195 windows had been
checked, after 16 draws 234, and after 19 draws 244. Of the 116 windows that
no draw reached, 107 lie in the bottom eight rows of windows (up to 80 um),
the rows of the seven SRAMs (84 um tall): 87 of them overlap an SRAM, and ten
lie in the filler strip west of bank 0. Of the other nine, four lie at the
east edge, two in the top row and three in row 12. The map below gives
the checked windows as ``#``, with row 14 at the top and the west edge on the
left:

::

    14 .###.###################
    13 #######################.
    12 #####.##########..#####.
    11 #######################.
    10 #######################.
     9 ########################
     8 ########################
     7 ###..#.###....##.....##.
     6 ..#.#..###.#..####.#....
     5 ..#....###.##.###....#..
     4 #..#..###.....##...#..#.
     3 ..#..######.#######..#..
     2 .##..#####.#.####.#.....
     1 #......##.....###....#..
     0 .#.##.##..#....##.#.....

The default draws of the two configurations in this run picked the same 72
windows. Outside the 20 changed windows the ECO layout is release 1.0's, so
these draws are also draws of release 1.0's layout there.
