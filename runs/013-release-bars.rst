Run 013: whole sign-off and the release bars with the outline goal
==================================================================

A clean clone of commit a5e8f18, with the locked limits that hold the frozen
outline's area as a goal, ran ``make signoff SIGNOFF_FLAGS="-j 10"`` into an
empty ``build/``, then ``signoff run signoff/sawatch_pnc.toml --release -j
10`` on the same build, then ``make path-report``. The first took 24 minutes
56 seconds from the RTL to the own checks, the second 17 minutes 8 seconds.

::

    make signoff:
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sawatch_pnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  check-scan
    PASS  check-reset-x
    PASS  check-cell-mix
    PASS  check-utilization
    PASS  check-power
    PASS  check-latency

    signoff run ... --release:
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sawatch_pnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The goals item of the release run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - ``bench_latency_cycles``
     - at most 40
     - 32
   * - ``bench_throughput_res_per_cycle``
     - at least 2
     - 2
   * - ``die_area_um2``
     - 35,669 to 35,670
     - 35,669.6 (238.896 x 149.310 um)

The layout is identical to run 010's. The placed DEF and the final DEF match
the earlier build byte for byte, the ``record`` check found every figure of
``runs/signoff.csv`` unchanged, so that file was not renewed. The lock check
was not applicable because the clone stood outside the working area, where no
locked copy lies beside it. It passes in CI and in the release run.
``check-layout`` now also holds the die to 238.896 x 149.310 um and fails the
bad input of the same area in ``tests/cases/outline_bad``.

.. image:: 013-release-bars.png

Worst paths
-----------

The tables come from sign-off's reports of the release run
(``build/signoff/sawatch_pnc/timing``), read by ``scripts/worst_paths.py``.
Depth counts the cells between the launching register and the endpoint.
Clock arrivals are those at the launching and capturing clock pins, with the
5% derates applied, so the late launch and early capture of a setup check lie
further apart than the tree's skew. Sign-off gives back the common part of the
two clock paths as reconvergence pessimism (about 25 ps at SS).

Setup, ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack
     - Depth
     - What dominates
   * - ``vector_point[2][40]``
     - ``vector_point[3][49]``
     - ``u_angle``
     - +23.2 ps
     - 23
     - Logic. One CORDIC iteration, an add or subtract chosen by the sign
       (four full-adder carry stages and three XORs, the slowest 73 ps),
       takes 754 ps. After derating, the capture register is clocked 52 ps
       before the launching one, whose branch has one more buffer after its
       second clock gate.
   * - ``vector_point[2][40]``
     - ``vector_point[3][50]``
     - ``u_angle``
     - +27.7 ps
     - 23
     - The same iteration, next bit.
   * - ``part[1][7][0]``
     - ``product_imag[1][25]``
     - ``g_lane[0].u_lane``
     - +30.0 ps
     - 20
     - Logic. The adder tree that sums the partial products of a tap
       multiplication (13 full-adder stages), 721 ps, after a 104 ps
       clock-to-output.
   * - ``track_slope[0]``
     - ``carry_forward[14]``
     - ``u_phase``
     - +30.1 ps
     - 18
     - Logic. The slope addition and saturation of the phase carried forward
       (10 full-adder stages), 737 ps, after a 103 ps clock-to-output.
   * - ``vector_point[2][40]``
     - ``vector_point[3][51]``
     - ``u_angle``
     - +31.0 ps
     - 23
     - The same iteration as the first.

No net on these paths loads its driver with more than 4.1 fF, no driver has
a fanout above 7, and no stage takes more than 73 ps, so neither wire nor
fanout limits them.

Hold, ``func`` at FF:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack
     - Depth
     - What dominates
   * - ``write_data[20]``
     - bank 2 ``wd_in[20]``
     - ``u_symbuf``
     - +7.6 ps
     - 1
     - The SRAM's hold time of 50 ps at every corner, and a macro clock that
       arrives 23 ps after the launching register's, behind the bank's access
       gate. One inverter and the wire into the channel make up the delay.
   * - ``scan_in[6]``
     - ``rotate_point[2][39]`` (scan input)
     - ``u_tapgen``
     - +8.1 ps
     - 1
     - Clock skew against the port budget. The input's zero minimum delay
       counts from the reference register at 138 ps, and the capturing
       register is clocked at 156 ps. An input buffer and one hold buffer
       cover it.
   * - ``write_data[224]``
     - bank 3 ``wd_in[104]``
     - ``u_symbuf``
     - +8.7 ps
     - 1
     - As the first, at bank 3.
   * - ``write_data[21]``
     - bank 2 ``wd_in[21]``
     - ``u_symbuf``
     - +9.6 ps
     - 1
     - As the first.
   * - ``m_axis_tdata[3]``
     - ``m_axis_tdata[1]`` (scan input)
     - ``u_out``
     - +9.7 ps
     - 0
     - A scan connection without logic between two registers on one leaf
       buffer. Clock-to-output (25 ps) against the 8 ps uncertainty and the
       derates on the shared clock path, which reconvergence pessimism only
       partly gives back.

Shift mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - What dominates
   * - Setup at SS
     - ``rst_n``
     - ``u_core_reset.stage[0]``
     - +492.3 ps
     - The 941 ps bound on the reset input. Its budget counts from the mean
       clock arrival (277 ps), and one input buffer follows. The worst clocked
       path in shift, from ``scan_in[1]``, has 6.65 ns to spare at 10 ns.
   * - Hold at SS
     - ``u_in.beat_data[0]``
     - ``u_in.beat_data[6]`` (scan input)
     - +24.2 ps
     - A scan connection without logic, clock-to-output against the
       uncertainty and the derated skew on one branch.
   * - Hold at FF
     - ``scan_in[6]``
     - ``u_tapgen.rotate_point[2][39]``
     - +8.1 ps
     - As in ``func``, the port budget's reference register against the
       capturing register.

Through the SRAMs, with the typical-only macro view under a 10% derate, so
these are estimates (``flow/macro_paths.tcl``, timed on sign-off's
parasitics):

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
   * - Bank 0
     - +538.7 ps
     - +556.5 ps
     - +16.5 ps (address)
     - +187.2 ps
   * - Bank 1
     - +601.1 ps
     - +555.4 ps
     - +10.9 ps
     - +179.9 ps
   * - Bank 2
     - +601.0 ps
     - +556.6 ps
     - +7.6 ps
     - +186.3 ps
   * - Bank 3
     - +541.2 ps
     - +562.3 ps
     - +8.6 ps
     - +186.6 ps
   * - Bank 4
     - +586.7 ps
     - +558.7 ps
     - +11.1 ps
     - +187.6 ps
   * - Bank 5
     - +586.9 ps
     - +560.8 ps
     - +12.2 ps
     - +185.2 ps
   * - Table
     - +518.6 ps
     - +569.0 ps
     - +20.1 ps
     - +182.4 ps

Every path into a macro starts at a register beside it and every path out of
one ends at a register, so setup through the SRAMs has more than 500 ps to
spare. Hold into them is set by their 50 ps hold time and is the design's
smallest margin. An SRAM view with real hold times would change these figures
first.

A 5% faster clock
-----------------

At 896 ps the five paths above would miss by 14 to 22 ps, and every path now
within 45 ps would need repair. The first change would be to let repair use
SLVT on the CORDIC iteration, the tap products and the phase history. SLVT
cells are 5.53% of the cells against the 35% limit, and these three cones
are each one serial stage of one unit. The second would be the clock of
``u_angle``, where one more buffer on the launching branch puts the capture
register about 26 ps (before derating) ahead of the launching register on the
worst path. Moving a CORDIC
iteration into the next stage would also shorten the worst path, but it
changes the RTL, which is frozen, and adds a cycle of latency.
