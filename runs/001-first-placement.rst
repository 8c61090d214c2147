Run 001: first synthesis and placement
======================================

This run took the full RTL through synthesis, the floorplan, scan replacement, timing-driven global placement,
stitching and legalized placement, and timed it at SS (0.63 V, 100 C) with the flow constraints: 5% derates,
10% on the SRAMs, 28 ps setup uncertainty and ideal clocks. The flow scripts were at commit b085a25. The RTL was
the working tree of the same time, in which the lanes, writer, control, output stage and top were not yet
committed, so the figures rest on that snapshot.

Synthesis by unit
-----------------

Each unit is kept as a level of hierarchy in synthesis, so every cell carries its unit's name. The counts exclude
the seven SRAM macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_tapgen``
     - 11,995
     - 2,241
   * - ``u_lane1``
     - 8,544
     - 1,241
   * - ``u_lane0``
     - 8,526
     - 1,241
   * - ``u_writer``
     - 6,075
     - 1,855
   * - ``u_angle``
     - 4,776
     - 550
   * - ``u_ptrs_corr``
     - 4,113
     - 1,017
   * - ``u_phase``
     - 3,004
     - 739
   * - ``u_symbuf``
     - 1,887
     - 547
   * - ``u_cdc``
     - 1,422
     - 446
   * - ``u_in``
     - 883
     - 240
   * - ``u_regs``
     - 555
     - 125
   * - ``u_ctrl``
     - 528
     - 119
   * - ``u_out``
     - 381
     - 162
   * - ``u_ahb``
     - 73
     - 17
   * - top and reset synchronizers
     - 25
     - 5
   * - Total
     - 52,787
     - 10,545

The total is 10% over the planned 48,000 and well inside sign-off's ceiling of 96,000. The tap generator, the
lanes and the writer hold 67% of the cells. SLVT cells are 1.3% of the netlist and 4% after placement repair.

Floorplan and placement
-----------------------

Scan replacement makes the cells 8,465 um2, and with 9,831 um2 of SRAMs and the taps the core is sized to
54.1%. The die is 239.328 x 149.580 um (aspect 1.600), the core 235.008 x 145.260 um. All layout targets were
met (``make check-layout``): six banks in three mirrored pairs with 12.2 um channels, the table east with its own
channel, pins on their edges in bit order, seven chains on ``clk`` (1,459 or 1,460 flip-flops) and one on
``hclk`` (327), none ending on a synchronizer stage.

.. image:: 001-first-placement.png

The logic fills the band above the banks and the gaps between the pairs. The west strip beside bank 0 and the
soft-blocked channels stay empty at this stage; legalization and hold repair are expected to fill the channels.

Timing
------

Global placement repairs only as it places, and left the CORDIC and the tap products 210 ps short. Buffering the
ports, repair of slew and load (which also builds the ``scan_en`` tree, 10,800 pins at depth 11) and setup repair
on the placed design closed the clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - Global placement
     - -0.210
     - -41.866
     -
     - 55%
   * - Legalized placement
     - +0.019
     - 0.000
     - +0.029
     - 54.8%

The worst ``clk`` endpoints after repair::

    19.267 u_angle.vector_point[1][49]$_DFFE_PP_/D
    21.169 g_lane[1].u_lane.part[0][6][18]$_DFF_P_/D
    22.132 u_tapgen.rotate_point[1][33]$_DFFE_PP_/D
    23.129 u_tapgen.sine_q[1][19]$_DFFE_PP_/D
    25.081 g_lane[1].u_lane.part[2][2][18]$_DFF_P_/D

The worst path is two CORDIC vectoring iterations in one cycle, 27 cells from ``vector_point[0]`` to
``vector_point[1]`` (arrival 869 ps against 889 ps required). The next are the lane partial products and the
rotation CORDIC and tap products in the tap generator. ``hclk`` has 705 ps to spare, and the crossings and reset
synchronizers meet their 941 ps bounds by more than 140 ps.

Not checked
-----------

Clocks are ideal: the clock tree, its skew between gated and free branches, and routing are not in these figures,
and hold is at the ideal clock only. The first equivalence jobs of the stitched netlist found no proof in 15
minutes, because the reference keeps an out-of-range read in the symbol buffer as x. With x as don't-care and
clock gates taken as enables, the stitched netlist proved equal to the RTL in about 25 s, and the whole CI flow
(synthesis, layout through stitching, checks and equivalence) ran in 50 s from a clean build.
