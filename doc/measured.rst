Measured record
===============

This page gives the latency and power of ``sawatch_pnc`` as the testbench
runs measured them on release 1.0. Every figure comes from the release run,
run 014 at commit 94e1486, whose ``make signoff`` rebuilt the layout from a
clean clone. Run 013 at commit a5e8f18 built the same layout and gave the same
figures. Release 1.1 (ECO 1, runs 015 and 016) gave the same latency and
power figures on its own layout.

Latency
-------

The latency runs from a symbol's last RE at the input to its first corrected
RE at the output, without contention. The specification states 32 ``clk``
cycles, and the limit is 40. The workload run measures it for each of its six
symbols and fails if any differs from the stated figure.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Latency
   * - RTL
     - Sign-off's testbench run of the workload (``bench``)
     - 32 cycles, every symbol
   * - RTL
     - Workload run of ``check-latency``
     - 32 cycles
   * - Synthesized netlist
     - Workload run of ``check-latency``
     - 32 cycles
   * - Final netlist of the layout
     - Workload run of ``check-latency``
     - 32 cycles

The same workload run sustains 2.0 REs a cycle at the output, the target.

Power
-----

Power is taken at the slow corner (SS, 0.63 V, 100 C) on the final layout with
the extracted parasitics of sign-off. The workload run of the final netlist
writes the switching activity of two windows. The full-load window, 7,578 to
28,474 ns, runs from the first output RE to the last while six symbols of all
eight users pass back to back at full rate. The idle window, 28,629 to
33,334 ns, follows with both clocks running and no traffic, as in a TDD
downlink slot.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - SRAM macros
     - Total
   * - Full load
     - 15.077 mW
     - 2.895 mW
     - 17.972 mW
   * - Idle
     - 1.974 mW
     - 0.902 mW
     - 2.876 mW

Idle standard-cell power is 13.09% of full load, against the limit of 15%.
The SRAM figures rest on the typical-only ``fakeram_256x128`` view and are
estimates. They exclude the 3 mW per macro that sign-off adds for the IR drop,
which puts sign-off's own average over the workload at 36.19 mW.

Leakage alone, measured by ``make views`` beside each timing model on the same
layout, is 1.286 mW at SS and 0.934 mW at FF, of which the macros' estimate
is 0.902 mW at both corners.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade was measured the same way at its own clock, with every
workload run at ``clk`` = 0.833 ns, on the layout of run 021 (commit
fd1e4a1), which keeps release 1.1's wiring in the die margin. The layout of
run 019 (commit 2ee181a), whose router used the margin freely, gave 17.733 mW
at full load, 2.338 mW idle and the same share and latency. Because the cycles are shorter, its windows are shorter in time:
the full-load window runs from 6,896 to 25,394 ns and the idle window from
25,530 to 29,695 ns.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Latency
   * - RTL
     - Sign-off's testbench run of the workload (``bench``)
     - 32 cycles, every symbol
   * - RTL, synthesized netlist and final netlist
     - Workload runs of ``check-latency``
     - 32 cycles each

The workload run sustains 2.0 REs a cycle, which is 2.4 GRE/s at 1.2 GHz.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - SRAM macros
     - Total
   * - Full load
     - 17.737 mW
     - 3.154 mW
     - 20.891 mW
   * - Idle
     - 2.338 mW
     - 0.902 mW
     - 3.240 mW

Idle standard-cell power is 13.18% of full load, against the limit of 15%.
Full-load standard-cell power is 17.6% above release 1.1's. The faster clock
alone would account for about 13%, and the grade's larger netlist and its
greater share of LVT and SLVT cells for the rest. Sign-off's own
average over the workload, with 3.4 mW added to each macro, is 41.43 mW.

Spare-cell base
---------------

The spare-cell base was measured the same way at 941 ps, on the layout of
run 024 (commit af728d4), with the windows of release 1.0 (full load 7,578 to
28,474 ns, idle 28,629 to 33,334 ns). The power of its 3,349 spare cells
is given apart.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Latency
   * - RTL
     - Sign-off's testbench run of the workload (``bench``)
     - 32 cycles, every symbol
   * - RTL, synthesized netlist and final netlist
     - Workload runs of ``check-latency``
     - 32 cycles each

The workload run sustains 2.0 REs a cycle.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - Of which spare cells
     - SRAM macros
     - Total
   * - Full load
     - 15.942 mW
     - 0.116 mW
     - 2.895 mW
     - 18.837 mW
   * - Idle
     - 2.076 mW
     - 0.022 mW
     - 0.902 mW
     - 2.978 mW

Idle standard-cell power is 13.03% of full load, and 12.98% without the
spare cells, against the limit of 15%. Full-load standard-cell power is 5.7%
above release 1.1's 15.077 mW. The spare cells account for 0.116 mW of the
difference. The rest goes with a new layout that has 11.8% more wire than
release 1.1's (370,491 um against 331,248 um) and 6.81% SLVT cells against
5.53%. Sign-off's own average over the workload is 36.91 mW (release 1.1:
36.19 mW).

Leakage, measured by ``make spare-views`` beside each timing model, is
1.353 mW at SS and 0.940 mW at FF. The standard cells, spare cells included,
leak 0.451 mW at SS and 0.038 mW at FF (release 1.1: 0.384 and 0.031 mW), and
the macros' estimate is 0.902 mW at both corners.

Revision 3
----------

Revision 3 (ECO 2) was measured the same way on its layout of run 028, with
the windows of release 1.0. The workload has no dropped symbol, so the new
gates hardly switch in it, and the figures equal the base's to the last
digit given.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Latency
   * - Revision 3's RTL
     - Sign-off's testbench run of the workload (``bench``)
     - 32 cycles, every symbol
   * - RTL, resynthesized netlist and final netlist
     - Workload runs of ``check-latency``
     - 32 cycles each

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - Of which spare cells
     - SRAM macros
     - Total
   * - Full load
     - 15.942 mW
     - 0.116 mW
     - 2.895 mW
     - 18.837 mW
   * - Idle
     - 2.076 mW
     - 0.022 mW
     - 0.902 mW
     - 2.978 mW

Idle standard-cell power is 13.03% of full load, 12.98% without the spare
cells, as on the base. The 15 spare cells in use are counted with the spare
cells. Sign-off's own average over the workload is 36.91 mW, and its static
IR drop at SS 1.30%.

Compact derivative
------------------

The compact derivative (release 1.5) was measured the same way by its own
checks in run 032, on the layout that commit 2a7ea22 builds, with the
windows of release 1.0 (full load 7,578 to 28,474 ns, idle 28,629 to
33,334 ns) and sign-off's parasitics at SS. Its RTL is revision 3's.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Latency
   * - Revision 3's RTL
     - Sign-off's testbench run of the workload (``bench``)
     - 32 cycles, every symbol
   * - RTL, synthesized netlist and final netlist
     - Workload runs of ``check-latency``
     - 32 cycles each

The workload run sustains 2.0 REs a cycle.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - Of which spare cells
     - SRAM macros
     - Total
   * - Full load
     - 15.309 mW
     - 0.106 mW
     - 2.895 mW
     - 18.205 mW
   * - Idle
     - 2.071 mW
     - 0.019 mW
     - 0.902 mW
     - 2.973 mW

Idle standard-cell power is 13.52% of full load, and 13.49% without the
spare cells (2.052 of 15.204 mW), against the limit of 15%. Full-load
standard-cell power is 4.0% below release 1.4's 15.942 mW, with 14.6% less
wire (316,521 um against 370,649 um) and 4.71% SLVT cells against 6.81%.
Idle power is about the same as release 1.4's 2.076 mW, so the idle share
rose from 13.03%. Sign-off's own average over the workload is 36.40 mW
(release 1.4: 36.91 mW).

Leakage, measured by ``make compact-views`` beside each timing model, is
1.296 mW at SS and 0.934 mW at FF. The standard cells, spare cells included,
leak 0.394 mW at SS and 0.032 mW at FF (release 1.4: 0.451 and 0.038 mW),
and the macros' estimate is 0.902 mW at both corners.

Low-power build
---------------

The low-power build was measured the same way by its own checks in run
039, on its final layout with the fixed RTL, with the windows of release
1.0 (full load 7,578 to 28,474 ns, idle 28,629 to 33,334 ns) and sign-off's
parasitics at SS. Its RTL is revision 3's with the two fixes of
``eco/revision3_fixes.patch``. Release 1.6's figures (run 037) are in the
release notes.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Latency
   * - The build's RTL
     - Sign-off's testbench run of the workload (``bench``)
     - 32 cycles, every symbol
   * - RTL, synthesized netlist and final netlist
     - Workload runs of ``check-latency``
     - 32 cycles each

The workload run sustains 2.0 REs a cycle.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - Of which spare cells
     - SRAM macros
     - Total
     - Release 1.5's standard cells
   * - Full load
     - 14.715 mW
     - 0.139 mW
     - 2.895 mW
     - 17.610 mW
     - 15.309 mW
   * - Idle
     - 1.724 mW
     - 0.022 mW
     - 0.902 mW
     - 2.626 mW
     - 2.071 mW

Idle standard-cell power is 11.72% of full load, and 11.68% without the
spare cells, against the limit of 15%. Full-load standard-cell power is
3.9% below release 1.5's, where the build's target of 14.08 mW asks for 8%,
so the target is missed by 0.64 mW. Idle power is 16.8% below release
1.5's. At full load the clock group is 2.581 mW (release 1.5: 3.151 mW).
Sign-off's own average over the workload is 35.85 mW (release 1.5:
36.40 mW).

The standard cells, spare cells included, leak 0.262 mW at SS with the
default activity (release 1.5: 0.394 mW), against the build's limit of
0.394 mW, and 0.020 mW at FF, by the views' leakage files. The power check
takes the SS figure with the layout tool, as the timing views take theirs.
The layout has 2.94% SLVT cells against release 1.5's 4.71%.
