Run 010: whole sign-off from a clean checkout
=============================================

A fresh clone at commit 1c3cf4a, with the die outline frozen and the supply
via stacks of run 009, ran ``make ci`` and then ``make signoff
SIGNOFF_FLAGS="-j 10"``. The build went from the RTL through synthesis,
layout and GDS to the whole ``signoff`` run and the project's own checks in
25 minutes 53 seconds.

::

    PASS  drc          3 of 3 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  rtl          7 of 7 items passed, 1257 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sawatch_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out identical to run 008's: every figure of that record
repeats to the last digit (setup +23.2 ps at SS, hold +7.6 ps at FF, die
238.896 x 149.310 um, 51,925 synthesized cells, IR drop 1.05%, idle power
13.09% of full load). The ``record`` check, not applicable in run 008 because
that run wrote ``runs/signoff.csv``, now compares against it and passes.
Freezing the outline at the size that the floorplan had computed changed
nothing, as intended.

All six own checks passed: scan shift through all eight chains, no unknown
control output after reset, 5.53% SLVT and 97.45% of flip-flops behind gates,
54.1% utilization at the floorplan, idle power 13.09% of full load, and
latency 32 in the RTL and both netlists.

The DRC deck covers 72 of the die's 360 windows per draw. On the same final
layout, ``signoff run ... --only drc --seed 2`` and ``--seed 3`` drew two more
samples, and both passed with no judged marker (22,757 and 22,290 markers in
the 12 rules that stock blocks break too). Three draws of 72 cover at most
216 windows, so part of the die has still not been through the deck.
