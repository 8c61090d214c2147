Run 005: clock tree, routing and ECO
====================================

This run took the placed design of run 004 through the new back-end stages to a filled, routed layout and GDS:
``make final`` from a clean export of flow commit 78c222a, which took 2.5 minutes from synthesis. The back end
took 82 s of it (clock tree 28 s, global route 9 s, detailed route 10 s, ECO 16 s, final timing 8 s, GDS 11 s)
on 6 threads. Sign-off then ran the groups slack, clocks, electrical, placement, macros, grid and routing.

Clock tree
----------

The tree was chosen on the netlist of run 001, with the ``clk`` pin still at the west end of the north edge.
Four trees were built and timed on placement estimates before repair.

.. list-table::
   :header-rows: 1

   * - Buffers and root gates
     - Insertion at SS (ps)
     - Tree skew (ps)
     - Worst ``clk`` setup (ps)
   * - RVT, gates where placement left them
     - 355 to 376
     - 21.6
     - -10.0
   * - RVT, gates beside the clock port
     - 389 to 409
     - 20.3
     - -0.8 (enable of a root gate)
   * - LVT, gates where placement left them
     - 303 to 320
     - 17.4
     - +0.7
   * - LVT, gates beside the clock port
     - 285 to 294
     - 9.6
     - -4.9

LVT buffers take 60 to 100 ps off the insertion. The root gates were then moved beside the clock port, as
planned, so that an idle unit stops its whole subtree. That costs about 5 ps of common path on paths inside the
tap generator, which setup repair recovered. In this run the twelve ``clk`` gates sit in a block at (111 to
117, 145 to 146) um under the centred ``clk`` pin, and the two ``hclk`` gates beside ``hclk``. The SRAM clock
pins stay behind their access gates on the register tree and arrive within 7 ps of the registers' mean
(252.6 ps at SS on extracted wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``hclk``
   * - Tree buffers
     - 801
     - 42
   * - Insertion at SS, tree builder (ps)
     - 270 to 287
     - 123 to 127
   * - Largest slew at a register at SS (ps)
     - 37.6
     - 35.5

Sign-off reads a mean insertion of 255 ps at SS, 20.5 ps of skew, 12.1 ps of port skew against the 30 ps
window, and 28 ps of clock slew at the typical corner against 60 ps. Trunks (568 nets) carry a double-spacing
rule on M5 to M7. The kit offers no wider wire for the cuts there, so the rule widens the spacing alone.

Congestion and layer adjustments
--------------------------------

``make congestion-map`` counts the global routes' guides in each 0.57 um gcell against the tracks of each
layer. The panels are M2, M3 and M4 above and M5, M6 and M7 below, dark blue for empty through yellow to red at
full.

.. image:: 005-congestion.png

.. list-table::
   :header-rows: 1

   * - Layer
     - Mean use
     - 99th percentile
     - Gcells over 80%
     - Tightest gcell
   * - M2
     - 34%
     - 81%
     - 0.64%
     - 135% at (198, 125), lanes
   * - M3
     - 38%
     - 82%
     - 0.97%
     - 120% at (26, 111), input stage
   * - M4
     - 26%
     - 67%
     - 0.09%
     - 101% at (196, 95)
   * - M5
     - 18%
     - 51%
     - 0.00%
     - 93% at (73, 13), bank pair gap
   * - M6
     - 24%
     - 67%
     - 0.03%
     - 90% at (57, 6)
   * - M7
     - 19%
     - 56%
     - 0.00%
     - 79% at (219, 78)

The crowding is on M2 and M3, in the multipliers of the lanes and the tap generator and at the mouths of the bank
channels. M4 to M7 have room. The adjustments are therefore 0.5 on M2, 0.4 on M3, 0.2 on M4 and 0.1 above, which
move long routes off the pin layers. Tried on the netlist before run 004, no adjustment at all gave the same result
at this density: the first detailed-route pass found 3,719 markers against 3,725, both ended clean, both in 5.7 s,
and the wire length differed by 0.05%. Global routing ends with no overflow.

Timing through the stages
-------------------------

Figures are the flow's own, slow corner for setup and the worse corner for hold, on placement estimates, global
routes and then extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
     - Cells and macros (um2)
   * - Placed (run 004)
     - +18
     - +24 (ideal clocks)
     -
     - 18,607
   * - Tree built, before repair
     - -4.7
     - -16.3 (FF)
     -
     -
   * - Clock tree, repaired
     - +24.6
     - +10.0 (FF)
     - 974
     - 18,828
   * - Global route, repaired
     - +21.4
     - +10.1 (FF)
     - 1,070
     - 18,920
   * - Detailed route, extracted
     - +25.6
     - +9.6 (FF)
     -
     - 18,920
   * - After ECO
     - +26.5
     - +12.1 (FF)
     - 1,020
     - 18,997

The router left no markers and ``check_antennas`` found nothing (the kit has no antenna rules). In this commit
the ECO ran whenever hold was under the 10 ps margin, so 9.6 ps at FF started it. It added 1,020 hold buffers,
destroyed the wires of the 5,820 nets that they touched, and the router went from 611 markers to none in six
passes. That shows the ECO path working, but the buffers bought 2.5 ps on ends that already met hold with the
8 ps uncertainty. Run 006 runs the ECO only on a failure.

Sign-off
--------

::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        33 of 36 items passed
            fail setup/shift/SS: -0.39578 ns (at least 0), rst_n to u_core_reset.stage[0]$_DFF_P_/D
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed

In ``func`` setup is +32.9 ps at SS and hold +29.9 ps at SS and +11.9 ps at FF. The only failure is in
``shift``: the reset inputs there get a tenth of the 10 ns shift period, 1.0 ns, as input delay, while their
``set_max_delay`` stays at one core period (941 ps). No layout can meet that, so it goes back to the
constraints.

.. image:: 005-first-route.png

The picture shows M4 to M7 over the seven SRAMs, with the clock trunks and the bank buses over the macros.

Not checked
-----------

DRC, LVS, antennas by sign-off, power and IR drop were not run, and the GDS was not read by the decks. The flow
times SS and FF only; the typical corner is sign-off's.
