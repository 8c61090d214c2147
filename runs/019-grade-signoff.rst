Run 019: the 1.2 GHz grade signed off
=====================================

The grade's layout was built again with every signal pin copied from release
1.0's pin stage (``flow/pins_copy.tcl``, commit 2ee181a), and signed off with
``make signoff-grade SIGNOFF_FLAGS="-j 8 --record"``, which added the grade's
rows to ``runs/signoff.csv``. A second build of the same commit in another
folder gave a final DEF with the same SHA-256. Paths, views and the
equivalence proofs of all three netlists came from this layout at commit
4067fe0, which added those targets.

.. image:: 019-grade-1200.png
   :width: 480

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_latency_cycles=32 bench_throughput_res_per_cycle=2 ... power_mw=41.43 period_ns=0.833
             setup_slack_ns=0.025529 hold_slack_ns=0.008471 ...
    SIGNOFF PASS sawatch_pnc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All six own checks passed. ``make grade-equivalence`` proved the synthesized,
the scan-stitched and the final netlist equal to the grade's RTL.

Closure by class
----------------

No class needed a change of its own: the released flow closed each of them
at 833 ps once synthesis had mapped the netlist for that clock (run 018).
The worst 100 setup paths at SS on sign-off's parasitics, from
``make grade-path-report``:

.. list-table::
   :header-rows: 1

   * - End unit
     - Cause
     - Paths
     - Worst slack (ps)
     - Mean depth
     - Mean logic (ps)
     - Mean skew (ps)
   * - angle
     - logic depth
     - 15
     - 24.0
     - 19.8
     - 658.5
     - -12.6
   * - lane 0
     - logic depth and fan-out
     - 19
     - 25.3
     - 16.7
     - 643.9
     - -11.4
   * - tap generator
     - logic depth and fan-out
     - 51
     - 25.8
     - 17.8
     - 656.4
     - -13.9
   * - lane 1
     - logic depth and fan-out
     - 10
     - 26.8
     - 16.3
     - 642.1
     - -11.9
   * - phase history
     - logic depth
     - 4
     - 29.5
     - 17.0
     - 622.9
     - -15.8
   * - PT-RS correlator
     - logic depth
     - 1
     - 33.4
     - 19.0
     - 620.9
     - -36.6

The skew is the capture clock's arrival less the launch clock's, with the
derates and the pessimism removed. This session times the slow corner alone
on sign-off's SPEF and finds the worst path 1.5 ps below sign-off's figure.

.. list-table:: Worst paths of the sign-off reports
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
     - What limits it
   * - ``func`` setup, SS
     - +25.5
     - ``u_angle.vector_point[1][39]`` to ``vector_point[2][43]``, 20
       levels
     - Two CORDIC iterations a cycle (650 ps of logic after 91 ps of
       clock-to-output), with the capture clock 41 ps early by the report
   * - ``func`` setup, SS
     - +25.8
     - ``u_tapgen.table_read_data[43]`` to a sine product, 17 levels
     - The table word through the tap products, one driver of 23 loads
   * - ``func`` setup, SS
     - +26.8
     - ``g_lane[1].u_lane.digit[69]`` through the tap-product adder tree,
       16 levels
     - Logic depth, one driver of 29 loads
   * - ``func`` hold, FF
     - +8.5
     - ``g_lane[0].u_lane.tap[14]`` to the next tap register
     - A direct register-to-register shift, held by the 10 ps hold margin
       of the repair
   * - ``func`` hold, FF, SRAM
     - +9.3
     - ``u_symbuf.write_data[207]`` into bank 4's write data
     - The macro's 50 ps hold time (estimate)
   * - ``shift`` setup, SS
     - +382.8
     - ``hresetn`` to the fabric reset synchronizer
     - The 833 ps bound on the synchronizer's first stage

The enable of every unit's root clock gate has 199 ps (correlator) to 383 ps
(output stage) of setup slack at SS (``gate_paths_SS.txt``). The worst SRAM
paths have 421 ps of setup slack at SS and 9.3 ps of hold slack at FF.

Release 1.1 against the grade
-----------------------------

Release 1.1's figures are those of run 016 (commit cdd56f9), the grade's
those of this run. Power is at each design's own clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (941 ps)
     - Grade (833 ps)
   * - Setup WNS at SS, ``func``
     - +23.2 ps
     - +25.5 ps
   * - Setup TNS at SS
     - 0
     - 0
   * - Hold WNS at FF
     - +7.6 ps
     - +8.5 ps
   * - Synthesized cells
     - 52,061
     - 53,888
   * - Placed cells, sign-off's count
     - 57,432
     - 59,242
   * - Utilization, specification's measure (all cells)
     - 54.04% (55.68%)
     - 54.56% (56.21%)
   * - SLVT share
     - 5.53%
     - 5.96%
   * - Leakage at SS and FF, standard cells
     - 0.384 mW, 0.031 mW
     - 0.487 mW, 0.041 mW
   * - Full-load and idle power, standard cells (own check)
     - 15.08 mW, 1.97 mW
     - 17.73 mW, 2.34 mW
   * - Idle share of full load
     - 13.09%
     - 13.18%
   * - Sign-off power on the workload, macros included
     - 36.19 mW
     - 41.43 mW
   * - IR drop, VDD and VSS
     - 1.05%, 0.88%
     - 1.00%, 1.08%
   * - ``clk`` insertion at SS, TT and FF
     - 257.1, 187.4, 149.1 ps
     - 231.3, 171.3, 138.2 ps
   * - Clock skew, port skew
     - 18.2 ps, 8.2 ps
     - 21.8 ps, 11.1 ps
   * - Latency
     - 32 cycles
     - 32 cycles

The grade's tree is 26 ps shorter at SS, because its root gates and sinks
sit in another placement, and its skew is 3.6 ps larger, within the tree
builder's 25 ps bound. The mean IR drop rose 18% with the current, but the
worst node moved to another lane register cluster and rose less.

Views and the abstract against release 1.1's
--------------------------------------------

``make grade-check-views`` wrote the grade's views and compared them with its
layout: all 45 comparisons passed. The abstract check then held the grade's
abstract to release 1.1's:

::

    PASS  pins ... (29 groups, 249 pins, all equal)
    PASS  core obstruction M1 ... M7: 2.160 2.160 236.736 147.150 present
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

Size, pins, straps, the core obstructions and the margin of M1 are release
1.1's. On M2 to M7 the router used the die margin outside the core in other
places than release 1.1's router did: 188 shapes, 34.7 um2 in all, most of
them beside the detector pins on the west edge (M2 and M4) and within
0.25 um of the core edge on all four sides (M3 and M5). A chip route that is
legal against release 1.1's abstract and runs through the block's margin on
M2 to M7 could meet these wires.

Two layouts tried to keep the grade's routes inside release 1.1's margin
obstructions, each by routing blockages placed at global placement and
removed at the final stage (supply nets excepted, since the rails reach a few
nanometres past the core edge):

.. list-table::
   :header-rows: 1

   * - Blockage
     - Result
   * - M2 and M3 over the whole margin (commit 5eea7d7)
     - Routed clean, setup +22.9 ps and hold +6.0 ps by the layout's own
       extraction. M2 and M3 passed, but the router took M4 to M7 further
       into the margin: 27.1 um2 outside release 1.1's obstructions (14.2 on
       M4, 12.7 on M5, 0.1 on M6 and M7), measured on the abstract with the
       same geometry as the check.
   * - M1 to M7 over the margin, one spacing away from release 1.1's
       obstructions and pins
     - The detailed router left 501 violations (corner spacing, line-end
       keep-out and spacing against the blockages, 371 of them along the
       south edge and 130 at the west pins) and did not close.

A third layout, after the release run and in a working copy that was not
kept, blocked M2 and M3 over the whole margin and M4 to M7 over the south
margin and over the west, east and north margins outside the pin bands.
The detailed router left 22 violations (8 along the south edge, shorts of
M4 wires with the SRAM of bank 1 and with VSS beside it, and 14 at the west
pin band's edges), and extraction stopped on the touching nets. Release
1.1's router had used the south margin beside the bank row to reach the
SRAM pins, so a drop-in layout needs its margin there, and the way to a
contained margin is more likely a fixed copy of release 1.1's margin wires
than blockages.

Neither of the first two was kept (commit 6724fa1). That choice rested on an incomplete
reading of the first check, of which only the M2 and M3 lines had been read
when the blockages were taken out, and its commit message compares 27 um2
with those 12.7 um2. The whole check gives 34.7 um2 without blockages, so the
M2 and M3 blockages had in fact lowered the area outside release 1.1's
obstructions, though not to zero. The released grade is the layout without
blockages, and the miss is listed in the README, the release page, the
integration notes and design review row G5.

Not checked here: the SRAM figures rest on the typical-only macro view; DRC is
judged on sign-off's sample of windows, one draw on this layout; the chip's own
grid at 1.2 GHz.
