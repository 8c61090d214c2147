Run 027: trial layouts of ECO 2
===============================

The ECO script (``eco/eco2.tcl``) was run on copies of the base's final
database of run 025 in a working folder, each run taking about 10 seconds,
until the changed nets stayed on M1 to M4 and the netlist was proved equal
to revision 3. The nets that changed were compared with the base's DEF
(``eco/changed_nets.py``), and the layout tool's timer gave the slack
before and after each change (setup at SS 32.4 ps, hold at FF 6.2 ps, both
unchanged by every trial). Only the last trial is the ECO of record.

Holding the layers from M5 up
-----------------------------

The change may alter M1 to M7 and V1 to V6, and it aims at M1 to M4 and V1
to V3. The router was asked five ways:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Result
   * - 1
     - ``detailed_route -top_routing_layer M4`` on the whole design
     - Every net with wire above M4 was routed anew, no V4 was left, and
       2,741 violations remained after 4.8 minutes. Stopped.
   * - 2
     - top layer M7, global routing capacity of M5 to M7 taken to zero
     - Routed in 1 s with 0 violations, but three nets gained M5 wire,
       among them the new net ``eco2_response_data4``. The detailed router
       is not held to the global route's layers.
   * - 3
     - as 2, the changed nets routed first without timing
     - Ten nets gained M5 wire.
   * - 4
     - signal layers M2 to M4 for the incremental global route
     - Nine nets gained M5 wire.
   * - 5
     - a routing layer range of M2 to M4 on every changed net
     - No new wire above M4, but the two changed nets that already had M5
       and M6 wire (the drop ``u_cdc._0884_`` and the core reset ``_0211_``)
       were routed anew on M1 to M4, so M5 and M6 changed.
   * - 6
     - the range only on changed nets with no wire above M4
     - The two nets that keep M5 or M6 wire only gain a pin on the same
       cell row and are joined on M1 to M3. No wire changes from V4 up.

Trial 6 is what the script does. The layer range is set through a hook in
``tools/`` (``NET_LAYERS_HOOK``), because the command is the layout tool's
own. The router reported 0 violations and 0 antenna violations, and the
sign-off ``frozen`` check found 0 changes on V4 to M9.

Bit 15 of the counter
---------------------

The first plan had 11 gates: the saturation term taken off the increment,
the flag with its logic, bit 4 of the response word and bit 0 of ``ID``.
The project's own proof of the final netlist against revision 3's RTL
(``make eco2-equivalence``) ended without an answer (exit 2), with 9,081
registers unpaired, and so did the same proof of the unchanged base netlist
against revision 3's RTL, so the proof alone did not say what was wrong.
Sign-off's ``equiv`` check (``--only gatesim,equiv,rtl``) proved 10,717 of
10,718 registers' next states equal to revision 3's synthesized netlist and
named ``u_cdc.u_core.drop_count[15]``.

Bit 15's next state in the base is keep and (the carry into bit 14 and bit
14, or bit 15), in one AO32: revision 2's counter never passed 65,535, so
synthesis let bit 15 rise and never fall. The second plan (run 026) adds
three gates that make it toggle with its carry, and the AO32 reads the
toggle on all three data inputs. Sign-off's ``equiv`` then proved all
10,718 registers and 102 outputs.

The same run checked the frozen layout: 0 changes to ports, clock tree,
placement, base layers, pins, pin order, outline, and layers V4 to M9.

Layers that changed
-------------------

``make eco2-layer-report`` compares the GDS files of the base and of the
ECO. With the via cells' shapes counted as the top cell's wiring:

::

    layer 19/0 (M1): 0.792 um2 differ
    layer 20/0 (M2): 13.835 um2 differ
    layer 21/0 (V1): 0.648 um2 differ
    layer 25/0 (V2): 0.840 um2 differ
    layer 30/0 (M3): 35.989 um2 differ
    layer 35/0 (V3): 0.394 um2 differ
    layer 40/0 (M4): 18.234 um2 differ
    Vias added: 71 VIA_VIA12, 110 VIA_VIA23, 54 VIA_VIA34
    Vias removed: 54 VIA_VIA12, 52 VIA_VIA23, 3 VIA_VIA34
    Cells: 0 placements added, 0 removed

M1 changes only where a V1 cut's enclosure is drawn, and no cell's own M1
changes. The change therefore needs seven masks (M1, V1, M2, V2, M3, V3,
M4), where ECO 1 on release 1.0 changed 25 drawn layers.

Not done in these trials
------------------------

The trials were judged on the router's own check and the layout tool's
timer only. Sign-off on the layout of record is run 028.
