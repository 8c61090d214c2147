Run 028: sign-off of ECO 2 (revision 3)
=======================================

ECO 2 was made on the final database of the spare-cell base (run 025's
DEF, SHA-256 ``cd8084d0...``) by ``eco/eco2.tcl`` in the working build and
signed off twice on the same layout (final DEF SHA-256 ``367ff190...``):
``make signoff-eco2 SIGNOFF_FLAGS="-j 10"`` with the own checks, at commit
ef459b5, which failed only the record check because ``runs/signoff.csv`` had
no row for the level yet, and ``signoff run signoff/sawatch_pnc_eco2.toml -j
10 --record`` at commit aca7870, which wrote those rows (committed in
140533c). Both runs read the same final DEF. The script that commit
b38cf78 changed writes one more file beside the layout and gives the same
DEF. The proofs ran with
``make eco2-equivalence``, the spare-cell check's self-test with ``make
eco2-spare-check``, the paths with ``make eco2-path-report`` and the layer
report with ``make eco2-layer-report``, all on the same layout.

.. image:: 028-eco2-nets.png
   :width: 480

The picture (``make eco2-image``) shows the window from (195, 100) to (235,
148) um: cells in blue, spare cells in red, the 15 spare cells in use in
yellow, and the wires of the 40 changed nets coloured by layer (M2 green, M3
orange, M4 magenta). The long M5 and M6 wires are the drop and core reset
nets, which kept their wires and only gained a pin. The flag and counter
logic sits at the bottom, around (218, 110), and the ID gates at the top,
beside the AHB slave's read data buffers.

Results
-------

::

    SIGNOFF PASS sawatch_pnc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       17 of 17 items passed (ports, clock_tree, placement, base_layers, pins, pin_order,
                       outline, and 0 changes on V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9)
    PASS  equiv        6 of 6 items passed (10,718 registers and 102 outputs equal to the resynthesized netlist)
    PASS  goals        9 of 9 items passed (0 cells added, removed, resized and moved, 40 nets rerouted)
    PASS  check-scan  PASS  check-reset-x  PASS  check-cell-mix  PASS  check-utilization
    PASS  check-power  PASS  check-latency  PASS  spare-cells-check  PASS  wiring-check
    equivalence-synth and equivalence-final: EQUIVALENT (exit 0)

The spare-cell check, given the list of spares in use, passed all 9 items:

::

    PASS  ties: 197 of 197 groups with every gate input and flop D of their free cells on their own tie net, ...,
          15 cells in use left to the used-spares item
    PASS  used spares: 15 of 15 listed cells (14 gates, 1 flip-flop, 50 pins) on exactly their listed nets and on
          no tie net, every output with a load and one driver, every input on a driven net, no other spare cells
          in use
    PASS  ECO 1 mapping: 20 of 20 gates on distinct free spare cells (22 of 22 cells), ...
          free groups: 191 of 197 complete groups with every cell free
          free groups: least 1 with every cell free within 15.0 um, at u_cdc.u_core.drop_flags[2]$_SDFF_PN0_

Its self-test failed both bad copies as expected (a used spare left out of
the list, and a listed pin put back on its tie net), and the reset X check's
self-test read ``000000X0`` from a copy whose flag has no reset.

Worst paths through the spare cells in use, on sign-off's parasitics:

::

    SS  setup  164.9  u_in.close_valid$_SDFF_PN0_/QN          u_cdc.u_core.drop_count[15]$_SDFFE_PN0P_/D
    SS  setup  216.7  u_cdc.u_core.state[0]$_SDFFE_PN0P_/QN   u_cdc.u_core.core_response[4]$_DFFE_PP_/D
    SS  setup  318.1  u_cdc.u_core.state[0]$_SDFFE_PN0P_/QN   spare_091_flop/D
    SS  setup  728.5  u_ahb.access_address[2]$_DFFE_PP_/QN    ahb_hrdata[0]
    FF  hold    46.3  spare_091_flop/QN                       u_tapgen.ram_we$_SDFF_PN0_/SI
    FF  hold    71.1  u_cdc.u_core.drop_count[12]$_SDFFE_PN0P_/QN  spare_091_flop/D

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of run 024, which run 025 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 024)
     - Release 1.4 (run 028)
   * - WNS at SS, TNS
     - +45.1 ps, 0
     - +45.1 ps, 0
   * - Hold at FF and SS
     - +5.2 ps, +25.7 ps
     - +5.2 ps, +25.7 ps
   * - Worst path through the new logic, setup at SS and hold at FF
     - none
     - +164.9 ps (into ``drop_count[15]``), +46.3 ps (the flag's scan output)
   * - Nets changed
     - none
     - 40: 14 new, the tie nets of 6 groups, and 20 that gained or lost a pin
   * - Layers changed in the GDS
     - none
     - M1 0.792, V1 0.648, M2 13.835, V2 0.840, M3 35.989, V3 0.394 and M4
       18.234 um2 (vias included), nothing from V4 up
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - Leakage at SS (sign-off, workload corner)
     - 1.44 mW
     - 1.44 mW
   * - Idle and full-load standard-cell power
     - 2.076 and 15.942 mW (13.03%)
     - 2.076 and 15.942 mW (13.03%)
   * - Sign-off's workload power
     - 36.91 mW
     - 36.91 mW
   * - Static IR drop at SS
     - 1.30%
     - 1.30%
   * - Clock insertion at SS, skew
     - 265.3 ps, 21.5 ps
     - 265.3 ps, 21.5 ps
   * - Coverage and mutants of the RTL
     - 99.8% lines, 98.6% branches, 96.7% of mutants
     - 99.8% lines, 98.6% branches, 96.7% of mutants (90% in control)

The workload has no dropped symbol, so the new gates barely switch in it,
and the power figures equal the base's to the digits given. The worst paths
of the whole block are the base's, which the change does not touch.

Views and DRC draws
-------------------

``make eco2-check-views`` on the same layout first stopped at its
comparison of the abstract with release 1.3's, which was a byte comparison:
the two files differ in 91 lines on M3 and M4, in the merged wiring
rectangles that the abstract lists inside the core, where the change drew
wires, under the obstruction that closes M1 to M7 over the whole core.
Commit 3764b1e compares the two abstracts as drop-ins both ways, and the
run then passed:

::

    check-views: all 45 comparisons passed
    check-spare-cells: all 9 comparisons passed
    PASS  spare-cell list: 15 used and 3334 free cells, equal to the final layout's
    check-lef-dropin: all 54 comparisons passed      (release 1.4 in release 1.3's place)
    check-lef-dropin: all 54 comparisons passed      (release 1.3 in release 1.4's place)

Sign-off's DRC draws with seeds 2 to 5 (``--only drc --seed N``) were clean
as well. With the default draw they reached all 6 windows of about 10 um
that the change altered, and 179 of the die's 360 windows
(``make eco2-drc-windows``):

::

    All draws: 179 windows, 6 of 6 changed, 0 of 0 with an added cell

Not run here: the long ``SYMBOL_COUNT`` wrap (``make
test-eco-symbol-wrap``), which the release run does.
