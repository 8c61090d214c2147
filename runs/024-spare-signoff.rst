Run 024: sign-off of the spare-cell base
========================================

The spare-cell base, revision 2 laid out anew at 941 ps with 197 groups of
spare cells in release 1.1's outline, pins, straps and margin wiring, was
built with the scripts of commit 339a19e in the working build and signed off
with ``signoff run signoff/sawatch_pnc_spare.toml -j 10 --record``, which
wrote its rows of ``runs/signoff.csv`` (commit af728d4). The own checks ran
with ``make spare-own-checks``, the views with ``make spare-check-views``, the
proofs with ``make spare-equivalence`` and the path report with ``make
spare-path-report``, all on the same layout.

.. image:: 024-spare-signoff.png
   :width: 480

The picture (``make spare-picture``) shows the final layout's cells in blue,
the macros in grey and the spare cells in red.

Results
-------

::

    SIGNOFF PASS sawatch_pnc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  check-scan  PASS  check-reset-x  PASS  check-cell-mix  PASS  check-utilization
    PASS  check-power  PASS  check-latency  PASS  spare-cells-check  PASS  wiring-check
    check-views: all 45 comparisons passed
    PASS  spare-cell list: 3349 cells, equal to the final layout's
    check-lef-dropin: all 54 comparisons passed

The line on the spare-cell list compared one list with its own copy: the make
recipe ran the check from the spare build's own make, which wrote the list one
folder deeper, and copied and compared a list that an earlier run of the
check had written on the same layout. Commit b0df24c mended the recipe, and
run 025 compared the list with one written anew.

The spare-cell check passed all 8 items:

::

    PASS  groups: 197 of 197 complete, each exactly the mix of 17 cells and all FIXED, 0 spare cells outside a group
    PASS  ties: 197 of 197 groups with every gate input and flop D on their own tie net, driven by their tie cell's L, and every gate output open
    PASS  spare flop clocks: 197 of 197 on leaves of root clock gates (clk 188, hclk 9, 13 gates), each in the domain of most functional flops around its group
    PASS  spare flop scan: 197 of 197 on chains whose flops share their domain, SE from scan_en
    PASS  reach: 58077 of 58077 cells within 15.0 um of a complete group's centre, worst 14.34 um at u_tapgen._18696_
    PASS  dense reach: 405 of 405 register-file and counter flops with at least 4 complete groups within 15.0 um, least 4 at u_cdc.u_core.cfg_gap_limit[0]$_SDFFE_PN0P_
    PASS  dense reach estimator: 1289 of 1289 estimator-chain flops with at least 4 complete groups within 15.0 um, least 4 at u_angle.normal_valid$_SDFF_PN0_
    PASS  ECO 1 mapping: 20 of 20 gates on distinct spare cells (22 of 22 cells), each within 15.0 um of the middle of what it drives

The synthesized, scan-stitched and final netlists were each proved equal to
revision 2's RTL. The wiring check lists 0 faults.

Against release 1.1
-------------------

Release 1.1's figures are those of run 016, which run 022 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Spare-cell base
   * - Setup at SS (TT, FF), TNS at SS
     - +23.2 ps (+220.8, +284.0), 0
     - +45.1 ps (+222.2, +287.6), 0
   * - Hold at SS, FF
     - +24.2 ps, +7.6 ps
     - +25.7 ps, +5.2 ps
   * - ``shift`` setup at SS
     - +492.1 ps
     - +482.4 ps
   * - Standard cells without spares, spare cells
     - 57,432, none
     - 58,147, 3,349 (197 groups)
   * - Flip-flops behind clock gates
     - 10,276 of 10,545 (97.45%)
     - 10,276 of 10,545 (97.45%), with the 197 spare ones 97.50%
   * - Utilization at the floorplan, final without and with spares
     - 54.10%, 54.04%
     - 54.10%, 54.10%, 55.20%
   * - SLVT cells, without and with spares
     - 5.53%
     - 6.81%, 6.43%
   * - Leakage of the cells at SS, FF
     - 0.384 mW, 0.031 mW
     - 0.451 mW, 0.038 mW
   * - Full load, idle (cells), idle share
     - 15.08 mW, 1.97 mW, 13.09%
     - 15.94 mW, 2.08 mW, 13.03% (spares 0.116 mW and 0.022 mW; 12.98%
       without them)
   * - Sign-off power on the workload, macros included
     - 36.19 mW
     - 36.91 mW
   * - IR drop, VDD and VSS
     - 1.05%, 0.88%
     - 1.30%, 1.09%
   * - ``clk`` insertion at SS, TT, FF
     - 257.1, 187.4, 149.1 ps
     - 265.3, 193.3, 153.6 ps
   * - ``hclk`` insertion at SS, TT, FF
     - 124.9, 90.7, 71.9 ps
     - 128.4, 93.3, 74.0 ps
   * - Clock skew, port registers from the mean
     - 18.2 ps, 8.2 ps
     - 21.5 ps, 9.9 ps
   * - Chains 0 to 6, chain 7
     - 1,459 or 1,460, 327
     - 1,486 or 1,487, 336 (197 spare flip-flops)
   * - Wire
     - 331,248 um
     - 370,491 um
   * - Latency
     - 32 cycles
     - 32 cycles

The base has 1.2% more cells without its spares, and more SLVT cells, because
the placement around the fixed groups is new and the repair sized it anew.
Its setup slack is 21.9 ps better at SS, with the same path classes. The
wire is 12% longer, because the logic spreads around 197 groups and more of
it lies in the bank row, and the drop rose with the wire and the new
placement of the densest registers, both well within 3%.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - What limits it
   * - Setup, ``func`` SS
     - +45.1 ps
     - ``u_tapgen.rotate_point[0][39]`` to ``rotate_point[1][50]``, 22 levels
     - logic depth of the tap generator's rotation step
   * - Setup, ``func`` SS, angle unit
     - +45.7 ps
     - ``u_angle.vector_point[3][23]`` to ``vector_point[4][29]``, 22 levels
     - logic depth of the angle's CORDIC iteration
   * - Setup, ``func`` SS, lane 0
     - +46.2 ps
     - ``g_lane[0].u_lane.part[2][7][9]`` to ``product_imag[2][26]``, 17 levels
     - the tap product's adder tree
   * - Hold, ``func`` FF
     - +5.2 ps
     - ``u_symbuf.write_data[40]`` into bank 1's write data
     - the SRAM's estimated 50 ps hold time
   * - Setup, ``shift`` SS
     - +482.4 ps
     - ``rst_n`` to the core reset synchronizer's first stage
     - the 94 ps reset budget against the 941 ps bound

The worst 100 setup paths, timed in the layout tool on sign-off's parasitics,
fall into logic depth in the angle unit (27, from +39.4 ps), lane 0 (18),
lane 1 (19) and the tap generator (21), and a few paths with a driver of
more than 16 loads. The layout tool reads the angle unit's paths 6 ps worse
than sign-off, because it takes other conditional arcs of the AO331 and
full-adder cells (the views check now times the layout in OpenSTA, as
sign-off does). Every root clock gate's enable has at least 267 ps of slack,
and the worst paths into and out of the SRAMs have at least 522 ps at SS.

Not checked
-----------

DRC was judged on sign-off's one draw of 72 of the die's 360 windows; no
further seed was drawn in this run. The SRAM figures are estimates from the
typical-only view. Global routing left one track of overflow on M6 over bank
1 (the comparison in run 023), which detailed routing resolved.
