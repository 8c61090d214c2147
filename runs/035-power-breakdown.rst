Run 035: power breakdown of release 1.5
=======================================

Release 1.5's compact derivative (commit cd80d54, level
``sawatch_pnc_compact``) draws 15.309 mW in its standard cells at full load
and 2.071 mW at idle. This run splits that power by analysis group, by unit
and by kind of cell, and measures the clock network's capacitance ahead of
and behind the root clock gates. The inputs are run 032's final layout in
the working build, whose DEF has the SHA-256 of release 1.5 (0a77ea95…),
sign-off's parasitics at SS, ``constraints/func.sdc`` and the pin activity
of the two windows that the power check wrote
(``build/compact/own_checks/power/load_pins.saif`` and ``idle_pins.saif``).

The breakdown is ``make power-breakdown``, which runs
``scripts/power_breakdown.py`` and, for each window, its Tcl script in
OpenROAD with the power check's liberty set at SS. It writes
``power_breakdown.txt``, ``power_breakdown.csv`` and ``clock_network.csv``
into ``build/compact/power_breakdown``. The two windows run side by side
with two threads each, and the run took 90 s. For a later layout you set
the build folder and the sign-off configuration, for example
``make power-breakdown BREAKDOWN_BUILD=build/lowpower
BREAKDOWN_CONFIG=sawatch_pnc_lowpower``. The DEF, SPEF, SAIF folder and
output folder can be set alone (``BREAKDOWN_DEF``, ``BREAKDOWN_SPEF``,
``BREAKDOWN_SAIF_DIR``, ``BREAKDOWN_OUT``).

The script fails with exit status 1 when an input is missing, when a
report cannot be read, or when the 59,915 instances do not add up to
report_power's total and macro rows within 2 uW (or 0.01%). It also
compares the standard cells with the power check's figures where they
exist:

::

    PASS  load: 59915 instances sum to 15.3101 mW of standard cells and 2.8953 mW of macros, report_power gives 15.3094 and 2.8953 mW (240993 pins annotated, 217767 fillers and taps left out)
    PASS  idle: 59915 instances sum to 2.0705 mW of standard cells and 0.9023 mW of macros, report_power gives 2.0706 and 0.9023 mW (240993 pins annotated, 217767 fillers and taps left out)
    PASS  load: standard cells 15.309 mW, the power check gave 15.309 mW
    PASS  idle: standard cells 2.071 mW, the power check gave 2.071 mW

The instances' sum is 0.7 uW above the design total at full load, in the
internal and switching columns. That is 0.005% and was not traced further.

Groups
------

report_power's groups, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Full load
     - Leakage at full load
     - Idle
     - Leakage at idle
   * - Sequential
     - 6.395
     - 0.100
     - 0.827
     - 0.098
   * - Combinational
     - 5.764
     - 0.238
     - 0.387
     - 0.349
   * - Clock
     - 3.151
     - 0.103
     - 0.857
     - 0.112
   * - Standard cells
     - 15.309
     - 0.441
     - 2.071
     - 0.559
   * - Macro
     - 2.895
     - 0.902
     - 0.902
     - 0.902

Kinds of cell
-------------

Clock buffers are the buffers and inverters found on the clock nets from
``clk`` and ``hclk``, all of them ``clkbuf_*``. Flip-flops are the
``SDF*`` and ``DFF*`` masters and clock gates the ``ICG*`` masters, spare
cells excepted. Power in mW, area in um2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area
     - Internal
     - Switching
     - Leakage
     - Full load
     - Idle
   * - Flip-flops
     - 10,546
     - 3,847.9
     - 5.599
     - 0.594
     - 0.099
     - 6.292 (41.1%)
     - 0.811 (39.1%)
   * - Datapath
     - 40,580
     - 4,417.4
     - 2.065
     - 2.392
     - 0.172
     - 4.629 (30.2%)
     - 0.303 (14.7%)
   * - Clock buffers
     - 925
     - 158.6
     - 1.207
     - 1.700
     - 0.036
     - 2.943 (19.2%)
     - 0.761 (36.8%)
   * - Repair buffers
     - 2,596
     - 209.4
     - 0.121
     - 0.821
     - 0.060
     - 1.002 (6.5%)
     - 0.076 (3.7%)
   * - Clock gates
     - 411
     - 113.9
     - 0.126
     - 0.016
     - 0.067
     - 0.208 (1.4%)
     - 0.096 (4.7%)
   * - Hold buffers
     - 2,113
     - 171.0
     - 0.072
     - 0.055
     - 0.003
     - 0.130 (0.8%)
     - 0.005 (0.2%)
   * - Spare cells
     - 2,737
     - 307.5
     - 0.102
     - 0.000
     - 0.004
     - 0.106 (0.7%)
     - 0.019 (0.9%)

The clock buffers and clock gates together are exactly report_power's
Clock group. The internal, switching and leakage columns are at full load.

Units
-----

Cells that the layout tool added carry no unit and are summed under their
own prefix (``clkbuf*``, ``rebuffer*`` and so on), not under the unit whose
nets they drive. The units that draw more than 0.1 mW in either window,
in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Full load
     - Idle
   * - ``g_lane[0]``
     - 8,307
     - 1,308.5
     - 3.440
     - 0.069
   * - ``g_lane[1]``
     - 8,374
     - 1,313.8
     - 3.396
     - 0.066
   * - ``clkbuf*``
     - 925
     - 158.6
     - 2.943
     - 0.761
   * - ``u_writer``
     - 5,804
     - 1,117.9
     - 1.797
     - 0.018
   * - ``rebuffer*``
     - 2,350
     - 190.5
     - 0.910
     - 0.075
   * - ``u_ptrs_corr``
     - 3,935
     - 657.5
     - 0.604
     - 0.035
   * - ``u_phase``
     - 3,036
     - 506.9
     - 0.441
     - 0.531
   * - ``u_in``
     - 888
     - 144.2
     - 0.436
     - 0.250
   * - ``u_symbuf``
     - 1,813
     - 315.1
     - 0.397
     - 0.009
   * - ``u_out``
     - 400
     - 73.7
     - 0.252
     - 0.003
   * - ``u_tapgen``
     - 11,596
     - 1,845.6
     - 0.139
     - 0.149
   * - ``u_ctrl``
     - 516
     - 80.7
     - 0.137
     - 0.005
   * - ``hold*``
     - 2,113
     - 171.0
     - 0.130
     - 0.005
   * - ``spare*``
     - 2,737
     - 307.5
     - 0.106
     - 0.019
   * - The other 11
     - 7,114
     - 1,034.3
     - 0.181
     - 0.077

The full table is in ``power_breakdown.txt``. ``u_tapgen`` holds a fifth of
the cells but draws 0.9% of the power, almost all of it leakage.

Clock network
-------------

The free-running nets run from the port to the root gates' ``CLK`` pins and
to the registers that are clocked ungated. The gated nets lie behind any
clock gate. Capacitance in fF, wire from the SPEF and pins from the
liberty views:

.. list-table::
   :header-rows: 1

   * - Clock, nets
     - Nets
     - Wire
     - Pins
     - Total
     - Buffers
     - Gates
     - Registers
   * - ``clk``, free-running
     - 74
     - 138.7
     - 222.7
     - 361.4
     - 73
     - 12
     - 246
   * - ``clk``, gated
     - 1,219
     - 2,223.9
     - 6,665.1
     - 8,889.1
     - 813
     - 394
     - 10,130 and 7 macros
   * - ``hclk``, free-running
     - 13
     - 17.6
     - 23.0
     - 40.6
     - 12
     - 2
     - 23
   * - ``hclk``, gated
     - 32
     - 63.0
     - 181.3
     - 244.3
     - 27
     - 3
     - 308

The ungated registers are ``u_in``'s 240 and 6 reset and crossing stages
on ``clk``, and ``u_ahb``'s 17 and 6 more on ``hclk``. The clock buffers'
power by tree, in mW:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Full load
     - Idle
   * - Free-running
     - 85
     - 0.365
     - 0.365
   * - Gated
     - 840
     - 2.578
     - 0.396

The clock buffers by master, with their input pin capacitance and the wire
and pin load on their outputs, in fF:

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Free-running
     - Input
     - Load
   * - ``BUFx6f_ASAP7_75t_L``
     - 555
     - 50
     - 643.4
     - 3,486.0
   * - ``BUFx12f_ASAP7_75t_L``
     - 185
     - 9
     - 417.7
     - 3,429.5
   * - ``BUFx8_ASAP7_75t_L``
     - 141
     - 7
     - 116.1
     - 1,499.0
   * - ``BUFx4_ASAP7_75t_L``
     - 44
     - 19
     - 23.1
     - 219.6
   * - All
     - 925
     - 85
     - 1,200.4
     - 8,634.1

The 14 root gates and the Manhattan distance of their ``CLK`` pin from the
clock pin, ``clk`` at (102.35, 132.53) and ``hclk`` at (168.11, 132.53) on
the north edge:

.. list-table::
   :header-rows: 1

   * - Root gate
     - Clock
     - Distance (um)
   * - ``u_tapgen.u_table.u_cg.u_icg``
     - ``clk``
     - 133.1
   * - ``u_cdc.u_core.u_cg.u_icg``
     - ``clk``
     - 118.1
   * - ``g_lane[0].u_lane.u_cg.u_icg``
     - ``clk``
     - 110.6
   * - ``g_lane[1].u_lane.u_cg.u_icg``
     - ``clk``
     - 97.1
   * - ``u_symbuf.u_cg.u_icg``
     - ``clk``
     - 92.3
   * - ``u_out.u_cg.u_icg``
     - ``clk``
     - 90.4
   * - ``u_ptrs_corr.u_cg.u_icg``
     - ``clk``
     - 82.1
   * - ``u_writer.u_cg.u_icg``
     - ``clk``
     - 80.3
   * - ``u_tapgen.u_cg.u_icg``
     - ``clk``
     - 72.7
   * - ``u_ctrl.u_cg.u_icg``
     - ``clk``
     - 51.8
   * - ``u_phase.u_cg.u_icg``
     - ``clk``
     - 49.0
   * - ``u_angle.u_cg.u_icg``
     - ``clk``
     - 33.5
   * - ``u_regs.u_cg.u_icg``
     - ``hclk``
     - 57.4
   * - ``u_cdc.u_cg.u_icg``
     - ``hclk``
     - 51.0

Where the power goes
--------------------

At full load the flip-flops and the clock network draw 9.44 mW, 62% of the
standard-cell power. Most of the flip-flops' 5.60 mW of internal power is
taken at their clock pins, and the clock buffers and gates add 3.15 mW.
Almost all of the clock's capacitance lies below the root gates (8.89 pF
of ``clk``'s 9.25 pF), and the
leaf buffers drive 8.6 pF in all, so recovery must come from the gated
trees. Fewer and smaller leaf buffers with larger clusters, finer gating
where a unit's registers idle in parts of the load window, and fewer
flip-flops from synthesis are the levers. The free-running tree is 0.40 pF
and its buffers draw 0.365 mW in both windows. Moving the root gates nearer
the port would shorten that tree, but it can save at most part of that
0.365 mW.

At idle, three items make up 74% of the 2.071 mW: the clock buffers
(0.761 mW), ``u_phase`` (0.531 mW) and ``u_in`` (0.250 mW). ``u_phase``'s
root gate is enabled through the whole idle window (its enable is high and
its gated clock toggles every cycle in ``idle_nets.saif``), so its
registers run as at load. ``u_in``'s 240 registers sit on the free-running
tree. Gating ``u_in`` and closing ``u_phase``'s gate in idle are the largest
idle gains, and both are synthesis or RTL changes, not layout ones.

Leakage is 0.44 mW at full load and 0.56 mW at idle (27% of idle). Every
clock buffer is an LVT master, and ``u_tapgen``'s 11,596 cells draw little
else. Threshold recovery after routing, on cells with setup margin, is
worth most at idle. The datapath and repair buffers draw 5.63 mW at full
load, 1.0 mW of it in the 2,596 repair buffers, mostly switching, so
downsizing after routing should start with them. The hold buffers draw
0.13 mW (0.8%) and are not worth a change of flow.

Failure on a bad input
----------------------

Without the SAIF files, ``make power-breakdown
BREAKDOWN_SAIF_DIR=/tmp/no_saif`` stops before any analysis, with exit
status 1:

::

    FAIL  missing input /tmp/no_saif/load_pins.saif, /tmp/no_saif/idle_pins.saif
    make: *** [flow/power_breakdown.mk:21: power-breakdown] Error 1

With the idle SAIF cut after 2,000 bytes, the analysis of that window
stopped on the SAIF reader's error and the breakdown failed:

::

    [ERROR STA-0169] /tmp/pb_bad_saif/idle_pins.saif line 46,
    FAIL  idle: power analysis failed with exit code 1 (log /tmp/pb_bad/idle/power.log)

Not run
-------

The breakdown covers the slow corner alone, with the power check's
activity, and it was not run on another layout. The clock buffers were not
attributed to the units that they clock, and insertion delay is left to
sign-off. No recovery was tried.
