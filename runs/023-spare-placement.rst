Run 023: spare-cell groups on the released floorplan
====================================================

This run placed the first spare-cell groups on release 1.1's floorplan and
took revision 2 around them to a routed layout with the released settings
(commit 339a19e and the working tree before it, in the working build). Each
layout took about 90 s from global placement to the final DEF, so the grid,
the clocking rule and the margin joints were settled on four layouts in a
row, and each change below went into the next. The picture shows the first
placed layout, with its 182 groups in red.

.. image:: 023-spare-placement.png
   :width: 480

Grid
----

The first grid, a square grid of 14 um over the whole core with denser grids
over the register file and counters and the estimator chain, gave 223
groups, 36 of them added afterwards along the bank row's strips, where the
square grid fell on the macros. A staggered grid over the logic band and
columns in each strip between the macros (one on each bank channel's centre
line) gave 182. The fresh review then showed (rows P1 and P4 of the design
review) that the AHB slave lay in no dense region and that a staggered 10 um
grid over the estimator chain left some of its registers with one group in
reach. The final grid gives the register file, counters and AHB slave and
the angle and phase units square 10 um grids over their release 1.1 boxes
widened by 6 um, 197 groups in all.

Clocking of the spare flip-flops
--------------------------------

The first rule clocked each spare flip-flop from the clock net of the
register nearest to it whose clock came straight from any clock gate. Two
faults followed:

* Sign-off's ``equiv`` could not decide the next state of 67 spare
  flip-flops, and the verdict was ``SIGNOFF FAIL`` (28 passed, ``equiv`` and
  the not yet recorded ``record`` failed). All 67 hung on gates that
  synthesis inferred for a register's enable (``u_tapgen.clockgate$_146``
  and the like). The 115 on the units' root gates (``u_writer.u_cg.u_icg``
  and the like) were decided.
* The spare-cell check failed its clock item on 6 flip-flops near the
  boundary of ``clk`` and ``hclk`` (``spare_083`` to ``spare_101``), whose
  own nearest register at global placement was in the other domain than the
  register nearest to their group after legalization.

::

    error registers: 67 of 10707 registers' next states are undecided: spare_009_flop, ...
    FAIL  spare flop clocks: 176 of 182 on gated leaves (clk 162, hclk 14, 79 clock gates)
          spare_083_flop: gated from clk by u_out.u_cg.u_icg, nearest functional flop u_cdc.request_data[39]$_DFFE_PP_ is on hclk

Each spare flip-flop now takes a branch of a root clock gate, whose unit's
clock it follows, in the domain of most registers within 15 um of its
group's centre, and the check judges the same rule. A branch of an inferred
gate would also have clocked the spare only when its register bank loads
(row P5).

Margin joints
-------------

The 1.2 GHz grade's layout has 16 faults in the router's own wiring check: at
8 ports an overlap and a dead end. The router reached the moved pin from the
track between the pin and the core edge (the north pins sit on M2 track
147.069, where M4 has no track, and the west pins on M3 track 2.241, where the
router came down track 2.205) and drew a stub of 15 to 36 nm back to the pin
centre. Once the pin is put back, the stub ends in nothing, and the copied
wire, which starts at the same point, covers it. Of the 246 ports, 81 got the
via on the pin, 157 were reached from the core side and these 8 from the edge
side. With ``margin_join_ends``, which only the spare-cell base sets, the
stub is dropped and the copied wire starts at the router's via. On a copy of
the grade's clock-tree stage this left 0 faults and the same 1,040 margin
elements, and the grade's own final DEF keeps its SHA-256 with the setting
off. On the spare-cell base 6 copied wires were joined so, and the wiring
check lists 0 faults.

Against release 1.1's placed layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First spare layout (182 groups)
     - Final spare layout (197 groups, run 024)
   * - Worst setup at placement (estimates, ideal clocks)
     - +24.1 ps, lane 0
     - +11.8 ps, angle unit
     - +9.7 ps, phase history
   * - Worst setup at global route
     - +15.6 ps, angle unit
     - +15.6 ps, tap generator
     - +24.8 ps, lane 0
   * - Global route overflow after its extra rounds
     - 0
     - 0
     - 1 track on M6 over bank 1
   * - Global route wire, use of the tracks
     - 439,062 um, 13.4%
     - 453,954 um, 14.5%
     - 481,000 um, 15.8%
   * - ``clk`` tree, latency and skew by the tree builder
     - 273.9 to 289.5 ps, 15.6 ps
     - 262.0 to 278.9 ps, 16.9 ps
     - 281.5 to 295.6 ps, 14.1 ps

The worst 100 setup paths keep release 1.1's classes: logic depth in the
angle unit, the tap generator, both lanes and the phase history, and a few
lane and tap-generator paths with a driver of more than 16 loads. No wire,
SRAM or clock-gate class appears, so no group lies on a critical cone's path
and none was moved. The margin is blocked on M2 to M7 while routing, so the
spare layouts have 5% fewer tracks, and their use reads higher.

The placer put more logic into the bank row than in release 1.1: 6,127 cells
in the gap between banks 1 and 2 (release 1.1: 5,266) and 2,327 in the west
strip (688), against fewer in the gap between banks 3 and 4 (4,145 against
5,592). Lane 0's nets from the gap between banks 1 and 2 cross bank 1 on M6,
where global routing leaves one track of overflow, which detailed routing
resolved with 0 violations.

Not done
--------

No placement or routing setting was changed for the spare layouts. The
overflow over bank 1 was not worked on, because detailed routing, sign-off's
``routing`` and ``drc`` and the wiring check pass.
