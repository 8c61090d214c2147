Integration notes
=================

``sawatch_pnc`` is a flat hard macro of 238.896 x 149.310 um that the chip
places eight times, once per component carrier. These notes give you what
placing, feeding, clocking, timing and testing it needs. The ports and
registers are in the interface description, and the processing, resets and
floorplan in the specification. Figures come from the release run (run 014)
and the sign-off run before it (run 013), which built the same layout.

Placing the block
-----------------

The LEF abstract is the exact source for every pin and obstruction. The
block's origin is its lower-left corner, and its cell class is ``BLOCK``.

.. list-table:: Pins by group
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Order and position
   * - ``s_axis_tdata[47:0]``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tuser[19:0]``, ``s_axis_tlast``
     - 71
     - West
     - M4
     - ``tdata`` bit 0 lowest, then ``tvalid``, ``tready``, ``tlast`` and
       ``tuser``, from 104.364 to 112.620 um
   * - ``m_axis_tdata[47:0]``, ``m_axis_tuser[16:0]``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - 67
     - East
     - M4
     - ``tdata`` bit 0 lowest, then ``tuser``, ``tlast`` and ``tvalid``,
       from 88.332 to 94.668 um
   * - ``clk``
     - 1
     - North
     - M5
     - 115.500 um, near the middle of the edge
   * - ``scan_out[7:0]``, ``scan_en``
     - 9
     - North
     - M5
     - ``scan_out`` from 116.652 to 117.324 um, ``scan_en`` at 138.444 um
   * - ``rst_n``, ``test_mode``, ``hresetn``, ``hclk``
     - 4
     - North
     - M5
     - 202.188, 210.252, 215.244 and 215.340 um
   * - AHB-Lite (``ahb_*``)
     - 87
     - North
     - M5
     - ``hrdata``, ``hready``, ``hsel``, ``htrans``, ``haddr``, ``hsize``,
       ``hwrite``, ``hwdata``, ``hreadyout``, ``hresp``, from 215.436 to
       223.692 um, each bus with bit 0 first
   * - ``scan_in[7:0]``
     - 8
     - North
     - M5
     - 236.172 to 236.844 um
   * - ``VDD``, ``VSS``
     - 20 each
     - Over the block
     - M9
     - Straps 1.6 um wide from 2.151 to 147.159 um, ``VSS`` at
       4.36 um plus multiples of 12 um, ``VDD`` at 7.56 um plus multiples of
       12 um

Positions are the pin centres along the edge, from the origin. Within a bus
the pins stand at a pitch of 0.096 um, every second M4 or M5 track. The
block's tracks start at its origin, and its 2.16 um margin is a multiple of
the row height, the site width and the M4 and M5 pitch. Placing the origin on
the same grid of the chip (0.432 um in x, 2.16 um in y) keeps the pins on the
chip's tracks. No chip-level placement was tried.

Orientation
~~~~~~~~~~~

The block may be placed in ``N`` (R0), ``FS`` (MX), ``FN`` (MY) or ``S``
(R180). It must not be turned by 90 degrees, because its edge pins lie on the
horizontal M4 and vertical M5 layers and its supply straps run vertically on
M9. Only ``N`` and ``FS`` keep the detector on the west edge and the demapper
on the east edge. ``FS`` moves the AHB, clock, reset and test pins to the
south edge and leaves the supply straps at the same x positions. ``FN`` and
``S`` swap the west and east edges and move each strap to the mirrored x
position, so ``VDD`` then lies 1.6 um west of where ``VSS`` lay.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Route no chip signal over the block on M1 to M7. The abstract obstructs these
layers over the whole core and by shape in the 2.16 um margin, so the pins
stay reachable from outside the edge. On M8 the abstract obstructs the
block's horizontal supply straps, 1.6 um wide with a ``VSS`` and ``VDD`` pair
every 12 um. On M9 it gives the vertical straps as the ``VDD`` and ``VSS``
pins and obstructs each pair together with the 1.6 um between its two straps,
which leaves 7.2 um open between pairs. The open area on M8 and M9 is meant
for the chip's supply grid, not for signals.

Power
-----

The chip's grid must connect to all 40 M9 straps, over their full length
where it can, with straps or bumps of the same net directly on them. The block
has no other supply pin. Sign-off took every M9 strap as a feed point and
measured a static drop of 1.05% (6.6 mV) at the slow corner with the workload
activity (run 013). That is the block's share of the 3% limit, so the chip's
own grid, from the bumps down to the M9 straps, may drop at most the remaining
1.95%. Sign-off adds 3 mW to each SRAM macro's own power, which is pessimistic
when, as here, the macro clocks are gated by access.

Leakage of the final layout, measured beside each timing model because the
models carry none (run 014):

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Total
   * - SS, 0.63 V, 100 C
     - 0.384 mW
     - 0.902 mW
     - 1.286 mW
   * - FF
     - 0.031 mW
     - 0.902 mW
     - 0.934 mW

The SRAM figure comes from the typical-only macro view at both corners and is
an estimate.

Clocks
------

Drive ``clk`` at 1.0625 GHz and ``hclk`` at 400 MHz. They may be asynchronous
to each other. Each clock port feeds its own tree, whose first cells are the
unit clock gates placed beside the port. For chip-level balancing, the clock
insertion delay is the mean arrival at the registers, measured by sign-off
with extracted parasitics (run 013):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 257.0 ps
     - 187.3 ps
     - 149.1 ps
   * - ``hclk``
     - 125.1 ps
     - 90.8 ps
     - 72.0 ps

Sign-off measured a clock skew of 18 ps and found the registers on port
paths within 8 ps of the mean arrival (run 013). The timing models already
contain the insertion delay in every arc.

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

Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The hold
slack inside the block is 7.6 ps at FF, at the write data of an SRAM bank. If
flat chip-level timing reads hold inside the block a few ps worse than the
block's own timing, check these paths first.

Resets and start-up
-------------------

The block synchronizes both resets itself. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles, with both
clocks running. After ``hresetn`` rises, the slave ignores AHB transfers for
two ``hclk`` cycles, so an AHB master released by the same reset must wait two
cycles before its first transfer.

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
normal operation. The demapper stream has no back-pressure, so the demapper
must take one beat in every cycle that ``m_axis_tvalid`` is high. Each symbol
leaves 32 ``clk`` cycles after its last beat was accepted.

Test
----

In shift mode, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
10 ns. ``test_mode`` bypasses the reset synchronizers, so the reset ports
reach the registers directly, and the SRAM enables are held low. Each chain
runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flip-flops have only
an inverted output, so the data inverts at every flip-flop and at every
inverter on the chain. Pattern generation must follow the netlist's chains.
The scan shift check of run 013 shifted every chain at its listed length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 1,459
   * - 1
     - ``clk``
     - 1,460
   * - 2
     - ``clk``
     - 1,460
   * - 3
     - ``clk``
     - 1,459
   * - 4
     - ``clk``
     - 1,460
   * - 5
     - ``clk``
     - 1,460
   * - 6
     - ``clk``
     - 1,460
   * - 7
     - ``hclk``
     - 327

The stitching stage writes the order of every chain to
``build/layout/scan_chains.txt``.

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
slacks with those of the final layout, read from its DEF and timed in
OpenSTA too, with the same libraries and the committed constraints. The
layout tool's own timer takes other conditional arcs of some cells, such as
AO331 and the full adder, by up to 14 ps a stage, so it would not give the
same slacks as the views. It also times the worst port of every interface through each model (setup and
hold of the inputs, the longest and shortest clock-to-output of the outputs)
and compares it with the layout, together with the area and every input's
capacitance. Slacks and arcs must agree within 2 ps, and the target fails
otherwise, or when a view is missing. ``make check-views-selftest`` shows the
comparison failing on the figures in ``tests/cases/views_bad``.

The SRAM macros are ``fakeram_256x128`` from the ASAP7 platform. Their view is
typical only, so every figure that depends on them is an estimate.

Revision 2
~~~~~~~~~~

Release 1.1 is revision 2, made by ECO 1 on release 1.0's routed layout.
``make eco-views`` writes its views under the same names to
``build/eco1/views/``, and ``make eco-check-views`` compares them with the ECO
layout as above. The outline, the pins and their order, the clock tree and
the place of every cell of release 1.0 are unchanged, as sign-off's frozen
check holds, and the pins of the two abstracts are identical. Their
obstructions differ only along the rerouted nets and at the new gates, on M3
to M7 and the threshold-voltage layers. Budgets, clock insertion, scan chains
and leakage are those given above.

Speed grade 1.2 GHz
~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade is revision 2 laid out anew for ``clk`` at 1.2 GHz
(833 ps). ``hclk`` stays at 400 MHz. ``make grade-views`` writes its views
under the same names to ``build/g1200/views/``, and ``make grade-check-views``
compares them with its layout and holds its abstract to release 1.1's.

The grade replaces release 1.1 in the chip's floorplan. Outline, every pin's
layer, shape, place and order, and the M8 and M9 straps are release 1.1's,
as sign-off's frozen check and the abstract check hold, and M1 to M7 are
closed over the core as before. Inside the core the layout is new. The die
margin, the 2.16 um ring outside the core, holds release 1.1's own wiring
from each pin to the core edge and nothing else (run 021), so every
obstruction of the grade's abstract outside the core lies inside release
1.1's on its layer, and a chip route that is legal against release 1.1's
abstract is legal against the grade's. The grade's margin obstructions are
its unmerged shapes, smaller than release 1.1's merged ones. The register
map, ``ID`` included, is revision 2's.

What the chip must redo for the grade:

* Drive ``clk`` at 1.2 GHz, and close the detector and demapper at 833 ps.
  The demapper receives 2 REs a cycle, 2.4 GRE/s. The port budgets stay in
  picoseconds (detector 425 ps, demapper 375 ps, AHB-Lite 1.25 ns).
* Time the chip with the grade's models (``build/g1200/views/sawatch_pnc_SS.lib``
  and ``_FF.lib``), netlist and SPEF, in place of release 1.1's. They keep the
  cell name ``sawatch_pnc``, so keep the two grades' views in separate
  libraries.
* Balance ``clk`` to the grade's insertion delay, which is shorter than
  release 1.1's:

  .. list-table::
     :header-rows: 1

     * - Clock
       - SS
       - TT
       - FF
     * - ``clk``
       - 231.2 ps
       - 171.4 ps
       - 138.3 ps
     * - ``hclk``
       - 129.5 ps
       - 93.5 ps
       - 73.9 ps

  Sign-off measured 22.9 ps of clock skew and found the port registers within
  12.3 ps of the mean arrival (run 021).
* Analyse the chip's grid again at 1.2 GHz. Sign-off measures 41.43 mW for
  the block on the workload at SS, 14.5% more than release 1.1's 36.19 mW,
  so each copy draws about 66 mA from the 0.63 V supply at SS, against about
  57 mA. The block's own static drop, fed over every M9 strap, is 1.00% on
  VDD and 1.08% on VSS (6.8 mV), which leaves 1.92% of the 3% to the chip's
  grid. A chip grid that used its full 1.95% at 1.0625 GHz drops about 2.2%
  with the grade's current, so the released split does not hold.
* Run the chip's antenna check and generate the scan patterns again, since
  the netlist and the chains are new. The scan ports and the chain lengths
  are in the test section, with chains 0 to 6 of 1,459 or 1,460 flip-flops
  and chain 7 of 327.
* Scale any ``GAP_LIMIT`` that firmware writes by 941/833, as
  min(round(v × 941/833), 65,535), and leave 65,535 as it is. The grade's
  reset value is already scaled (48,236).

Leakage of the grade's final layout, measured beside each timing model (runs
019 and 021, which gave the same figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Total
   * - SS, 0.63 V, 100 C
     - 0.487 mW
     - 0.902 mW
     - 1.390 mW
   * - FF
     - 0.041 mW
     - 0.902 mW
     - 0.943 mW

Spare-cell base
~~~~~~~~~~~~~~~

The spare-cell base is revision 2 laid out anew at 941 ps with 197 groups of
spare cells, so that a later logic change can be made in the metal layers
alone. ``make spare-views`` writes its views under the same names to
``build/spare/views/``, together with ``sawatch_pnc_spare_cells.txt``, which
lists every spare cell with its group, kind, cell, place and tie net. ``make
spare-check-views`` compares the views with the layout, the list with one
written anew from the final layout, and the abstract with release 1.1's.

The base replaces release 1.1 in the chip's floorplan and wiring. Outline,
every pin's layer, shape, place and order, the M8 and M9 straps and the die
margin's wiring are release 1.1's, as for the 1.2 GHz grade, and so are the
register map and ``ID`` (0x504E4302). Inside the core the layout is new,
with a new clock tree and new scan chains.

What the chip must redo for the base:

* Balance ``clk`` and ``hclk`` to the base's insertion delays, measured by
  sign-off as the mean arrival at the registers (run 024):

  .. list-table::
     :header-rows: 1

     * - Clock
       - SS
       - TT
       - FF
     * - ``clk``
       - 265.3 ps
       - 193.3 ps
       - 153.6 ps
     * - ``hclk``
       - 128.4 ps
       - 93.3 ps
       - 74.0 ps

  Release 1.1's ``clk`` arrived at 257.1, 187.4 and 149.1 ps, so a chip
  balanced to it sees 8.2 ps of skew at SS on every detector and demapper
  path. Sign-off measured 21.5 ps of clock skew and found the port registers
  within 9.9 ps of the mean arrival.
* Time the chip with the base's models (``build/spare/views/sawatch_pnc_SS.lib``
  and ``_FF.lib``), netlist and SPEF in place of release 1.1's. They keep the
  cell name ``sawatch_pnc``.
* Generate the scan patterns again. Chains 0 to 6 now hold 1,486 or 1,487
  flip-flops and chain 7 holds 336, the spare flip-flops among them (21, 31,
  20, 22, 16, 15, 63 and 9 on chains 0 to 7).
* Check the chip's grid with the base's current. Sign-off measures 36.91 mW on
  the workload at SS (release 1.1: 36.19 mW) and a static drop of 1.30% on
  VDD and 1.09% on VSS (release 1.1: 1.05% and 0.88%), which leaves 1.70% of
  the 3% to the chip's grid, against 1.95% for release 1.1.

Leakage of the base's final layout, measured beside each timing model
(run 024):

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Total
   * - SS, 0.63 V, 100 C
     - 0.451 mW
     - 0.902 mW
     - 1.353 mW
   * - FF
     - 0.038 mW
     - 0.902 mW
     - 0.940 mW

Metal-only changes on the spare-cell base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later logic change on the base may alter the top cell's wiring on M1 to
M7 and the vias V1 to V6, and nothing else. The wells, fins, gates, active,
selects, SDT, LISD, LIG, V0 and the cells' own M1 belong to the placed cells
and stay. No instance is added, removed, moved, resized or given another cell,
the fill and the taps included, and the pins, the outline, V7, M8, V8 and M9
stay as they are.

A spare cell is taken into use as follows:

#. Find the spare cells of the functions that the change needs near the
   registers and ports that it drives, by name in
   ``sawatch_pnc_spare_cells.txt``. Four groups lie within 15 um of every
   register of the register file, counters, AHB slave, angle unit and phase
   history, and one within 15 um of every other standard cell. A four-input
   AND is an AND3 followed by an AND2.
#. In a script on the base's routed database, disconnect each input pin of
   the spare cell from its group's tie net and connect the pins and the
   output to the change's nets. A spare flip-flop keeps its clock and its
   place on its chain, and only its data input leaves the tie net. A spare
   flip-flop that must see every cycle of a unit takes that unit's root
   clock gate, as the flag of revision 3 does.
#. Start incremental global routing before the change, destroy the wires
   of every net that lost a pin (the tie nets included), and keep the wires
   of nets that only gained one. Keep the changed nets that have no wire
   above M4 to the layers M2 to M4, end the incremental global route, and
   route in detail with the top layer left at M7. A top layer of M4 would
   route every net with upper wire anew, and a net without a layer range
   may join its new pin to an upper trunk. Run no placement, repair or
   filling command.
#. List the spare cells in use, pin by pin, for the spare-cell check.
#. Write the final layout, its GDS and its views as for the base.

A metal-only change must pass:

* sign-off with the base's limits and a ``[frozen]`` table against the base's
  final DEF that keeps ``ports``, ``clock_tree``, ``placement``,
  ``base_layers``, ``pins``, ``pin_order`` and ``outline``, with goals of 0
  cells added, removed, resized and moved;
* the GDS layer comparison (``eco/layer_changes.py``, as ``make
  eco-layer-report`` runs it for ECO 1) between the base's GDS and the
  changed one, which must list wiring changes on M1 to M7 and V1 to V6 of the
  top cell only, and no placed cell added or removed;
* equivalence of the changed netlist with the new RTL, and the bench on the
  new RTL;
* the wiring check (``make wiring-check``), LVS and DRC draws over the
  changed windows (``eco/drc_windows.py``);
* the spare-cell check given the list of spares in use (``--used``), which
  judges those cells by the list (each pin on its listed net and none on a
  tie net) and every other cell and group as before, and the reset X check,
  which reads ``DROP_FLAGS`` after the core reset.

ECO 1, which needed new cells on 25 drawn layers in release 1.1, maps onto 22
spare cells of the base within 15 um of what its gates drive, as the
spare-cell check shows on every build.

Revision 3 (ECO 2)
~~~~~~~~~~~~~~~~~~

Revision 3 is the spare-cell base changed in its wiring alone. ``make
eco2-views`` writes its views under the same names to ``build/eco2/views/``,
and ``sawatch_pnc_spare_cells.txt`` there marks each spare cell ``used`` or
``free``. ``make eco2-check-views`` compares the views with the layout, the
list with one written anew, and the abstract with release 1.3's both ways as
a drop-in: the same header, size, pins and straps, M1 to M7 closed over the
whole core, and the die margin's obstructions each within the other's. The
two files differ only in the merged wiring rectangles that they also list
inside the core, under its full obstruction, where the change drew wires.

What the chip keeps from release 1.3: the outline, every pin, the M8 and M9
straps, the die margin's wiring, the abstract, every cell and its place, the
clock tree and so the insertion delays of ``clk`` and ``hclk`` (run 028
measured the same figures as run 024), the scan chains and their lengths,
and every layer below M1 and from V4 up.

What the chip must take and redo:

* Take the new GDS. It differs from release 1.3's on M1, V1, M2, V2, M3, V3
  and M4 of the top cell only, so a mask set made for release 1.3 needs
  these seven masks again.
* Take the ECO netlist, the SPEF and the Liberty views in place of release
  1.3's, and time the chip again. The new gates add delay on
  ``ahb_hrdata[0]`` and on the drop counter and flag paths inside the
  block.
* Generate the scan patterns again from the ECO netlist. Release 1.3's
  patterns expect ``spare_091_flop`` to capture its tie, and it now captures
  the flag's next state, so every pattern that sets the flag logic to 1
  would fail. The chains keep their order and length.
* Run the chip's LVS and timing again.

A chip that merges release 1.3's GDS with revision 3's netlist, or keeps
release 1.3's netlist, reads ``ID`` 0x504E4302 and a counter that stops at
65,535, and its LVS fails.

The metal-only procedure above is the one that ECO 2 ran. What the run
changed in it: the router keeps only the changed nets without upper wire to
M2 to M4, the bit 15 logic had to be found by sign-off's ``equiv`` because
synthesis had specialized it to a counter that never wraps, and the spare
flip-flop takes its RTL register's name in the project's own proof, which
pairs registers by name.

Compact derivative
------------------

``sawatch_pnc_compact`` is revision 3 (``ID`` 0x504E4303) laid out anew at
941 ps with 161 groups of spare cells in a smaller outline, for a chip
floorplan that needs die area back. It is a new macro, not a drop-in for
releases 1.0 to 1.4. Its top module is still ``sawatch_pnc`` with the same
ports, register map and budgets, but its outline, pins, straps, clock tree
and scan chains are its own. Figures come from its sign-off, run 032
(``runs/032-compact-signoff.rst``).

Placing the derivative
~~~~~~~~~~~~~~~~~~~~~~

The outline is 212.112 x 132.570 um (28,119.7 um2), 21% less than the
released 35,669.6 um2, with the released margin of 2.16 um around the core.
Its LEF abstract is the exact source for every pin and obstruction. The pins
keep the released sides and layers, and every bus keeps bit 0 first. Within
a group they stand 0.48 um apart, ten tracks. The macro row reaches both
side edges of the core, so the detector and demapper pins lie above it.
Positions are pin centres along the edge, from the origin.

.. list-table:: Pins of the derivative
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Order and position
   * - ``s_axis_*`` (71 pins)
     - West
     - M4
     - ``tdata`` bit 0 lowest, then ``tlast``, ``tready``, ``tvalid`` and
       ``tuser``, from 90.348 to 123.948 um
   * - ``m_axis_*`` (67 pins)
     - East
     - M4
     - ``tdata`` bit 0 lowest, then ``tlast``, ``tvalid`` and ``tuser``,
       from 88.428 to 121.068 um
   * - ``clk``
     - North
     - M5
     - 102.348 um
   * - ``scan_out[7:0]``, ``scan_en``
     - North
     - M5
     - ``scan_out`` from 105.708 to 109.068 um, ``scan_en`` at 118.188 um
   * - ``scan_in[7:0]``
     - North
     - M5
     - 158.988 to 162.348 um
   * - AHB-Lite (``ahb_*``), ``hclk``, ``rst_n``, ``test_mode``,
       ``hresetn``
     - North
     - M5
     - ``htrans``, ``hwrite``, ``hclk``, ``rst_n``, ``hready``, ``hrdata``,
       ``haddr``, ``test_mode``, ``hresetn``, ``hsize``, ``hwdata``,
       ``hsel``, ``hreadyout``, ``hresp``, from 166.668 to 209.868 um
   * - ``VDD``, ``VSS``
     - Over the block
     - M9
     - 32 straps a net, 1.6 um wide at a pitch of 6.4 um, ``VSS`` at
       5.16 um and ``VDD`` at 8.36 um plus multiples of 6.4 um, from
       2.151 um up to 130.419 um (``VSS``) and 130.760 um (``VDD``)

Note that the order of the detector's and demapper's control pins differs
from the released blocks', so take it from the derivative's LEF. The
orientation rules and the closed layers M1 to M7 are those of the released
block. The M8 straps run at the same 6.4 um pitch. As for the released
block, the open area on M8 and M9 is meant for the chip's supply grid. No
chip-level placement was tried.

Feeding the derivative
~~~~~~~~~~~~~~~~~~~~~~

The chip must feed every M9 strap from straps of the layer above at points
at most 25.6 um apart along its length. ``signoff/sawatch_pnc_compact.feed.toml``
lists the points that sign-off fed, seven on every strap (224 a net), from
2.251 um up in steps of about 21.4 um. A strap fed only at its ends would add
about 1.3% of drop at its middle, and the block's figures below would not
hold.

.. list-table::
   :header-rows: 1

   * - Figure at SS, 0.63 V, with the workload (run 032)
     - Value
   * - Sign-off's power, with 3 mW a macro
     - 36.40 mW
   * - Current of one block
     - 57.8 mA
   * - Static drop of the block on ``VDD``
     - 0.55% (3.45 mV)
   * - Static drop of the block on ``VSS``
     - 0.56% (3.55 mV)
   * - Left to the chip's grid of the 3% a rail
     - 2.44% (on ``VSS``, the worse rail)

The block's own drop is held to at most 1.5% a rail by a locked goal, so a
chip grid planned for the other 1.5% has margin on this layout.

Leakage of the derivative's final layout, measured beside each timing model
(run 032):

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Total
   * - SS, 0.63 V, 100 C
     - 0.394 mW
     - 0.902 mW
     - 1.296 mW
   * - FF
     - 0.032 mW
     - 0.902 mW
     - 0.934 mW

Clocking, timing and test
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip places the derivative anew and must redo what depends on it:

* Balance ``clk`` and ``hclk`` to the derivative's insertion delays, the
  mean arrival at the registers that sign-off measured:

  .. list-table::
     :header-rows: 1

     * - Clock
       - SS
       - TT
       - FF
     * - ``clk``
       - 230.4 ps
       - 169.3 ps
       - 135.7 ps
     * - ``hclk``
       - 116.6 ps
       - 84.5 ps
       - 66.9 ps

  Sign-off measured 15.2 ps of clock skew and found the port registers
  within 7.9 ps of the mean arrival.
* Time the chip with the derivative's own models, netlist and SPEF. The
  port budgets, drivers and loads are those under timing budgets. The hold
  slack inside the block is 5.0 ps at FF, at the write data of bank 4.
* Generate the scan patterns from the derivative's netlist. Its chains
  hold the 161 spare flip-flops, each clocked from a root clock gate of its
  domain:

  .. list-table::
     :header-rows: 1

     * - Chain
       - Clock
       - Flip-flops
       - Of which spare
     * - 0, 1, 2
       - ``clk``
       - 1,482 each
       - 18, 15, 15
     * - 3
       - ``clk``
       - 1,483
       - 24
     * - 4, 5
       - ``clk``
       - 1,482 each
       - 11, 20
     * - 6
       - ``clk``
       - 1,483
       - 54
     * - 7
       - ``hclk``
       - 331
       - 4

  The stitching stage writes the order of every chain to
  ``build/compact/layout/scan_chains.txt``.
* Run the chip's LVS, antenna check and timing with the derivative's GDS
  and views.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make compact-views`` writes the derivative's views under the names of
release 1.0's to ``build/compact/views/``, with
``sawatch_pnc_spare_cells.txt``, which lists each of the 2,737 spare cells
with its group, kind, cell, place and tie net. The leakage files go to
``build/compact/views_work/``. ``make compact-check-views`` compares the
views with the layout (45 comparisons), the spare-cell list with one written
anew from the final layout, and the feed points with those written anew
from the final layout's supply pins. It compares the abstract with no
other release's, because the derivative replaces none. A metal-only change
on its spare cells can follow the procedure given for the spare-cell base,
with the derivative's own final layout, limits and views. None has been
made.

Low-power build
---------------

``sawatch_pnc_lowpower`` is release 1.5 laid out again with less
standard-cell power, for a chip that places eight compact macros and runs
them at full load. It is revision 3 (``ID`` 0x504E4303) with the same
ports, register map and budgets, and it drops into release 1.5's place in
the chip's floorplan and supply grid. Its RTL has two fixes that no release
has: a core write that waits in the crossing keeps the data of its first
data-phase edge across a fabric reset, and the table SRAM is not clocked in
scan shift. Neither changes what the chip sees in normal operation. The
clock tree, the placement, the 200 spare-cell groups and the scan chains
are its own. Figures come from its sign-off with the fixed RTL, run 039,
and release 1.5's from run 032.

What the chip keeps
~~~~~~~~~~~~~~~~~~~

The outline of 212.112 x 132.570 um, every signal pin's side, layer, place
and bit order, the M8 and M9 straps and the feed points are release 1.5's.
The pin stage copies release 1.5's pins, and ``make lowpower-pins-check``
found all 247 signal pins of the final layout equal to them. The orientation
rules, the closed layers M1 to M7 over the core, and the port budgets,
drivers and loads are those of release 1.5.

The wiring in the 2.16 um die margin is not release 1.5's. The build's
router took its own port routes through the margin, so its abstract
obstructs margin on M2 to M7 that release 1.5's leaves open, and the other
way round (``make lowpower-check-views``, run 039: 48 of 54 drop-in
comparisons pass each way, the margin obstructions of M2 to M7 fail). You
must therefore read the build's own LEF and check the chip's routes that
come within the margin of the block's edge again. A chip that keeps its
wiring out of the block's margin, as release 1.5's abstract allows, needs no
change.

The chip must still feed every M9 strap from the layer above at points at
most 25.6 um apart along its length. Sign-off took the build's drop from
release 1.5's feed points (``signoff/sawatch_pnc_compact.feed.toml``), so a
grid made for release 1.5 serves the build as it is:

.. list-table::
   :header-rows: 1

   * - Figure at SS, 0.63 V, with the workload
     - Low-power build (run 039)
     - Release 1.5 (run 032)
   * - Static drop of the block on ``VDD``
     - 0.52% (3.25 mV)
     - 0.55% (3.45 mV)
   * - Static drop of the block on ``VSS``
     - 0.50% (3.16 mV)
     - 0.56% (3.55 mV)
   * - Left to the chip's grid of the 3% a rail
     - 2.48% (on ``VDD``)
     - 2.44% (on ``VSS``)

The block's drop stays under its locked goal of 1.5% a rail, so a chip grid
planned for the other 1.5% keeps its margin.

What the chip takes anew
~~~~~~~~~~~~~~~~~~~~~~~~

Every cell inside the core has a new place, so every view is new. ``make
lowpower-views`` writes them under the names of release 1.0's to
``build/lowpower/views/``, and the leakage files to
``build/lowpower/views_work/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sawatch_pnc.gds``
     - Layout, with its own cells and wiring inside the core
   * - ``sawatch_pnc.lef``
     - Abstract, with release 1.5's pins and straps and M1 to M7 closed
       over the core
   * - ``sawatch_pnc_SS.lib``, ``sawatch_pnc_FF.lib``
     - Timing models, with the build's insertion delay in every arc
   * - ``sawatch_pnc.v``
     - Scan-inserted netlist, with the new chains and 200 spare flip-flops
   * - ``sawatch_pnc_SS.spef``, ``sawatch_pnc_FF.spef``
     - Parasitics of the slow and the fast corner
   * - ``sawatch_pnc_func.sdc``, ``sawatch_pnc_shift.sdc``
     - Constraints of both modes, written from the build's layout
   * - ``sawatch_pnc_spare_cells.txt``
     - Each of the 3,400 spare cells with its group, kind, cell, place and
       tie net

What the chip must redo:

* Balance ``clk`` and ``hclk`` to the build's insertion delays, the mean
  arrival at the registers that sign-off measured:

  .. list-table::
     :header-rows: 1

     * - Clock
       - SS
       - TT
       - FF
       - Release 1.5 at SS
     * - ``clk``
       - 288.7 ps
       - 202.6 ps
       - 155.2 ps
       - 230.4 ps
     * - ``hclk``
       - 179.2 ps
       - 123.2 ps
       - 92.4 ps
       - 116.6 ps

  The RVT clock buffers and the larger leaves make ``clk`` arrive 58.3 ps
  and ``hclk`` 62.6 ps later at SS than in release 1.5, so a chip left
  balanced to release 1.5 would see that skew on every port path. Sign-off
  measured 24.7 ps of clock skew and found the port registers within
  13.4 ps of the mean arrival.
* Time the chip with the build's models, netlist and SPEF. The setup slack
  inside the block is +27.5 ps at SS, from ``s_axis_tvalid`` to the input
  stage's entry registers, and the hold slack +9.9 ps at FF, into bank 5's
  write data.
* Generate the scan patterns again from the build's netlist. The eight
  chains keep their ports and clocks, and their order and lengths are new:

  .. list-table::
     :header-rows: 1

     * - Chain
       - Clock
       - Flip-flops
       - Of which spare
     * - 0, 1, 2
       - ``clk``
       - 1,487 each
       - 19, 23, 18
     * - 3
       - ``clk``
       - 1,488
       - 23
     * - 4, 5
       - ``clk``
       - 1,487 each
       - 17, 35
     * - 6
       - ``clk``
       - 1,488
       - 57
     * - 7
       - ``hclk``
       - 367
       - 8

  The stitching stage writes the order of every chain to
  ``build/lowpower/layout/scan_chains.txt``.
* Run the chip's LVS, antenna check and timing again with the build's GDS
  and views.

Power of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check measures the block on the workload at SS with sign-off's
parasitics, in the windows of the measured record. The macro figures rest
on the typical-only SRAM view. Sign-off's power adds 3 mW to each macro.

.. list-table::
   :header-rows: 1

   * - Figure at SS, 0.63 V
     - Low-power build (run 039)
     - Release 1.5 (run 032)
   * - Standard cells at full load
     - 14.715 mW
     - 15.309 mW
   * - Standard cells at idle
     - 1.724 mW
     - 2.071 mW
   * - One block at full load, SRAM macros included
     - 17.610 mW
     - 18.205 mW
   * - One block at idle, SRAM macros included
     - 2.626 mW
     - 2.973 mW
   * - Eight blocks at full load
     - 140.9 mW
     - 145.6 mW
   * - Eight blocks at idle
     - 21.0 mW
     - 23.8 mW
   * - Standard-cell leakage, default activity
     - 0.262 mW
     - 0.394 mW
   * - Sign-off's power, with 3 mW a macro
     - 35.85 mW
     - 36.40 mW
   * - Current of one block
     - 56.9 mA
     - 57.8 mA
   * - Current of eight blocks
     - 455 mA
     - 462 mA

Note that the full-load standard-cell power misses the build's target of
14.08 mW by 0.64 mW. The release notes give it under 'Low-power build with
RTL fixes'.

Views of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lowpower-check-views`` compares the views with the layout, the
spare-cell list with one written anew from the final layout, the abstract
with release 1.5's both ways as a drop-in, and the feed points written
anew from the final layout's supply pins with release 1.5's. A metal-only
change on the build's spare cells can follow the procedure given for the
spare-cell base, with the build's own final layout, limits and views. None
has been made.

Known limits
------------

* The SRAM macros are ``fakeram_256x128`` from the ASAP7 platform, whose view
  is typical only. Timing through the macros, their power and leakage, and the
  IR drop are estimates. Sign-off derates the macros by 10% in timing.
* Sign-off's DRC deck covers 72 of the die's 360 windows per draw. Seven
  draws on release 1.0's layout were clean (runs 010 and 014). Nineteen draws
  on release 1.1's layout were clean too and reached 244 of the 360 windows,
  every window that ECO 1 changed among them (run 016). Most of the 116 that
  no draw reached lie over the SRAM row.
  On the spare-cell base, sign-off's default draw and seeds 2, 3 and 4 were
  clean (runs 024 and 025). On ECO 2's layout the default draw and seeds 2
  to 5 were clean and reached all 6 windows that the change altered (run
  028).
* Some mutants of the RTL survive the testbench because no port can show
  them. The verification notes list them.
* The timing models give ``rst_n`` and ``hresetn`` plain setup and hold
  checks, which the chip can waive, as the views section explains.
* Releases 1.0, 1.1 and 1.2 have no spare cells, so a logic change on them
  needs new cells on the base layers. ECO 1 changed 25 drawn layers, from the
  wells up to M7 (``runs/015-eco1.rst``). The spare-cell base is the layout
  for changes in metal alone.
* The compact derivative's registers on the free clocks (the AHB slave's
  17, the input stage's 240 and the synchronizers' 12) have no spare
  flip-flop on their branch. A new register there can take a spare
  flip-flop only where its load falls inside a root gate's enable, and
  otherwise needs a change of the base layers. The table's SRAM gate, which
  is closed in scan shift, has no spare flip-flop either.
* The compact derivative's drop of 0.55% and 0.56% holds only when the chip
  feeds every M9 strap at most 25.6 um apart along its length. Fed from the
  strap ends alone it rises by about 1.3% at mid-height.
* The low-power build shares both of the derivative's limits above, with
  its own drop of 0.52% and 0.50%. Its full-load standard-cell power of
  14.715 mW misses the build's target of 14.08 mW.
