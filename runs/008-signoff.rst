Run 008: whole sign-off
=======================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` at commit 920706e rebuilt the
layout from synthesis to GDS, ran the whole ``signoff`` command in both modes
at SS, TT and FF, and then the project's own checks. The verdict was
SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable. Every own check passed.

Before this run
---------------

A whole run on the layout of 01:48 (before commits 8d1d3ef to 4f3ec8c) had
failed five checks. Each was mended at its cause:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - ``slack``
     - ``setup/shift/SS`` -0.380 ns, ``rst_n`` to
       ``u_core_reset.stage[0]``: the reset budget of a tenth of the 10 ns
       shift period exceeded the 941 ps bound
     - Reset budget of a tenth of the functional period in every mode
       (8896120)
   * - ``crossings``
     - 178 crossings with no entry; then the reset scheme failed because the
       raw ``hresetn`` reached ``u_ahb.access_start`` and two clock-gate
       enables through an OA222 that synthesis built for the test bypass
     - Crossing entries for the channel and the resets (b109a32); the bypass
       built from kit cells (7a1a192)
   * - ``structure``
     - ``ahb_htrans[0]`` unread
     - Allowed with its reason: NONSEQ and SEQ are served alike
   * - ``drc``
     - 158 markers of M6.W.2 and 27 of V7.M7.EN.1 on the supply via stacks
     - Stacks limited to eight rows of cuts (4f3ec8c)
   * - ``rtl``
     - ``u_cdc.u_core.dropped`` differed: the layout was older than the RTL
     - Passed once the layout was rebuilt from the current RTL

Report lines
------------

::

    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 406 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  ir           2 of 2 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  rtl          7 of 7 items passed, 972 s
    SIGNOFF PASS sawatch_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +23.2 / +220.8 / +283.6 ps
   * - Setup slack, ``shift``, SS
     - +492.3 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +24.2 / +15.1 / +7.6 ps
   * - Clock latency at SS, skew, port skew
     - 257 ps, 18.2 ps, 8.1 ps
   * - Clock slew at registers, TT
     - 27.2 ps
   * - Die
     - 238.896 x 149.310 um, 35,670 um2
   * - Synthesized cells, placed cells
     - 51,925, 57,412
   * - Utilization by the specification's measure, floorplan and final
     - 54.10%, 54.04%
   * - SLVT share, flip-flops behind gates
     - 5.53%, 97.45%
   * - Power over the workload (SS), of it macros
     - 36.19 mW, 23.55 mW
   * - Static IR drop
     - 1.05% (6.6 mV)
   * - Idle standard-cell power against full load
     - 1.974 mW against 15.077 mW, 13.09%
   * - Latency in RTL, synthesized and final netlists
     - 32, 32, 32 cycles
   * - Lines, branches covered; mutants caught, of them control
     - 99.8%, 98.6%; 96.7%, 90.0%

.. image:: 008-signoff.png

Not checked or estimated
------------------------

* DRC ran on 72 of the die's 360 windows, as sign-off samples them; another
  seed draws other windows. 21,841 markers lie in 12 rules that stock blocks
  break too and are not judged.
* The SRAMs have no layout in the kit: DRC and LVS take them as black boxes
  from their LEF pins, and their typical-only timing view makes every path
  through them an estimate.
* Macro power is Liberty's plus the locked 3 mW each, so power and IR drop are
  estimates. IR drop is fed over all 20 M9 pin shapes of each supply, as the
  chip's grid feeds the block; the chip's own drop comes on top.
* ASAP7 has no antenna rules and no LVS deck with device extraction.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.
* 1,107 of 32,718 compare points of the RTL check rest on 20,000 random
  cycles (the lane products that synthesis restructured), not on a proof.
