Run 034: setup loss of the compact derivative
=============================================

The compact derivative's trial layout of commit 39a0c06 routed with setup
+46.8 ps at SS in the layout tool's timing, and the released layout of
cd80d54 has +20.5 ps there. Between them, 861288f keeps spare flip-flops off
the table's SRAM gate and 58179e2 starts the register file's dense spare grid
above the macro row's halo. No other commit changes an input of a layout
stage.

Both commits were cloned, each into a folder with its own build, and
``make compact-final`` was run in each, two at a time, with the Makefile's
defaults and six threads a layout. Each took about 1.5 minutes from
synthesis. Both builds gave exactly the recorded figures, and the rebuilt DEF
of cd80d54 is equal to the working build's final DEF (same SHA-256). Each
stage's log and report was compared. One experiment followed, cd80d54 with
``spare_dense_lift`` set to 0 in ``compact/settings.tcl``, so that the dense
grid is the trial's and only the spare flip-flops' clocks differ.

Cause
-----

The margin is not lost in placement or in the clock tree. Both layouts
leave the clock tree's repair within 2 ps of each other, and the release is
ahead there. After global routing the trial leads by only 3.2 ps. The gap
opens in the repair that follows global routing. That repair begins by
resizing every cell at once, threshold voltages included, and keeps the
result only if the worst slack does not fall. In the trial the step was kept
and resized 7,362 cells (1,873 up, 102 down and 5,387 to another threshold
voltage), which lifted the worst slack from +16.5 ps to +33.9 ps. In the
release the same step dropped the worst slack from +13.3 ps to +8.1 ps, at
``g_lane[1].u_lane.product_real[1][26]``, so it was taken back whole and the
repair only buffered the worst paths. Detailed routing then added 7.8 ps to
the trial and 4.2 ps to the release.

From the global-route logs:

::

    39a0c06  routed slow: setup WNS 16.5 TNS 0.0, hold WNS 15.3 TNS 0.0 ps
    39a0c06  repaired slow: setup WNS 39.0 TNS 0.0, hold WNS 24.5 TNS 0.0 ps
    cd80d54  routed slow: setup WNS 13.3 TNS 0.0, hold WNS 16.5 TNS 0.0 ps
    cd80d54  repaired slow: setup WNS 16.3 TNS 0.0, hold WNS 24.6 TNS 0.0 ps

The trial's extra margin came from SLVT cells. Its final layout has 9.86%
SLVT cells against the release's 4.50%, with 3,217 SLVT cells more. After
the clock tree the two were level, at 4.35% and 4.51%. The trial's
standard-cell leakage at SS is 0.552 mW against 0.394 mW (40% more), from
the layout tool's power report on the final extracted layouts. The release's
worst path, ``u_tapgen.rotate_point[0][36]`` to ``rotate_point[1][35]``,
runs mostly through LVT cells into an RVT capture flop. The trial times the same
endpoint at +77.2 ps, through SLVT cells into an LVT flop. Only 9 endpoints
lie under 60 ps in the trial, against 320 in the release.

The experiment confirms that the step is kept or dropped on small
differences. With the trial's grid, its layouts through global placement and
its scan chains are identical to the trial's. Only the two spare flip-flops
that the trial put behind the table's SRAM gate differ:

::

    39a0c06  spare flip-flops for u_tapgen.u_table.u_cg.u_icg (clk): spare_062_flop 4.72 um
             from u_out.u_cg.u_icg, spare_057_flop 12.20 um from u_cdc.u_core.u_cg.u_icg
    cd80d54  root clock gate u_tapgen.u_table.u_cg.u_icg is closed in scan shift and takes
             no spare flip-flop

The detailed placements then differ by under 0.3 um for 90% of the cells,
but the tree and the repairs take other turns. The sizing step after global
routing dropped the worst slack from +18.3 ps to +15.0 ps and was taken back,
and the layout ended at +22.0 ps with 4.44% SLVT cells. So the loss follows
whether that one step is kept, not on a cost that the change of 861288f or
58179e2 brings in itself.

The grid change did move the placement. 131 of the groups stand where they
stood, and the 29 groups of the east dense grid (x 167 to 208 um, y 88 to
122 um) became 30 at other rows. In global placement the tap generator,
which lies over that grid, moved by 9.8 um (median) and lane 1 by 13.5 um.
No group lies in the way of a worst path. The cells of the release's worst
path keep 1.5 to 5 um from the nearest group's centre, as they do in the
trial, and lie 65 um apart from cell to cell against 82 um in the trial. The clocks do not
explain the gap either. The worst paths launch at 247.7 ps and capture at
209.7 ps in the release, against 248.7 ps and 209.0 ps in the trial.

Stage by stage
--------------

Setup WNS at SS in the layout tool's timing, from each stage's log. Placement
is timed with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - 39a0c06 (trial)
     - cd80d54 (release)
     - cd80d54, grid not lifted
   * - Global placement, before repair
     - -79.2 ps
     - -134.0 ps
     - -79.2 ps
   * - Detailed placement, after repair
     - +22.1 ps
     - +18.8 ps
     - +21.2 ps
   * - Clock tree built
     - -0.3 ps
     - -15.3 ps
     - -8.5 ps
   * - Clock tree repaired
     - +22.9 ps
     - +24.9 ps
     - +24.4 ps
   * - Global routes
     - +16.5 ps
     - +13.3 ps
     - +18.3 ps
   * - Sizing step after global routing
     - +33.9 ps, kept
     - +8.1 ps, taken back
     - +15.0 ps, taken back
   * - Global routes repaired
     - +39.0 ps
     - +16.3 ps
     - +18.0 ps
   * - Detailed routing (the ECO stage had nothing to mend)
     - +46.8 ps
     - +20.5 ps
     - +22.0 ps
   * - Final hold at FF
     - +7.4 ps
     - +7.7 ps
     - +8.4 ps

Trial against release
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 39a0c06 (trial)
     - cd80d54 (release)
   * - Worst setup path at SS
     - ``g_lane[1].u_lane.digit[106]`` to ``part[2][4][18]``, +46.8 ps
     - ``u_tapgen.rotate_point[0][36]`` to ``rotate_point[1][35]``, +20.5 ps
   * - The other layout's worst endpoint
     - ``rotate_point[1][35]`` at +77.2 ps
     - ``part[2][4][18]`` at +62.7 ps
   * - Data path, launch and capture clock, reconvergence credit
     - 825.6 ps, 248.7 and 209.0 ps, 30.1 ps
     - 849.0 ps, 247.7 and 209.7 ps, 32.0 ps
   * - ``clk`` and ``hclk`` mean insertion at SS
     - 227.5 ps, 131.4 ps
     - 229.0 ps, 117.0 ps
   * - SLVT, LVT and RVT cells, spares included
     - 9.86%, 12.78%, 77.36%
     - 4.50%, 16.72%, 78.78%
   * - Standard-cell leakage at SS and FF
     - 0.552 mW, 0.049 mW
     - 0.394 mW, 0.032 mW
   * - Cells, cell area, design area
     - 64,735, 9,407.2 um2, 19,239 um2
     - 64,686, 9,365.1 um2, 19,196 um2
   * - Hold buffers (clock tree and global routing)
     - 2,123
     - 2,113
   * - Spare groups
     - 160
     - 161
   * - Global-route wire, overflow
     - 422,142 um, 0
     - 423,568 um, 4 (M6)

The experiment's layout has 64,716 cells, 0.407 mW of standard-cell leakage
at SS, and its worst path runs from ``u_tapgen.table_read_data[50]`` to
``cosine_i[1][24]``.

For the low-power build
-----------------------

The low-power build shares this design and outline, so its recovery of
power can only spend the margin that the release holds at 4.5% SLVT cells,
about +20 ps in the layout tool's timing and +25.4 ps at sign-off. The
trial's +46.8 ps is not placement headroom. It comes with about 3,200 more
SLVT cells and 40% more standard-cell leakage, which is what power
recovery would take back first.

The repair after global routing moves thousands of cells to faster threshold
voltages whenever its sizing step is kept, and whether it is kept turned here
on two flip-flops' clock branches. The low-power build's settings should
therefore bound the threshold-voltage swaps in that repair, or recover power
after it. Each of its layouts should be judged by its SLVT share and leakage
as well as its slack, and a setting compared on more than one layout, since
two layouts can land 25 ps apart on small differences alone.

Not checked
-----------

The trial and the experiment were timed only in the layout tool, and neither
was signed off. The spare-cell check was not run on the experiment, whose
grid is the one that 58179e2 replaced because of its dense-reach failure.
Leakage is from the layout tool's power report, and no workload power was
taken. Why the sizing step worsened ``product_real[1][26]`` in the release
was not traced, and no run kept or skipped that step by force.
