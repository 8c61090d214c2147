Run 039: the low-power build with revision 3's RTL fixes
=========================================================

.. image:: 039-lowpower-fixes.png
   :width: 420

Two defects were found in the RTL that every release carries, and both are
fixed in ``eco/revision3_fixes.patch``, which ``make lowpower-source``
applies to a copy of revision 3's sources for the low-power build alone.
The build was laid out once with the fixed RTL, in a build folder made
anew on a new machine, and signed off with ``make signoff-lowpower
SIGNOFF_FLAGS="-j 12 --record"`` at commit af2beeb. Releases 1.0 to 1.5 keep
their sources, and release 1.5 rebuilt in the same folder to its recorded
DEF.

The defects
-----------

A core-register or table word 3 write waits in the crossing
(``ahb_hreadyout`` low) while the channel finishes an earlier request. The
held request was loaded from the ``ahb_hwdata`` port at the edge that
launched the write, not at the write's first data-phase edge. When
``hresetn`` fell during the wait, the master, reset by the same signal,
drove its reset value before the synchronized reset reached the channel,
and the core wrote that value. The new bench shows it on revision 3's RTL,
for every one of its 8 clock phases, when ``hresetn`` falls between W+2
and W+3:

::

    ERROR ... entry 11 reads 01010101 02020202 03030303 00000000 after its write ended ABANDONED,
          hresetn fell between W+2 and W+3 at phase 0, the old or the staged entry expected
    ERROR ... DROP_FLAGS reads 0x00000000 after its write of 0 ended ABANDONED,
          hresetn fell between W+2 and W+3 at phase 0, 0x00000009 expected

The crossing now holds the write data at the first data-phase edge of a
channel write (32 flip-flops on ``hclk``, not reset) and launches a waiting
write from that copy.

The table SRAM's enable came from ``ram_ce``, a scan flip-flop, without the
shift term that the six bank macros have, so the macro was clocked in every
shift cycle whose chain bit there was 1. The scan check's new SRAM item
shows it on release 1.5's final netlist:

::

    FAIL  SRAM u_tapgen.u_table.u_ram: 331 enabled and 167 written of 1395 edges at its clock pin,
          1064 with an unknown enable or write; enable not low at 1395 of 1741 clk edges

The enable is now ``ram_ce & !scan_en``.

Layout
------

The first placement of the fixed netlist used the dense spare regions of
run 037 and failed two items of the spare-cell check: 4 estimator
flip-flops had 3 groups in reach, and one spare flip-flop on ``hclk`` stood
among 245 ``clk`` and 243 ``hclk`` flip-flops. ``make lowpower-regions``
wrote the regions again from a placement of the fixed netlist, with both
boxes about 10 um larger, and the placed layout then passed all nine items
with 200 groups. The flow then ran to GDS without a change of settings.

The ECO stage's power recovery changed no cell at any margin from 5 to
20 ps: its sizing step found no move and its buffer step was taken back.
The layout therefore keeps the repairs' threshold voltages, with 2.94% SLVT
cells where run 037 had 1.65%, and leaks 0.262 mW.

Sign-off
--------

::

    SIGNOFF PASS sawatch_pnc_lowpower: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack    setup/func/SS 0.027525 ns, s_axis_tvalid to u_in.entry[1][29]$_DFFE_PP_/D
                   hold/func/FF 0.009926 ns, u_symbuf.write_data[124]$_DFFE_PP_/QN to u_symbuf.g_bank[5].u_sram.u_ram/wd_in[4]
    PASS  ir       drop/VDD 0.51651 %, drop/VSS 0.50095 %
    PASS  clocks   port_skew/func/SS/clk 0.013337 ns (at most 0.04705)
    PASS  drc      0 violations on the default draw (62 of 308 windows)

Every own check passed but the power check's full-load item, which stays
in the pending list:

::

    PASS  check-scan          8 chains at their lengths; 0 enabled and 0 written edges at each of 7 SRAM macros
    PASS  check-reset-x
    PASS  check-cell-mix      2.94% SLVT, 97.46% of flip-flops behind 78 gates
    PASS  check-utilization   71.21% at the floorplan with the spare cells, 69.78% without (target 71 +- 1%)
    FAIL  check-power         full load 14.715 mW (limit 14.08), idle 11.72%, leakage 0.2621 mW (limit 0.394)
    PASS  check-latency       32 cycles in the RTL and both netlists
    PASS  spare-cells-check   all 9 items, 200 groups
    PASS  wiring-check        0 faults
    PASS  check-layout
    PASS  pins: 247 signal pins of the final layout equal to release 1.5's

``make lowpower-equivalence`` proved the synthesized, scan-stitched and
final netlists EQUIVALENT to the fixed RTL. ``make
lowpower-scan-sram-selftest`` failed release 1.5's netlist as above.

The power targets' self-test, which ``make signoff-lowpower`` runs last,
failed at first with "no power report", because it reads release 1.5's
sign-off parasitics and release 1.5 had not yet been signed off in this
build folder (``make signoff`` signs it off first). After ``make
signoff-compact`` it passed:

::

    power-load-target: the bad input failed as expected: FAIL  full-load standard-cell power 15.309 mW (limit 14.08 mW)
    power-leakage-target: the bad input failed as expected: FAIL  standard-cell leakage 0.5792 mW at SS with the default activity (limit 0.394 mW)

Views
-----

``make lowpower-check-views`` passed all 45 comparisons of the views with
the layout, the model's input capacitances within 0.052 fF (``hclk``), and
the spare-cell list (3,400 cells). The abstract's drop-in comparison with
release 1.5's then failed as before, and the reverse comparison and the
feed points were run by hand: the feed points equal release 1.5's, and each
direction fails the margin obstructions of M2 to M7 alone:

::

    check-lef-dropin: 6 of 54 comparisons failed
    FAIL  margin obstructions M2: 96 rectangles outside the core, 48 reach 51.8378 um2 outside the reference's
    FAIL  margin obstructions M4: 294 rectangles outside the core, 264 reach 123.2592 um2 outside the reference's
    (reverse) FAIL  margin obstructions M2: 58 rectangles outside the core, 21 reach 35.9067 um2 outside the reference's

The ``clk`` capacitance that failed in run 038 passes in this layout. The
margin stays in the pending list.

Run 037 against run 039
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037 (release 1.6)
     - Run 039 (fixed RTL)
   * - Synthesized cells, cell area
     - 54,985, 9,772.6 um2
     - 55,012, 9,804.3 um2
   * - WNS at SS (TT, FF), TNS
     - +11.6 ps (+175.2, +249.1), 0
     - +27.5 ps (+177.0, +254.9), 0
   * - Hold at SS and FF
     - +22.6 ps, +10.3 ps
     - +29.7 ps, +9.9 ps
   * - Shift setup at SS
     - +431 ps
     - +442 ps
   * - Static drop, VDD and VSS
     - 0.56%, 0.65%
     - 0.52%, 0.50%
   * - Full-load standard-cell power
     - 14.571 mW
     - 14.715 mW
   * - Sequential, combinational and clock groups at full load
     - 6.243, 5.763, 2.566 mW
     - 6.235, 5.899, 2.581 mW
   * - Idle power, share
     - 1.685 mW, 11.57%
     - 1.724 mW, 11.72%
   * - Leakage at SS, default activity
     - 0.212 mW
     - 0.262 mW
   * - SLVT cells (without spares)
     - 1.65%
     - 2.94%
   * - Clock buffers, hold buffers
     - 823, 5,080
     - 681, 5,563
   * - Spare groups
     - 182 (3,094 cells)
     - 200 (3,400 cells)
   * - Wire
     - 339,465 um
     - 335,588 um

Power figures are the power check's and ``make lowpower-power-breakdown``'s
on sign-off's SS parasitics. The full-load figure rose by 0.14 mW, most of
it in combinational cells that the recovery did not size down.

Not checked here
----------------

DRC was judged on sign-off's default draw only. The release bars
(``--release``) were not run, and of the other six levels only release 1.5
was signed off again (SIGNOFF PASS, for the self-test's parasitics).
