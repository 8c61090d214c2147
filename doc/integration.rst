Integration notes
=================

These notes are for the chip team that places ``sawatch_pnc`` on the die,
eight times, once per component carrier. The ports and registers are in the
interface description; the processing, resets and floorplan in the
specification.

Clocks and resets
-----------------

Drive ``clk`` at 1.0625 GHz and ``hclk`` at 400 MHz; they may be asynchronous
to each other. The block synchronizes both resets itself. Hold ``rst_n`` low
for at least 16 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles,
with both clocks running. After ``hresetn`` rises, the slave ignores AHB
transfers for two ``hclk`` cycles, so an AHB master released by the same reset
must wait two cycles before its first transfer.

Start-up
--------

1. Release both resets.
2. Poll ``CORE_STATUS`` until bit 0 reads 1.
3. Load every table entry that the slopes can reach (all 256 for a general
   table) and set ``SLOPE_SHIFT`` and ``GAP_LIMIT`` if the defaults do not
   suit the carrier.
4. Start the detector stream. The first symbol after a core reset is
   discarded up to its ``s_axis_tlast``, so a detector that starts at a symbol
   boundary may send a single beat with ``s_axis_tlast`` first.

Streams
-------

The detector stream may pause at any beat. ``s_axis_tready`` falls only in
the cases that the interface description lists, none of which occurs in
normal operation. The demapper stream has no back-pressure: the demapper must
take one beat in every cycle that ``m_axis_tvalid`` is high. Each symbol
leaves 32 ``clk`` cycles after its last beat was accepted.

Timing budgets
--------------

The block was closed with these external budgets, counted from the mean clock
arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``m_axis_*``
     - ``clk``
     - 
     - 375 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``rst_n``, ``hresetn``
     - own clock
     - 94 ps and 250 ps, a tenth of the functional period, in both modes
     -
   * - ``scan_*``, ``test_mode``
     - own clock
     - 30% of the period
     - 30% of the period

Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Power
-----

The supply pins are the M9 straps of the block's mesh. Feed them from the
chip's M9 or bump grid directly above. Sign-off takes 3 mW for each SRAM
macro on top of its Liberty power.

Test
----

Scan has eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on ``clk`` and
chain 7 on ``hclk``. In shift mode hold ``scan_en`` and ``test_mode`` at 1 and
run both clocks at 10 ns. ``test_mode`` bypasses the reset synchronizers, so
the reset ports reach the registers directly. The SRAM enables are held low in
shift.

Views
-----

``make views`` writes the hand-off views of the final layout to
``build/views/``. Each view is a stage of its own and is written again only
when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Target
   * - ``sawatch_pnc.gds``
     - Layout, with the kit's cells as instances
     - ``views-gds``
   * - ``sawatch_pnc.lef``
     - Abstract with the signal pins, the M9 supply straps as ``VDD`` and
       ``VSS`` pins, and the obstructions of M1 to M9
     - ``views-lef``
   * - ``sawatch_pnc.v``
     - Scan-inserted netlist, without supplies, fill, decap and tap cells
     - ``views-netlist``
   * - ``sawatch_pnc_SS.spef``, ``sawatch_pnc_FF.spef``
     - Parasitics of the slow corner (maximum RC) and of the fast corner
       (minimum RC)
     - ``views-spef``
   * - ``sawatch_pnc_func.sdc``, ``sawatch_pnc_shift.sdc``
     - Constraints of the functional and the scan shift mode
     - ``views-sdc-func``, ``views-sdc-shift``
   * - ``sawatch_pnc_SS.lib``, ``sawatch_pnc_FF.lib``
     - Timing models with the arcs of the ``clk`` and ``hclk`` ports, the pin
       capacitances and the die area
     - ``views-lib-SS``, ``views-lib-FF``
   * - ``build/views_work/leakage_SS.txt``, ``leakage_FF.txt``
     - Leakage of the final layout at each corner, standard cells and SRAM
       macros apart
     - ``views-lib-SS``, ``views-lib-FF``

ASAP7 has one set of extraction rules, so both SPEF files come from one
extraction and are the same file under two names. The layout is extracted as
sign-off extracts it, with the same via resistances, so timing with these
files gives sign-off's slacks.

The constraints are written from the final layout with both corners loaded.
Each port budget counts from the register whose clock arrival lies nearest the
mean at both corners, named as the reference pin, so the files need neither
the flow's scripts nor sign-off's port budget procedures. They keep the
driving cell and load given under timing budgets.

Each timing model is written with only its corner's libraries loaded and from
the functional constraints without the driving cell, so no arc contains a
driver's delay. The model writer leaves out the exceptions that name pins
inside the block, so the models give ``rst_n`` and ``hresetn`` ordinary setup
and hold checks against their clocks. Both resets are synchronized inside the
block, as described under clocks and resets, so these checks can be waived at
the chip. The models carry no leakage. It is measured on the final layout at
each corner, in the same session as the model, and the leakage files give it.

In shift mode, OpenSTA with the kit's Liberty passes only the falling edge
through a clock gate whose test enable is held at 1, which leaves the
registers behind the gates unclocked. To time shift mode, remove the
condition ``(ENA) + (!ENA * SE)`` from the clock arc of the ``ICG`` cells in a
copy of the kit's register libraries, as ``make check-views`` does.

``make check-views`` reads the abstract back against the layout. It then
times the netlist with each corner's SPEF, the kit's Liberty (with the
register libraries copied as above) and each mode's constraints in OpenSTA,
one session for each mode and corner, and compares the worst setup and hold
slacks with those of the final layout timed with the committed constraints.
It also times the worst port of every interface through each model (setup and
hold of the inputs, the longest and shortest clock-to-output of the outputs)
and compares it with the layout, together with the area and every input's
capacitance. Slacks and arcs must agree within 2 ps, and the target fails
otherwise, or when a view is missing. ``make check-views-selftest`` shows the
comparison failing on the figures in ``tests/cases/views_bad``.

The SRAM macros are ``fakeram_256x128`` from the ASAP7 platform. Their view is
typical only, so every figure that depends on them is an estimate.
