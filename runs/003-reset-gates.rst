Run 003: reset gates for four-state simulation
==============================================

A four-state simulation of the stitched netlist, started with every register unknown, showed ``s_axis_tready``
unknown after both resets had ended, while the RTL showed it known. Synthesis had folded some synchronous resets
into the logic in front of the registers, where a simulator cannot see that the reset decides the value.
Synthesis now puts a two-input gate before the data pin of each reset register where the cells would otherwise
keep the unknown value, and nowhere else (flow commit 2326098, RTL commit 1c94bd3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Synthesized cells
     - 53,321
     - 54,803
   * - Die (um)
     - 239.328 x 149.580
     - 240.192 x 150.120
   * - Utilization at the floorplan, placed
     - 54.0%, 54.9%
     - 54.2%, 54.9%
   * - Setup WNS / TNS at global placement (ns)
     - -0.083 / -5.661
     - -0.142 / -29.390
   * - Setup WNS on ``clk`` placed (ns)
     - +0.045
     - +0.017
   * - Hold WNS placed, ideal clocks (ns)
     - +0.024
     - +0.028
   * - SLVT share placed
     - not recorded
     - 3.7%

The gates cost 1,480 cells (2.8%). The loss of 28 ps on ``clk`` does not come from the reset gates, since none of
the worst paths ends on a reset register; the new netlist drew its datapath cells anew, and the tap generator's
rotation CORDIC and tap products lead again::

    17.349 u_tapgen.rotate_point[1][51]$_DFFE_PP_/D
    19.315 u_tapgen.cosine_i[0][24]$_DFFE_PP_/D
    19.562 u_tapgen.sine_i[1][24]$_DFFE_PP_/D
    20.466 u_angle.vector_point[7][14]$_DFFE_PP_/D
    22.476 g_lane[1].u_lane.part[0][6][19]$_DFF_P_/D

The stitched netlist still proves equal to the RTL, and all layout targets are met.

.. image:: 003-reset-gates.png

Four-state result
-----------------

The reset gates did not remove the unknown ``s_axis_tready``: the sign-off scripts' all-unknown run of this
netlist still reads it as x from about 33 ns on. Tracing the run back from the output found the cause outside
synthesis. ``u_in.beat_first`` has no reset and stays unknown until the first beat, and it feeds the enable of
the root clock gate of ``u_cdc.u_core``. Once ``core_active`` rises the enable is unknown, so the gated clock
is unknown, and the cell models load x into ``state`` and ``cfg_loaded`` on that edge, while an RTL register
loads its known data. The fix belongs in the RTL (reset ``beat_first``, or qualify it with ``beat_valid`` in
the enable), and the reset gates stay, since they cover the registers whose reset synthesis folded into logic.
