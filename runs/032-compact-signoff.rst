Run 032: sign-off of the compact derivative
===========================================

The compact derivative, revision 3 laid out anew at 941 ps with 161 groups
of spare cells in the locked outline of 212.112 x 132.57 um, was built in
the working build with the layout scripts of commit 58179e2, the last commit
that changed them. It was signed off with ``make signoff-compact
SIGNOFF_FLAGS="-j 10 --record"``, which ran ``signoff run
signoff/sawatch_pnc_compact.toml -j 10 --record``, wrote the derivative's
rows of ``runs/signoff.csv`` and then ran its own checks. Every layout stage
reported its inputs unchanged. The commits up to 2a7ea22, the head when the
figures were read, change no input of a layout stage, so 2a7ea22 builds the
same layout. ``make compact-check-views`` ran on the same layout beside the
sign-off. The drop maps are ``scripts/ir_map.py`` on sign-off's voltages.

.. image:: 032-compact-signoff.png
   :width: 480

The picture (``make compact-picture``) shows the final layout's cells in
blue, the seven macros in grey and the 161 spare-cell groups in red. The
two lanes fill the gaps between the bank pairs, and the denser grid over the
register file stands at the east end of the band above the row.

Results
-------

::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  ir           2 of 2 items passed, 1000 s
            note: static, with ideal supplies: VDD at the 224 points of power.sources; VSS at the 224 points of power.sources
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sawatch_pnc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  check-scan
    PASS  check-reset-x
    PASS  check-cell-mix
    PASS  check-utilization
    PASS  check-power
    PASS  check-latency
    PASS  spare-cells-check
    PASS  wiring-check
    PASS  check-layout

From the report (``build/signoff/sawatch_pnc_compact/report.json``) and the
drop maps:

::

    equiv  registers  10697 of 10697 registers' next states proved equal to the synthesised netlist
    ir     drop/VDD   0.5481 % (at most 3), 3.45 mV at clkbuf_leaf_23_clk (7.668, 100.71)
    ir     drop/VSS   0.56286 % (at most 3), 3.55 mV at clkbuf_leaf_14_u_writer__01856_ (42.228, 103.14)
    goals  ir_drop_pct  0.56286 (at most 1.5)
    ir_map: VDD worst drop 0.548% at (7.7, 100.7) um, 277682 pins, red at 1.5%
    ir_map: VSS worst drop 0.563% at (42.2, 103.1) um, 277682 pins, red at 1.5%

The worst paths that sign-off names:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, ``func`` SS
     - +25.4 ps
     - ``u_tapgen.rotate_point[0][36]`` to ``rotate_point[1][35]``, the tap
       generator's rotation step, as in releases 1.3 and 1.4
   * - Hold, ``func`` FF
     - +5.0 ps
     - ``u_symbuf.write_data[234]`` into bank 4's write data, against the
       SRAM view's estimated hold time
   * - Setup, ``shift`` SS
     - +510.2 ps
     - ``hresetn`` to the fabric reset synchronizer's first stage

The spare-cell check passed all 9 items on the final layout:

::

    PASS  groups: 161 of 161 complete, each exactly the mix of 17 cells and all FIXED, 0 spare cells outside a group
    PASS  spare flop clocks: 161 of 161 on leaves of root clock gates (clk 157, hclk 4, 13 gates), ...
    PASS  spare flop scan: 161 of 161 on chains whose flops share their domain, SE from scan_en
    PASS  spare flops per root gate: 13 of 13 root clock gates of clk and hclk with at least 2 spare flops on their
          own branch, least 2 at u_cdc.u_cg.u_icg
    PASS  reach: 57101 of 57101 cells within 15.0 um of a complete group's centre, worst 14.36 um
    PASS  dense reach: 406 of 406 register-file and counter flops with at least 4 complete groups within 15.0 um
    PASS  dense reach estimator: 1289 of 1289 estimator-chain flops with at least 4 complete groups within 15.0 um
    PASS  ECO 1 mapping: 20 of 20 gates on distinct spare cells (22 of 22 cells), ...

The views check passed, with the spare-cell list and the feed points of
sign-off's drop analysis both equal to those written anew from the final
layout:

::

    check-views: all 45 comparisons passed
    check-spare-cells: all 9 comparisons passed
    PASS  spare-cell list: 2737 cells, equal to the final layout's
    PASS  feed points: signoff/sawatch_pnc_compact.feed.toml equal to those of the final layout's supply pins

Global routing left 4 tracks of overflow on M6, with the tightest area at
97% of what detailed routing can fill. Detailed routing ended with 0
violations, and the router's wiring check lists 0 faults.

The placement density takes 6% of the cell area for the buffers and sizing
that placement, the tree and repair add (design review M3). The global
placement log gives 8,523 um2 of cells, 308 um2 of spare cells and 511 um2
for that growth over 12,056 um2 of free area, a target of 0.805. The final
layout grew by 535 um2, 6.3% of those cells, so about 0.028 of the margin
of 0.03 is left.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of run 028. Its utilization is run 024's,
on the same cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 028)
     - Release 1.5 (run 032)
   * - Die
     - 238.896 x 149.310 um, 35,669.6 um2
     - 212.112 x 132.570 um, 28,119.7 um2 (21.2% less)
   * - Utilization at the floorplan, final, final with spares
     - 54.10%, 54.10%, 55.20%
     - 68.87%, 68.79%, 69.94%
   * - Wire
     - 370,649 um
     - 316,521 um
   * - WNS at SS, TNS
     - +45.1 ps, 0
     - +25.4 ps, 0
   * - Hold at FF
     - +5.2 ps
     - +5.0 ps
   * - Static IR drop at SS, VDD and VSS
     - 1.30%, 1.09% (every M9 strap fed over its length)
     - 0.55%, 0.56% (fed at most 25.6 um apart)
   * - Full-load and idle standard-cell power, idle share
     - 15.942 and 2.076 mW, 13.03%
     - 15.309 and 2.071 mW, 13.52%
   * - Sign-off's workload power, macros included
     - 36.91 mW
     - 36.40 mW
   * - Leakage at SS (sign-off), standard cells at SS and FF (views)
     - 1.44 mW; 0.451 and 0.038 mW
     - 1.35 mW; 0.394 and 0.032 mW
   * - ``clk`` and ``hclk`` insertion at SS
     - 265.3 ps, 128.4 ps
     - 230.4 ps, 116.6 ps
   * - Clock skew, port registers from the mean
     - 21.5 ps, 9.9 ps
     - 15.2 ps, 7.9 ps
   * - SLVT cells, without and with spares
     - 6.81%, 6.43%
     - 4.71%, 4.50%
   * - Spare groups
     - 197 (3,349 cells), 15 cells in use
     - 161 (2,737 cells), none in use
   * - Chains 0 to 6, chain 7
     - 1,486 or 1,487, 336
     - 1,482 or 1,483, 331
   * - Latency
     - 32 cycles
     - 32 cycles

The derivative's wire is 14.6% shorter in the smaller die, with the lanes
beside the banks that they read (run 030), and it has fewer SLVT cells,
which leak less. The idle share rose, because full-load power fell and idle
power did not. The setup margin at SS is 19.7 ps less than release 1.4's, on
the same path class. A trial layout of commit 39a0c06 routed with +46.8 ps
in the layout tool's timing, and the final layout, placed again with the
changes below, has +20.5 ps there (``build/compact/layout/reports/final.txt``).
The difference was not traced further.

Burn-down
---------

The first sign-off, ``make signoff-compact SIGNOFF_FLAGS="-j 10"``, ran on
the layout of run 031 (160 groups, with the pins and placement density that
came before commits 4ba8f4b and 39a0c06) and failed:

::

    ERROR equiv        5 of 6 items passed
            error registers: 1 of 10695 registers' next states are undecided: spare_063_flop
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sawatch_pnc_compact: run once with --record, and commit it
    SIGNOFF FAIL sawatch_pnc_compact (not signed off): 27 passed; failed: equiv, record
    FAIL  chain 6: the pattern never emerged at scan_out[6] in 1739 cycles (first known bit at cycle None)

``check-reset-x``, ``check-cell-mix`` and ``check-utilization`` passed.
The run was stopped during ``check-power`` (exit status 143), so the other
five own checks did not run on that layout.

The equivalence and scan failures had one cause. The root-gate rule gave
every root clock gate at least two spare flip-flops, the table's SRAM gate
among them. That gate holds its test enable low, because the SRAM must not
be clocked in shift, so the two spare flip-flops behind it were not clocked
in shift and chain 6 stopped there. Commit 861288f lets the rule take only
root gates whose test enable comes from ``scan_en`` (13 of 14), makes the
spare-cell check fail a spare flip-flop behind any other gate, and adds
``make spare-cells-shift-selftest``, which moves spare flip-flops behind the
table's gate and sees the ``spare flop clocks`` item fail (design review
L7).

The layout placed again with that rule, the spread pins (M4) and the density
of 0.805 (M3) then failed the spare-cell check on two groups in the table's
channel:

::

    FAIL  spare flop clocks: 158 of 160 on leaves of root clock gates (clk 154, hclk 4, 13 gates), ...
          spare_055_flop: gated from clk by g_lane[1].u_lane.u_cg.u_icg, the flops around its group are on hclk (none in reach)
          spare_056_flop: gated from clk by u_cdc.u_core.u_cg.u_icg, the flops around its group are on hclk (none in reach)

No functional flip-flop lies within 15 um of these groups, and the nearest
``clk`` and ``hclk`` flip-flops lay 0.16 um apart, so legalization decided
the check's answer. With a least count a root gate set, the check now
accepts either domain for such a group (L9). A counter flip-flop at the top
of the macro row had three groups in reach after the new placement, because
the register file's grid row on the table's halo was dropped:

::

    FAIL  dense reach: 405 of 406 register-file and counter flops with at least 4 complete groups within 15.0 um, least 3 at u_cdc.u_core.table_write_data[57]$_DFFE_PP_

Lifting that one row's centres above the halo gave the same failure at
``table_write_data[52]``, because the lifted row fell within a quarter pitch
of the next and was merged with it, so the grid as a whole now starts just
above the halo. Its dense grid
now starts just above the halo, which gives 161 groups (L8). Both are commit
58179e2. Sign-off's drop is taken from feed points at most 25.6 um apart
along every M9 strap (M1, commit 183c670), where the first run fed the
straps over their length.

The record check needs the configuration's rows in ``runs/signoff.csv``, so
run 032 passed ``--record``.

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off
     - Run 032
   * - Sign-off ``equiv``
     - 10,694 of 10,695 next states, ``spare_063_flop`` undecided
     - 10,697 of 10,697
   * - ``check-scan``
     - chain 6 never shifted
     - all eight chains shift at their lengths
   * - Spare flip-flops behind the table's SRAM gate
     - 2
     - 0
   * - Spare groups, spare cells
     - 160, 2,720
     - 161, 2,737
   * - IR drop at SS, VDD and VSS
     - 0.56%, 0.58% over whole straps (run 031)
     - 0.55%, 0.56% at the feed points
   * - Own checks run
     - 4 of 9
     - 9 of 9

Not run
-------

``make compact-equivalence``, the proof of the synthesized, scan-stitched
and final netlists against revision 3's RTL, did not run here; it ran in the
release run (run 033), where all three were EQUIVALENT. Sign-off's ``rtl``
check left 1,104 of 32,864 compare points to 20,000 random cycles. DRC was
judged on sign-off's default draw of 62 of the die's 308 windows, which was
clean; seeds 2 and 3 were drawn later (run 033's record). The SRAM figures are estimates from
the typical-only view. No check measures how the pins spread along an edge
(design review M4), and the floorplan check finds empty squares only, not
empty columns (M5). No change has been made on the derivative's spare cells.
