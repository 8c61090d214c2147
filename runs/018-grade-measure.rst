Run 018: the 1.2 GHz grade measured on the released floorplan
==============================================================

Before any change for the faster clock, revision 2 with the grade's gap limit
was synthesized at 833 ps with the released synthesis script and placed on the
released floorplan with the released layout settings, at commit a1b87d9. The
layout was then carried through routing and a first sign-off
(``signoff/sawatch_pnc_1200.toml``) to see where the worst paths end up.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 at 941 ps
     - Grade at 833 ps
   * - Cells
     - 52,061
     - 53,888
   * - Registers
     - 10,545
     - 10,545
   * - RVT, LVT and SLVT cells
     - 43,152, 8,272, 501
     - 42,701, 10,433, 754
   * - SLVT share
     - 1.0%
     - 1.4%

Synthesis states the 833 ps clock met by its estimate of the layout, with
1 ps to spare. It builds about 8% fewer full-adder cells than at 941 ps and
more AND-OR and XOR gates in their place, and moves about 2,200 cells from
RVT to LVT.

Placement
---------

Placed with ideal clocks, the worst setup slack is +15.6 ps and no endpoint
fails. After placement repair 5.17% of the standard cells are SLVT, against
4.16% in release 1.0's placed layout. The worst 100 ``clk`` setup paths,
summed by end unit and cause by ``scripts/worst_paths.py --classes`` from the
report of ``flow/stage_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - End unit
     - Cause
     - Paths
     - Worst slack (ps)
     - Mean depth
     - Mean logic (ps)
   * - phase history
     - fan-out
     - 2
     - 15.6
     - 15.5
     - 661.3
   * - tap generator
     - logic depth
     - 67
     - 20.0
     - 18.3
     - 670.3
   * - PT-RS correlator
     - logic depth
     - 4
     - 26.9
     - 18.8
     - 671.3
   * - tap generator
     - fan-out
     - 9
     - 27.1
     - 17.2
     - 674.7
   * - phase history
     - logic depth
     - 3
     - 28.8
     - 16.7
     - 644.6
   * - angle
     - logic depth
     - 10
     - 30.2
     - 21.2
     - 657.2
   * - input stage
     - detector port budget
     - 1
     - 32.5
     - 7.0
     - 274.1
   * - lane 0
     - fan-out
     - 1
     - 37.3
     - 14.0
     - 661.4
   * - lane 1
     - fan-out and logic depth
     - 3
     - 37.4
     - 15.7
     - 648.3

Wires take under 10 ps of any of these paths, and no path starts or ends at
an SRAM. The "fan-out" paths have one driver of 17 to 23 loads that takes more
than 60 ps, inside a path of 14 to 16 levels. The worst path runs from the
phase history's track distance through the carry of the forward phase
(``u_phase.track_distance[2]`` to ``u_phase.carry_forward[15]``, 15 levels,
665 ps of logic after 79 ps of clock-to-output). The tap generator's paths run
from the table's read data through the sine and cosine products. No class had
a gap to close at placement.

Route and first sign-off
------------------------

The released clock tree, routing and ECO scripts took the layout to a routed
database with no router marker, at +17.7 ps of setup at SS and +7.0 ps of hold
at FF by the layout's own extraction. After routing, the worst paths keep the
same classes, and their capture clocks arrive 20 to 40 ps before their launch
clocks, counting the derates and the removed pessimism. Sign-off gave:

::

    PASS  slack        36 of 36 items passed, 200 s
    FAIL  frozen       5 of 7 items passed, 198 s
            fail pins: 198 changes: ahb_haddr[0] (was M5 218.88 149.226 218.904 149.31, is M5 218.976 ...
            fail pin_order: 14 changes: ahb_hrdata[0] (was top edge after hclk, is top edge after scan_en), ...
    figures: ... power_mw=41.221 period_ns=0.833 setup_slack_ns=0.026519 hold_slack_ns=0.006107 ...
    SIGNOFF FAIL sawatch_pnc_1200 (not signed off): 28 passed; failed: frozen, record

Every other check passed, and all six own checks passed, with an idle share
of 12.77% at 1.2 GHz and 5.70% SLVT cells. The failure is the drop-in: the
pin placer spreads each group by the netlist, so 198 of the 247 signal pins
moved by up to a few tracks and 14 changed order, while the M8 and M9 straps
and the outline held. The record check failed because the grade had no row
yet.

Plan
----

* Copy every signal pin from release 1.0's pin stage, which release 1.1 kept,
  in place of placing pins (``flow/pins_copy.tcl``), and sign off again
  (run 019).
* Keep the released placement, clock tree and repair settings while the
  routed slack holds. Useful skew on the tap generator's and the angle
  unit's endpoints, then SLVT on those cones, then cloning of the tap
  registers, then a pipeline change, stay in reserve in that order.
