Run 017: revision 2 bench with review cases C7 and C14
======================================================

Commit 253761f added two checks to revision 2's ``counters`` run, for rows C7
and C14 of the design review, which run 016 had left open. Halfword, byte and
misaligned writes to both counters must end with ERROR and leave
``DROP_FLAGS``, ``DROP_COUNT`` and ``SYMBOL_COUNT`` as they were. A
configuration push after a clear of either counter must leave both counts at
the events since the clear. Only the testbench part of
``eco/revision2.patch`` changed, so the patched RTL, its synthesis and the ECO
layout stayed those of run 016.

Each check was seen to fail on a wrong expectation before it went in:

::

    read of DROP_COUNT after the refused halfword write (hsize 1, 0x0014) at 0x0014 gave 0x00000004, 0x00000005 expected
    DROP_COUNT halfword write (write, hsize 2, 0x0014) ended OKAY, ERROR expected
    read of DROP_COUNT after the push that follows the DROP_COUNT clear at 0x0014 gave 0x00000003, 0x00000000 expected
    read of SYMBOL_COUNT after the push that follows the SYMBOL_COUNT clear at 0x0018 gave 0x00000002, 0x00000000 expected

A clear repeated on purpose before the push made the push check fail with
0 in place of 3 and 2. Both checks behave alike in revision 1, so they pass
on release 1.0's RTL, and ``make eco-tests-on-release`` still finds exactly
the seven expected failures there.

On the build of run 016, ``make signoff-eco1 SIGNOFF_FLAGS="--release -j 10"``
at commit 253761f took 21 minutes:

::

    PASS  bench        15 of 15 items passed, 110 s
    PASS  gatesim      22 of 22 items passed, 906 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 967 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sawatch_pnc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  check-scan
    PASS  check-reset-x
    PASS  check-cell-mix
    PASS  check-utilization
    PASS  check-power
    PASS  check-latency

The bench passed every run on the patched RTL and on both netlists. Coverage
stayed at 99.8% of lines and 98.6% of branches, and 96.7% of mutants were
caught (90% in control logic). The ECO layout's DEF is the file of run 016
(SHA-256 d3a110b5...2c2). The ``counters`` run grew from 224.2 to 239.5 us of
simulated time.

The push check reads ``CORE_STATUS`` once after the configuration writes and
requires the push to be pending. It read 0x3 in both rounds, but a shorter
channel latency could let the push finish before that read.
