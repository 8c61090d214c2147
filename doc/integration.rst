Integration notes
=================

These notes are for the chip team that places ``sawatch_pnc`` on the die,
eight times, once per component carrier. The ports and registers are in the
interface description; the processing, resets and floorplan in the
specification.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``sawatch_pnc.gds``
   * - Abstract
     - ``sawatch_pnc.lef``
   * - Timing models
     - ``sawatch_pnc_SS.lib`` and ``sawatch_pnc_FF.lib``, each written in a
       session with only its corner loaded
   * - Scan-inserted netlist
     - ``sawatch_pnc.v``
   * - Parasitics
     - ``sawatch_pnc.spef``
   * - Constraints
     - ``sawatch_pnc.sdc`` (functional mode)

The SRAM macros are ``fakeram_256x128`` from the ASAP7 platform. Their view is
typical only, so every figure that depends on them is an estimate.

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
