Runs 011 and 012: the strip west of bank 0
==========================================

The final layout leaves a strip 24 um wide between the west core edge and
bank 0, from the bottom of the core up to about 70 um, with no logic in it:
1,610 um2 of taps and filler, 4.7% of the core. The specification said that
the input stage takes the west strip. These two runs looked for the cause and
for a floorplan that uses the strip. Both started from commit f304d13 with one
setting changed, and both were judged at placement, since neither gained
enough there to be routed.

Cause
-----

The strip is left by ``west_strip`` (24 um) in ``flow/settings.tcl``, where
the bank row starts. Nothing in the netlist pulls cells into it:

* Bank 0 is mirrored so that its pins face east into the channel that it
  shares with bank 1. Its west side, which faces the strip, has no pins.
* The detector pins were placed at 104 to 113 um on the west edge, above the
  bank row, and the input stage and the writer sit beside them.
* No blockage keeps cells out. Rows and taps cover the strip. Global placement
  packs cells to a density of 62%, while the movable cells fill 43.7% of the
  free core. About a third of the free core therefore stays empty, and the
  placer leaves it where the pull of pins and nets is weakest, which is the
  south-west corner.

.. image:: 011-baseline.png

Run 011: bank row at the west core edge
---------------------------------------

``west_strip`` was set to the macro halo, 1.08 um, so that bank 0 stands
against the west core edge and the two gaps between the bank pairs widen by
11.5 um each. The strip disappeared, and an empty area of about the same size
opened in the north-west corner above bank 0, far from the detector pins that
the pin placer moved down to the logic. Wires grew and the placed setup slack
fell.

.. image:: 011-bank-row-west.png

Run 012: detector pins beside the strip
---------------------------------------

With the bank row as built, the detector pins were held to the west edge
between 10 um and the top of the bank row. The pin placer put them at the top
of that range (79 to 86 um), as close to the logic as allowed, and the strip
stayed empty. The input stage moved 25 um down, away from the correlator, and
setup missed by 9 ps after placement repair.

.. image:: 011-pins-beside-strip.png

Figures
-------

All three at the same netlist, placement density and thread count. The first
column is the layout of run 010.

.. list-table::
   :header-rows: 1

   * - 
     - As built
     - Run 011
     - Run 012
   * - Wire length after global placement (HPWL, um)
     - 275,400
     - 283,690
     - 274,111
   * - Global placement WNS / TNS (ps)
     - -160.7 / -48,516
     - -113.9 / -28,528
     - -123.8 / -15,938
   * - Wire length after detailed placement (HPWL, um)
     - 290,131
     - 298,013
     - 288,043
   * - Placed setup WNS / TNS after repair (ps)
     - +18.4 / 0
     - +12.7 / 0
     - -9.4 / -55
   * - Placed hold WNS (ps)
     - +24.3
     - +24.2
     - +28.0
   * - Logic in the strip beside bank 0 (um2)
     - 0
     - no strip; 33 um2 in the 24 x 39 um corner above bank 0
     - 0

Global placement slack is an estimate before repair and moves by tens of ps
between similar runs, so it decided nothing here. What counts is the slack and
wire length after repair: run 011 lengthened the wires by 2.7% and lost 5.7 ps
of setup, and run 012 missed setup.

Decision
--------

The floorplan stays as built, and the specification now describes the strip
as free area and gives the reason. Neither run was carried further.
