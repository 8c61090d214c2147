Run 036: low-power trials
=========================

Thirteen trial layouts of the low-power build were taken from synthesis to
GDS, each in a build folder of its own, with ``make lowpower-trial``: the
layout, sign-off's ``slack`` and ``clocks`` checks on the sign-off command's
own parasitics (``--only slack,clocks -j 6``), and the power check on those
SS parasitics with the build's targets. Each trial's power was then broken
down with ``make power-breakdown`` where the table below needed it, and the
spare-cell check was run on each final layout. A trial's settings were
``lowpower/settings.tcl`` as it stood, with the changes named in the table in
a file read after it. The trials ran between commits c6cfdad and 189833a,
several at a time, with six threads each.

A first look at release 1.5 showed why the trials use sign-off's parasitics.
The power check on release 1.5's final layout with the layout tool's own
extraction read 13.820 mW at full load, 10% below the 15.309 mW of sign-off's
parasitics (switching 4.119 against 5.576 mW), so a trial judged that way
would pass a layout that misses the target.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 8 8 8 8 8 6 6

   * - Trial
     - Settings
     - Full load (mW)
     - Idle (mW)
     - Leakage (mW)
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock skew (ps)
     - Clock buffers
     - Hold buffers
   * - 1.5
     - Release 1.5 (run 032)
     - 15.309
     - 2.071
     - 0.394
     - +25.4
     - +5.0
     - 15.2
     - 925
     - 2,113
   * - T1
     - RVT clock buffers, leaves at 48 ps, recovery at 10 ps
     - 15.125
     - 1.965
     - 0.353
     - +18.1
     - +11.3
     - 23.8
     - 728
     - 4,199
   * - T2
     - T1, root gates held at the port, leaves at 68 ps, ECO hold at 6 ps,
       recovery at 5 ps (taken back)
     - 15.230
     - 2.054
     - 0.421
     - +24.6
     - +9.6
     - 24.5
     - 534
     - 3,573
   * - T3
     - T2, synthesis power weight 2
     - 14.596
     - 1.736
     - 0.290
     - +34.1
     - +6.8
     - 24.8
     - 834
     - 5,102
   * - T4
     - T3, recovery margins 5, 10, 15 and 20 ps (15 stood)
     - 14.470
     - 1.669
     - 0.253
     - +21.3
     - +4.2
     - 24.7
     - 834
     - 5,084
   * - T5
     - T4, weight 5
     - 14.591
     - 1.648
     - 0.240
     - +15.9
     - +5.2
     - 17.5
     - 836
     - 5,052
   * - T6
     - T5, the workload's port activity in synthesis
     - 14.300
     - 1.617
     - 0.238
     - +11.4
     - +9.5
     - 32.2
     - 732
     - 5,238
   * - T7
     - T6 at weight 2, recovery margins 5 to 20 ps
     - 14.250
     - 1.555
     - 0.228
     - +12.0
     - +8.3
     - 24.4
     - 513
     - 4,371
   * - T8
     - T7, clock leaves with double spacing
     - 14.259
     - 1.559
     - 0.232
     - +11.2
     - +9.8
     - 24.2
     - 513
     - 4,425
   * - T9
     - T7 at weight 1
     - 14.825
     - 1.747
     - 0.307
     - +23.8
     - +4.0
     - 21.7
     - 503
     - 3,275
   * - T10
     - T7 with the review's fixes: release 1.5's pins and margin wiring,
       dense regions from its own placement, skew at most 15 ps, ECO hold
       at 9 ps, first recovery step only
     - 14.574
     - 1.643
     - 0.247
     - +9.9
     - +10.0
     - 19.8
     - 721
     - 5,463
   * - T11
     - T10, hold margin 6 ps before the ECO stage
     - 14.568
     - 1.647
     - 0.249
     - +12.7
     - +9.1
     - 19.7
     - 721
     - 5,295
   * - T12
     - T13, the workload's power priced in global placement
     - 14.506
     - 1.675
     - 0.207
     - +16.2
     - +10.1
     - 23.9
     - 821
     - 4,584
   * - T13
     - T10 with skew at most 25 ps
     - 14.574
     - 1.643
     - 0.247
     - +9.9
     - +10.0
     - 19.8
     - 721
     - 5,463

Every trial passed sign-off's ``slack`` and ``clocks`` checks, the idle
share (at most 13.6%) and the leakage limit except T2 (0.421 mW). Clock-pin
slew at the typical corner was 32.6 to 47.5 ps against the limit of 60 ps,
and the port registers lay within 16.2 ps of the mean arrival.

What each lever gave
--------------------

The clock tree alone gave little. RVT buffers and larger leaves took the
clock buffers from 2.943 to 2.734 mW (T1) and 2.657 mW (T2), because 1.69 mW
of their 2.7 mW is the switching of the nets that they drive, and 6.4 pF of
that load is the registers' own clock pins. Holding the root gates at the
port took ``clk``'s free-running capacitance from 361 to 304 fF (T2). Double
spacing on the leaf nets changed nothing (T8).

Synthesis that weighs power gave the largest cut. At a weight of 2 it joined
the clock gates that share an enable (100 gates where release 1.5 has 411,
with the same registers behind them) and cut 0.63 mW against T2 (T3). A
weight of 1 gave less (T9), and one of 5 more power than 2 (T5). The
workload's port activity in place of random activity gave 0.29 mW less at
weight 5 (T6), and T7 at weight 2 drew 0.22 mW less than T4, whose
recovery also differed.

Power recovery took its whole step back wherever the step would have ended
below its margin. On T2's routed database a margin of 10 ps resized 4,627
cells and margins of 5, 8, 15 and 20 ps none, and the same was seen with 50%
and 80% of the paths. The ECO stage therefore tries margins from 5 ps up. In
T4 the 15 ps step stood and cut 0.13 mW against T3, and in T7 the 5 ps step.

T7 was the lowest, but its dense spare regions came from release 1.5's
synthesis, and the spare-cell check failed there: a counter flip-flop
(``u_cdc.u_core.core_response[22]``) had three complete groups in reach
where four are needed. T5 and T8 failed the same way, and T9 failed the
clock item of the same check. With regions taken from the build's own
placement (T10 to T13) the check passes, which is design review row P2.
T10 also took release 1.5's pins, which T1 to T9 had placed anew, and held
the ECO's hold margin at 9 ps and its recovery to one step. It lost 0.32 mW
against T7, almost all in the clock buffers (2.482 against 2.226 mW, 721
against 513 buffers). The tree's settings were the same, and T14, T13's
settings with T7's dense regions, built 803 buffers, so the number of leaf
buffers follows the placement, not the regions. A skew limit of 15 ps built
the same tree as 25 ps (T10 and T13 are equal), and a hold margin of 6 ps
before the ECO saved 168 hold buffers and nothing measurable (T11).

Pricing the workload's power in global placement (T12) gave 0.07 mW less than
T13 and the lowest leakage (0.207 mW), with 1.5% SLVT cells, so it was
kept.

Where the target is lost
------------------------

At 14.5 mW the standard cells split as 6.2 mW in the flip-flops, 2.4 to
2.5 mW in the clock buffers, 4.5 mW in the datapath, 0.9 mW in repair
buffers and 0.2 to 0.3 mW in hold buffers. The flip-flops' share is the
energy of their clock pins, which nearly every register outside the tap
generator takes in every cycle of the full-load window, and the switching
of the clock buffers is mostly the same pins' load. Neither depends on the
layout. The settings that the plan names act on the other 5.6 mW, and the
best trial that passes every check cut 0.80 mW (5.2%), where 1.23 mW is
needed.

Of T7's 4,371 hold buffers, 3,010 lie on paths into scan inputs, against
1,121 of release 1.5's 2,113, so the skew of the larger leaves costs hold
buffers on the scan chains. They draw 0.27 mW at full load, because the scan
inputs switch with the registers that feed them.

Not checked
-----------

The trials were not signed off whole: DRC, LVS, IR drop, equivalence and the
own checks other than power and spare cells ran only on the final layout
(run 037). T14 was laid out only, for its clock tree. Each trial was laid
out once, so a setting's effect of a few tenths of a mW is not told apart
from the spread between placements, which T10 and T14 show to be about 80
leaf buffers.
