Run 004: synthesis at high effort
=================================

Synthesis at medium effort had grown to 54,803 cells with the reset gates of run 003, 14% over the planned
48,000. At high effort synthesis builds the netlist a second time with a longer search on the sized cells and
keeps the better one. This run (flow commit 740711b, RTL commit 1c94bd3) compares the two on the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (medium)
     - Run 004 (high)
   * - Synthesized cells
     - 54,803
     - 51,665
   * - Cell and macro area after synthesis (um2)
     - 17,487
     - 17,236
   * - Die (um)
     - 240.192 x 150.120
     - 238.464 x 149.040
   * - Setup WNS / TNS at global placement (ns)
     - -0.142 / -29.390
     - -0.164 / -38.626
   * - Setup WNS on ``clk`` placed (ns)
     - +0.017
     - +0.018
   * - Hold WNS placed, ideal clocks (ns)
     - +0.028
     - +0.024
   * - SLVT share placed
     - 3.7%
     - 4.2%
   * - Synthesis time
     - about 10 s
     - about 40 s

The placed slack is the same, so the high effort stays for its 3,100 fewer cells (5.7%). The stitched netlist
still proves equal to the RTL, and all layout targets are met. The worst endpoints now spread over three units::

    18.373 u_phase.product_high[21]$_DFFE_PP_/D
    18.992 u_angle.vector_point[3][49]$_DFFE_PP_/D
    21.696 u_tapgen.sine_i[2][24]$_DFFE_PP_/D
    21.948 u_angle.vector_point[2][51]$_DFFE_PP_/D
    22.109 u_phase.product_high[20]$_DFFE_PP_/D

Cells by unit are now: tap generator 11,722, lanes 8,419 and 8,417, writer 5,877, angle 4,498, correlator
3,997, phase 3,005, symbol buffer 1,758, crossing 1,460, input stage 903, registers 578, control 527, output
stage 401, AHB-Lite 77 and 26 at the top level.

.. image:: 004-high-effort.png

Not checked
-----------

As before, clocks are ideal and nothing is routed.
