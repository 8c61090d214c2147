Run 002: committed RTL, centred clock pin and smaller reset budgets
===================================================================

This run took the first committed RTL of every unit (commit 1c94bd3 for the RTL, 07fbd46 for the flow) through
the same stages as run 001. Two changes came from the clock-tree stage downstream. The ``clk`` pin was free to
go anywhere on the north edge and landed 28 um from the west corner, so the tree started far from most
registers; it is now held to the middle of that edge. The resets had 30% of their period as input delay, and
because that delay also counts against the 941 ps bound of the first reset synchronizer stage, ``hresetn`` had
only 190 ps left, which the latency on the reference pin used up after the tree (-18 ps with an RVT tree). The
resets now take 10% of their period, which still times the test-mode bypass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Synthesized cells (registers)
     - 52,787 (10,545)
     - 53,321 (10,545)
   * - Die (um)
     - 239.328 x 149.580
     - 239.328 x 149.580
   * - Utilization at the floorplan, placed
     - 54.1%, 54.8%
     - 54.0%, 54.9%
   * - Setup WNS / TNS at global placement (ns)
     - -0.210 / -41.866
     - -0.083 / -5.661
   * - Setup WNS on ``clk`` placed (ns)
     - +0.019
     - +0.045
   * - Setup WNS on ``hclk`` placed (ns)
     - +0.705
     - +0.762
   * - Hold WNS placed, ideal clocks (ns)
     - +0.029
     - +0.024
   * - ``hresetn`` to its first stage (slack, ns)
     - +0.142
     - +0.624

The CORDIC vectoring path of run 001 is no longer among the worst, since the angle unit was rebalanced in the
committed RTL. The worst ``clk`` paths now end in the lanes' rounding registers::

    44.719 g_lane[0].u_lane.rounded_real[15]$_DFF_P_/D
    61.095 g_lane[1].u_lane.rounded_imag[15]$_DFF_P_/D
    70.417 g_lane[0].u_lane.rounded_imag[15]$_DFF_P_/D
    71.708 u_tapgen.sine_i[2][24]$_DFFE_PP_/D

The worst starts at ``product_real[0][6]``, whose output drives 7.6 fF with a 128 ps slew, and runs through eight
full adders of the sum of the three tap products. The sign-off early check (lock, taps, constraints in both modes,
exceptions) passed on this placed DEF with the reset entries at 10% in the port table.

Placement by unit
-----------------

The plan put the lanes and output stage in the east band. The placer instead set each lane beside its own
banks: lane 0 between banks 1 and 2, and lane 1 between banks 3 and 4, reaching down into the gaps between the
pairs. That keeps each lane's read data short, so the floorplan keeps these gaps open for them rather than
fencing the lanes east. The rest follows the plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Middle 80% in x (um)
     - Middle 80% in y (um)
   * - ``u_tapgen``
     - 12,120
     - 98 to 211
     - 95 to 142
   * - ``u_lane1``
     - 8,608
     - 143 to 163
     - 27 to 112
   * - ``u_lane0``
     - 8,567
     - 62 to 89
     - 36 to 116
   * - ``u_writer``
     - 6,229
     - 12 to 118
     - 86 to 122
   * - ``u_angle``
     - 4,874
     - 39 to 111
     - 133 to 145
   * - ``u_ptrs_corr``
     - 4,136
     - 8 to 33
     - 110 to 138
   * - ``u_in``
     - 869
     - 4 to 42
     - 97 to 109
   * - ``u_out``
     - 380
     - 173 to 235
     - 90 to 103

.. image:: 002-centred-clock.png

Not checked
-----------

As in run 001, clocks are ideal and nothing is routed; hold is at the ideal clock only.
