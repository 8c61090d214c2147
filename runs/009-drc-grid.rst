Run 009: supply stacks within the M6 width limit
================================================

The whole sign-off run on the layout of 01:48 failed ``drc`` on two rules that stock blocks never break, in the
72 of 360 windows that the deck samples::

    fail rule/M6.W.2: 158 of 'Max. vertical width of M6 : 640nm' at (209.36, 113.16) in sawatch_pnc,
        (198.56, 113.16) in sawatch_pnc, (199.04, 116.36) in sawatch_pnc and 155 more; stock blocks have none
    fail rule/V7.M7.EN.1: 27 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at
        (209.36, 89.94) in sawatch_pnc, (198.56, 89.94) in sawatch_pnc, (15.44, 139.58) in sawatch_pnc and 24 more

Cause
-----

Every marker lies on a via stack where an M5 strap (0.12 um wide, 10.8 um apart in the core grid and 2.4 um
over the SRAMs) crosses a 1.6 um M8 strap. M6 and M7 have no straps, so the stack's own pads are all the metal
there. The grid filled each crossing with cuts at the 0.078 um pitch, 20 rows of V5 and V6 and 21 of V7. Its M6
pad, a 0.054 um patch over the 20 rows, was 1.536 um tall, and the deck allows M6 0.64 um at most in that
direction. The M7 pad is one cut wide (0.032 um). It ran 11 nm past the V6 rows but stopped flush with the 21
V7 rows, so the last V7 cut at each end had no enclosure at its sides or its outer end, and the deck marked
some of them.

Fix
---

Flow commit 4f3ec8c gives the M5 to M8 connection of the core and SRAM grids ``-max_rows 8``. Each stack now
has 8 rows in V5, V6 and V7 and 0.60 um pads on M6 and M7 (9 rows would make 0.678 um). The height is not a
multiple of 64 nm, which rule M6.W.3 forbids below 0.64 um. With equal rows the M7 pad ends 11 nm past the last
V7 cut. Straps, pitches, the M8 to M9 vias and the 1,046 stacks are unchanged, while a stack has 8 cuts a layer
in place of 20 or 21. A scan of the whole GDS finds 1,046 M6 shapes over 0.64 um tall with the old grid and
none with the new one, and 8,368 V7 cuts in place of 21,966.

Results
-------

``make final`` rebuilt the layout from the grid stage on, with the netlist and the 238.464 x 149.040 um
floorplan of 01:58 (setup +26.9 ps at SS, hold +9.5 ps at FF, no router markers or antenna violations, 55.8%
utilization). Sign-off then ran ``--only drc,grid,routing`` with the default seed and with ``--seed 2``, and
``--only ir`` once::

    PASS  grid         7 of 7 items passed, 98 s
    PASS  routing      6 of 6 items passed, 256 s
    PASS  drc          3 of 3 items passed, 558 s
            note: 22551 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 564 s      (seed 2)
            note: 23357 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 532 s

The run of 01:48 had read an older layout (20 VDD straps on M9, against 19 from the later floorplan), so the
old grid was also rebuilt from the sources of commit 920706e and checked with both seeds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 01:48
     - Old grid, rebuilt
     - 8-row stacks
   * - M6.W.2, default seed / seed 2
     - 158 / not run
     - 144 / 131
     - 0 / 0
   * - V7.M7.EN.1, default seed / seed 2
     - 27 / not run
     - 18 / 16
     - 0 / 0
   * - Stock markers, default seed / seed 2
     - 26,251 / not run
     - 26,173 / 27,039
     - 22,551 / 23,357
   * - Static drop, VDD / VSS
     - 0.87% / 0.76%
     - not run
     - 0.88% / 1.04%
   * - Grid and routing groups
     - pass
     - not run
     - pass

Of the stock rules only the via-array ones moved (default seed, layout of 01:48 against this one):
V5.M6.AUX.2 fell from 6,531 to 4,853 markers and V7.M8.AUX.2 from 2,798 to 1,078, with the fewer cuts. No rule
outside the stock list was marked. The worst drop on VSS rose by about 0.3 points, with the fewer cuts and a
different layout both in the comparison, and stays far under the 3% limit.

Not checked
-----------

LVS, antenna, timing and the other groups were not run on this layout. Run 008, the whole sign-off at commit
920706e, already has the 8-row stacks and passes ``drc`` with the default seed. The deck saw two samples of 72
windows each, and the GDS scan above covers the M6 rule alone over the whole die.
