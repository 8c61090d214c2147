Run 015: ECO 1, revision 2 on release 1.0
=========================================

Revision 2 clears ``DROP_COUNT`` and ``SYMBOL_COUNT`` on a word write, keeps
an event that meets the clear, and reads ``ID`` as 0x504E4302. It was made on
release 1.0's routed database by ``eco/eco1.tcl``, at commit 100e758 with the
release 1.0 build of run 014 as the start, and signed off with
``signoff/sawatch_pnc_eco1.toml``. The views, path and layer reports and the
check on release 1.0's RTL came from the same layout at commits 030bece and
a003bac, which added those targets. The RTL, constraints and layout scripts of
release 1.0 did not change.

.. image:: 015-eco1.png
   :width: 480

Gates
-----

Synthesis of the patched RTL keeps 10,545 registers, as release 1.0 has, and
folds the clear into the next-state logic of every counter bit. In release
1.0's layout each counter bit's D input is an ``AND2x2`` of the next count
and the core reset, so the ECO gives those AND gates a reset input that also
carries "no clear", and adds the event to bit 0. The ID read gets a term at
the ``ahb_hrdata[1:0]`` output buffers.

.. list-table::
   :header-rows: 1

   * - Function
     - Gates added
     - Pins reconnected
   * - Core register write in state EXECUTE, without the configuration or
       table flag
     - ``AND3x1``
     -
   * - Clear of ``DROP_COUNT`` (word 1) and of ``SYMBOL_COUNT`` (word 2),
       active low
     - 2 ``NOR3x1``, 2 ``NAND3x1``
     -
   * - Reset and no clear, for each counter
     - 2 ``AND2x4``
     - B of the 32 counter AND gates
   * - Event in the clear's cycle into bit 0
     - ``NOR2x1``, ``AND3x1``, ``NOR3x1``, ``AND2x2``, 2 ``OR2x2``
     - D of ``drop_count[0]`` and ``symbol_count[0]``
   * - Register read at word address 0
     - 2 ``INVx1``, 2 ``AND4x1``, ``NAND2x1``
     -
   * - ID bit 0 cleared and bit 1 set
     - ``AND2x2``, ``OR2x2``
     - A of the ``ahb_hrdata[0]`` and ``ahb_hrdata[1]`` output buffers

The ECO adds 20 gates, removes none and resizes none. It reconnects 36 pins.
The new gates were placed at the middle of their loads and legalized into
free sites with every other cell locked. 80 fillers gave way, 8 new ones fill
what the gates left, and the other cleared fillers came back under their own
names. Sign-off's frozen check does not count fillers.

Nets
----

The plan reroutes 43 nets: the 20 outputs of the new gates, and 23 nets of
release 1.0 whose pins change. Those are the inverted outputs of the nine
registers that the decode reads (``state``, ``command_config``,
``command_table``, ``command_write``, ``command_word``, ``close_valid``,
``close_accept``) and of the eight AHB registers that the ID read decodes
(``access_valid``, ``access_address[7:2]``, ``access_channel``), the two
core reset nets that lose the AND gates' B pins, the two bit-0 AND outputs,
and the two read-data nets at the output buffers. Every wire of these nets
was removed and the router drew them again.

Sign-off counted 46 rerouted nets. The three beyond the plan are neighbours
whose wires the router moved by a few tracks where new wires passed:
``clknet_leaf_1_hclk`` (an M2 to M4 jog of about 1 um next to the output of
``command_table``), ``u_cdc._1091_`` and ``u_cdc._1108_`` (short M2 and M3
pieces beside the counter gates). The clock tree check passed. At SS the
mean ``hclk`` arrival moved from 125.06 to 124.91 ps and the mean ``clk``
arrival from 257.00 to 257.07 ps, and the skew stayed at 18.2 ps. The goals in the configuration
allow the 20 planned gates, no removed or resized cell, no moved cell, and
these 46 nets, so any further change fails sign-off.

Layers
------

``make eco-layer-report`` compares the two GDS files. The new gates draw on
the well, fin, gate, gate cut, active, both selects, SDT, LISD, LIG, V0 and
M1 layers, and the fillers that gave way on the same layers and the LVT
layer. The rerouted nets changed M2 to M7 and the vias V1 to V6. That is 25
drawn layers. The SLVT layer, V7, M8, V8 and M9 are unchanged. For the chip,
every mask up to M7 must be made again, and a layer that the process
patterns more than once needs a mask for each exposure. ASAP7 is a
predictive kit and gives no mask count for its layers.

::

    Wiring in the top cell
      layer 20/0: 21.859 um2 differ
      layer 30/0: 38.256 um2 differ
      layer 40/0: 46.564 um2 differ
      layer 50/0: 44.140 um2 differ
      layer 60/0: 107.901 um2 differ
      layer 70/0: 21.791 um2 differ
    Vias added: 118 VIA_VIA12, 206 VIA_VIA23, 104 VIA_VIA34, 47 VIA_VIA45, 16 VIA_VIA56, 22 VIA_VIA67
    Vias removed: 49 VIA_VIA12, 108 VIA_VIA23, 41 VIA_VIA34, 18 VIA_VIA45, 6 VIA_VIA56, 2 VIA_VIA67
    Cells: 28 placements added, 80 removed

Timing
------

Sign-off slack in ns, release 1.0 (run 014) and the ECO (this run):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO 1
   * - setup func SS
     - 0.02316
     - 0.02316
   * - hold func SS
     - 0.024165
     - 0.024165
   * - setup func FF
     - 0.28361
     - 0.28402
   * - hold func FF
     - 0.007617
     - 0.007617
   * - setup shift SS
     - 0.49226
     - 0.49209
   * - hold shift SS
     - 0.024165
     - 0.024165
   * - setup shift FF
     - 0.58381
     - 0.58388
   * - hold shift FF
     - 0.008146
     - 0.008571

The worst paths of the design are those of release 1.0. No path through the
new gates needed repair, so the ECO repaired nothing. The worst through them
(``make eco-path-report``, on sign-off's parasitics):

::

    SS  setup  233.0  u_in.close_valid/QN             u_cdc.u_core.drop_count[0]/D
    SS  setup  370.1  u_in.close_valid/QN             u_cdc.u_core.symbol_count[0]/D
    SS  setup  492.1  u_cdc.u_core.command_word[1]/QN u_cdc.u_core.symbol_count[1]/D
    FF  hold    70.3  u_cdc.u_core.symbol_count[0]/QN u_cdc.u_core.symbol_count[0]/D
    FF  hold    75.0  u_in.close_accept/QN            u_cdc.u_core.drop_count[0]/D
    FF  hold    84.2  u_ahb.access_address[6]/QN      ahb_hrdata[0]

The first path runs through release 1.0's drop detection and incrementer and
adds one ``OR2x2`` (28 ps) before ``drop_count[0]``. The ID read reaches
``ahb_hrdata[1]`` with 701.8 ps to spare.

Sign-off
--------

``make signoff-eco1 SIGNOFF_FLAGS="--record -j 12"`` gave SIGNOFF PASS with
29 checks passed, and recorded the ECO's figures in ``runs/signoff.csv``. A
run before it, without ``--record``, passed every check but the record, which
had no figures yet.

::

    PASS  frozen       6 of 6 items passed
            pass ports: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    figures: cells_added=20 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS sawatch_pnc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved the ECO netlist equal to the resynthesized patched RTL,
and the ``rtl`` check compared it with the patched RTL. The bench, with its
new ``counters`` run, passed on the patched RTL and on both netlists.
Coverage of the patched RTL is 99.8% of lines and 98.6% of branches, and 96.7%
of mutants were caught (90% of the control mutants).

The own checks on the ECO layout all passed: every scan chain shifted at its
release 1.0 length, no control output was unknown after reset, SLVT 5.53%
and 97.45% of flip-flops gated, utilization 54.10% at the floorplan and
54.04% final, idle power 13.09% of full load, and a latency of 32 cycles in
the RTL and both netlists. ``make eco-check-views`` passed all 45 comparisons
(largest difference 0.74 ps), and the pins of the two abstracts are
identical.

``make eco-tests-on-release`` runs the revision 2 bench on release 1.0's RTL.
The ``counters`` and ``ahb`` runs fail there, at the ID, at each clear, at
both same-cycle sweeps, at the clear at 65,535 and at the clear after a core
reset, and every other run passes.

Not checked
-----------

DRC is judged on sampled windows, as for release 1.0, and it is not known
which draws covered the new gates. Three more draws of the ECO layout
(``signoff run ... --only drc --seed`` 2, 3 and 4) were clean too. Run 016 later showed that the draws reach every window
that the ECO changed. A clear in the same cycle as a drop at
65,535, and a clear at the wrap of ``SYMBOL_COUNT``, are not run at the
ports (design review rows C3 and C4).
