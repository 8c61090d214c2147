Run 021: the grade's die margin holds release 1.1's port wiring
================================================================

In run 019 the 1.2 GHz grade signed off, but its abstract failed the project's
check against release 1.1's: 188 shapes on M2 to M7 in the 2.16 um die margin,
34.7 um2, lay outside release 1.1's obstructions, because the grade's router
used the margin in other places than release 1.1's router had. Three layouts
with routing blockages in the margin did not close it (run 019's record).
This run copies release 1.1's own margin wiring instead, and keeps the
grade's router out of the margin.

The layout was built with the scripts of commit 160c359 and its views with
those of commit fd1e4a1, in the working build, and signed off with
``make signoff-grade SIGNOFF_FLAGS="-j 8 --record"``, which renewed the
grade's rows of ``runs/signoff.csv`` (commit 1060388).

.. image:: 021-grade-margin.png
   :width: 480

The method
----------

``scripts/margin_wires.py`` lists the routing of every port net of release
1.1's final DEF, one path element a line (``make grade-margin-wires`` writes
``build/g1200/margin_wires.txt``: 2,128 elements of 246 port nets; the
port ``ahb_htrans[0]``, which nothing reads, has no wire). Two named steps of
the grade's settings then run ``flow/margin_copy.tcl``:

* Before global routing, each port's pin is replaced by the end, inside the
  core, of release 1.1's wire that crosses the core edge. That wire is cut
  back or lengthened to end on the nearest track of the layer below it (above
  it on M2) whose end cap stays 50 nm inside the core, and the end cap is the
  new pin. The margin is blocked on M2 to M7, supply nets excepted, with
  blockages that count as wires of the layer's least width.
* After detailed routing, the blockages are removed, each port gets its pin
  back, and release 1.1's path elements in the margin, 1,040 of them, are
  added to the port nets. A via or patch is copied where its point lies
  outside the core, a wire where one of its ends does, so the margin holds
  release 1.1's metal and no other.

Trials on a copy of the grade's clock-tree stage, routed in seconds each,
settled the details:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - What followed
   * - Blockages as drawn, pins as the whole inner part of the released
       wires, cut back to 0.5 um inside the core
     - The router found 3 SRAM pins that it could enter only through a
       blockage and left 377 violations after 12 rounds. After the copy: 9
       violations (shorts at the lowest output pin of banks 1, 3 and 5 and of
       the table, and one minimum area) and 393 faults of wiring.
     - The blockages are wide metal to the router, which keeps 72 nm from
       them, and the SRAMs' lowest pins lie 48 nm above the core edge. The
       pins' ends faced the blockages at the line-end spacing.
   * - Blockages of the least width, pins ending 80 nm inside the core
     - The route converged to 1 violation; after the copy 3 minimum-area
       violations and 100 faults of wiring.
     - A via whose point lay inside the core but whose metal reached 5 nm
       into the margin was copied without the wire that it joined, and two
       upright wires wholly in the east margin were cut as if they crossed
       the core edge.
   * - Elements copied by their points, only wires with one end inside the
       core cut, pins on the end cap at a track
     - 0 router violations after the copy, 16 faults of wiring
     - Kept
   * - The abstract of this layout, merged as released
     - 53 of 54 comparisons passed; M5 had 0.0047 um2 in two places outside
       release 1.1's obstructions
     - The merge grows each shape and closes gaps, so a copied margin wire
       merged with the grade's own core wires beside it. The grade's
       abstract takes its obstructions on M1 to M7 outside the core from the
       unmerged shapes (commit fd1e4a1).

While routing, the router counts one violation that it cannot mend, the pin
of ``ahb_htrans[0]`` under the M5 blockage, and ends with "1 violations are
left"; the check after the copy finds none. The 16 faults of wiring that the
router's ``check_wiring`` lists are 8 pairs of an overlap and a dead end: at
8 ports the router set its via beside the copied wire's end rather than on
it, so its wire and the copied one overlap on one track just inside the core
edge. The metal is joined, and sign-off's ``routing`` and ``lvs`` find no
open.

Results
-------

::

    make check-lef-dropin
    PASS  margin obstructions M1: 8 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M2: 84 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M3: 184 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M4: 256 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M5: 151 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M6: 5 rectangles outside the core, all inside the reference's
    PASS  margin obstructions M7: 2 rectangles outside the core, all inside the reference's
    check-lef-dropin: all 54 comparisons passed
    check-views: all 45 comparisons passed

The wires in the margin, measured on the final databases:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.1 (um2)
     - Grade, run 019 (um2)
     - Grade, this run (um2)
     - This run outside release 1.1's wires (um2)
   * - M2
     - 2.56
     - 2.65
     - 2.56
     - 0
   * - M3
     - 3.33
     - 3.30
     - 3.30
     - 0
   * - M4
     - 9.18
     - 11.46
     - 5.39
     - 0
   * - M5
     - 2.57
     - 2.44
     - 2.54
     - 0
   * - M6
     - 0.99
     - 0.61
     - 0.39
     - 0
   * - M7
     - 0.13
     - 0.13
     - 0.13
     - 0

Release 1.1's router had also run seven internal nets through the margin,
long M4 runs below the bank row among them. The grade's margin has none.

::

    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=41.435 ... setup_slack_ns=0.02548 hold_slack_ns=0.006547 ...
    SIGNOFF PASS sawatch_pnc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All six own checks passed. The layout differs from run 019's from global
routing on: the clock-tree stage's DEF is byte for byte run 020's, and repair
at global routing saw the pins at their new ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - This run
   * - Setup at SS (TT, FF)
     - +25.5 ps (+140.3, +193.7)
     - +25.5 ps (+141.7, +195.1), TNS 0
   * - Hold at SS, FF
     - +21.3 ps, +8.5 ps
     - +21.0 ps, +6.5 ps
   * - Worst hold path at FF
     - ``g_lane[0].u_lane.tap[14]`` to the next tap register
     - ``u_symbuf.write_data[180]`` into bank 4's write data, against the
       macro's 50 ps hold time (estimate)
   * - ``shift`` setup at SS
     - +383 ps
     - +381.3 ps
   * - ``clk`` insertion at SS, TT, FF
     - 231.3, 171.3, 138.2 ps
     - 231.2, 171.4, 138.3 ps
   * - ``hclk`` insertion at SS, TT, FF
     - 128.9, 93.1, 73.7 ps
     - 129.5, 93.5, 73.9 ps
   * - Clock skew, port registers from the mean
     - 21.8 ps, 11.1 ps
     - 22.9 ps, 12.3 ps
   * - SLVT cells
     - 5.96%
     - 5.92% (3,505 of 59,244)
   * - Utilization at the floorplan, final
     - 54.59%, 54.56%
     - 54.59%, 54.56%
   * - Leakage of the cells at SS, FF
     - 0.487 mW, 0.041 mW
     - 0.487 mW, 0.041 mW
   * - Full load, idle (cells), idle share
     - 17.73 mW, 2.34 mW, 13.18%
     - 17.74 mW, 2.34 mW, 13.18%
   * - Sign-off power
     - 41.43 mW
     - 41.435 mW
   * - Static drop on VDD, VSS
     - 1.00%, 1.08%
     - 1.00%, 1.08% (6.79 mV)
   * - Wire length
     - 337,811 um
     - 337,907 um
   * - Latency
     - 32 cycles
     - 32 cycles

The enable of every unit's root clock gate keeps 191 ps (correlator) to
384 ps (output stage) of setup slack at SS, and the worst 100 setup paths
fall into the same classes as in run 019: logic depth in the angle unit
(+25.1 ps), the lanes and the tap generator (``make grade-path-report``).

Not checked here: DRC is judged on sign-off's default draw of 72 windows,
whose windows at the die edge were not counted; the release run adds three
draws. The SRAM figures rest on the typical-only macro view.
