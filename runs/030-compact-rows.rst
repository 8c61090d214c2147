Run 030: macro row of the compact derivative
=============================================

Revision 3 was synthesized with scan for the compact derivative's outline,
212.112 x 132.57 um with a core of 207.792 x 128.25 um, and three
arrangements of the macro row were each taken through placement, the clock
tree and global routing in a folder of their own (``make compact-options``,
which sets ``MACRO_ROW`` for each). They were judged without spare-cell
groups, whose dense regions are then taken from the arrangement kept.

Synthesis
---------

::

    51774 synthesized standard cells, 10546 flip-flops
    cells after scan replacement 8383.3 um2, macros 9831.4 um2, 4778 taps 139.3 um2
    floorplan utilization 68.87% (70.02% with the 160 spare-cell groups of run 031)

Arrangements
------------

The row of six banks and the table is 165 um with its four pin channels,
which leaves about 37 um of the core's width for logic beside it. All three
keep the banks as face-to-face pairs with 12 um channels and the table's
pins facing a channel of its own. They differ only in where that width goes.

.. list-table::
   :header-rows: 1

   * - Row
     - ``west``
     - ``east``
     - ``spread``
   * - Logic beside the row
     - one strip of 36.7 um west of bank 0
     - one strip of 36.8 um east of the table
     - two gaps of 21.0 um between the bank pairs
   * - Derived placement density
     - 0.768
     - 0.767
     - 0.758
   * - Wire length after global placement (HPWL)
     - 278,091 um
     - 290,460 um
     - 253,819 um
   * - Wire length after global routing
     - 443,076 um
     - 461,498 um
     - 418,305 um
   * - Tightest area after global routing
     - 109%, 0.2% of the die above 100%
     - 118%, 0.4% above 100%
     - 87%, none above 100%
   * - Overflow after global routing
     - 5 (M6)
     - 0
     - 3 (M6)
   * - Setup WNS at SS, placed, ideal clocks
     - +17.5 ps
     - +8.2 ps
     - +9.6 ps
   * - Setup WNS at SS after global routing and repair
     - +21.7 ps
     - +17.4 ps
     - +20.6 ps
   * - Largest empty square outside halos and channels
     - 3 um
     - 3 um
     - 3 um

The placements (cells grey, macros green, pins light green):

.. list-table::

   * - .. image:: 030-row-west.png
          :width: 300
     - .. image:: 030-row-east.png
          :width: 300
     - .. image:: 030-row-spread.png
          :width: 300

Congestion after global routing, M2 to M4 above and M5 to M7 below, for the
``spread`` row (the other two are ``030-congestion-west.png`` and
``030-congestion-east.png``):

.. image:: 030-congestion-spread.png
   :width: 640

Decision
--------

The ``spread`` row is kept. Its wire is 6% shorter than the west strip's
and 9% shorter than the east strip's, and its global routes have no area
above what detailed routing can fill, where the strips have their tightest
gcells at the mouth of a bank channel (39.9, 13.7 um and 134.5, 10.3 um).
The two gaps take the two lanes: of the cells placed below the top of the
bank row, the gap between banks 1 and 2 holds 6,466 of lane 0 and the gap
between banks 3 and 4 holds 6,432 of lane 1, each beside the banks that its
lane reads (0 to 2 and 3 to 5), with the symbol buffer's bank logic (379
and 393 cells) beside them. The west strip's setup margin at
placement is 8 ps better, but after global routing and repair the two differ
by 1.1 ps, and both are well clear of the target.

All three spread the cells over the whole free area at the derived density,
so none leaves an empty region: the largest empty square is 3 um in each,
where release 1.3 leaves a strip of 23 um west of bank 0.

The spare-cell groups' dense regions (``compact/regions.txt``) were written
from the ``spread`` row's placement by ``scripts/spare_regions.py``:

::

    registers: 406 flip-flops in (173.8, 86.7) to (206.2, 123.1)
    estimator: 1289 flip-flops in (37.5, 113.1) to (178.7, 130.1)
