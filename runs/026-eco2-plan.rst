Run 026: plan of the netlist change for revision 3
==================================================

Revision 3 lets ``DROP_COUNT`` wrap, records the wrap in ``DROP_FLAGS`` bit 4
(``COUNT_WRAP``) and reads ``ID`` 0x504E4303. The change is to be made on
release 1.3's routed database in the metal layers alone, so every gate must
come from a spare cell of the base. This record gives the plan as
``make eco2-plan`` wrote it, with ``ECO2_PLAN_ONLY=1``, which reads the
base's final database, finds every net and cell by query, chooses the
spare cells and writes the plan, and leaves the database as it is. It ran
on the base's final database of run 025 (DEF SHA-256 ``cd8084d0...``).

Finding the logic that changes
------------------------------

Revision 3's RTL was synthesized as the base was (``make eco2-synth``,
10,546 registers, one more than revision 2) only to see which logic changes:
the counter's increment, a new flag register with its set, clear and reset
terms, bit 4 of the core-side response word and bit 0 of ``ID``. The
change was then planned on the base's own netlist, where these terms are:

.. list-table::
   :header-rows: 1

   * - Term
     - Base net
     - How the script finds it
   * - Not saturated (OR of all 16 inverted counter bits)
     - ``u_cdc._0968_``
     - root of the OR tree from bit 15's QN, checked to cover all 16 bits
   * - Inverted increment (drop and not saturated)
     - ``u_cdc._0969_``
     - the NAND2 on the saturation term
   * - Drop (close_valid and not close_accept)
     - ``u_cdc._0884_``
     - the NAND2's other input, driven by an AND2
   * - Clear of ``DROP_COUNT`` or core reset
     - ``u_cdc._0792_``
     - the inverter's input behind bit 1's keep term, an AO21 on
       ``command_write``
   * - Core reset off
     - ``_0211_``
     - input B of ``DROP_FLAGS`` bit 0's reset AND gate
   * - ``DROP_FLAGS`` write, inverted
     - ``u_cdc._0744_``
     - input B2 of bit 0's AO332
   * - Register access in state EXECUTE, and word 0
     - ``u_cdc._0486_``, ``u_cdc._0733_``
     - the two terms behind the write decode's inverters
   * - Bit 4 of the register read data
     - ``u_cdc._1031_``
     - input C of the AO221 in ``core_response[4]``'s load mux, which
       selects ``DROP_COUNT`` bit 4
   * - Fabric register read, and address bits 7 to 4 at zero
     - ``u_regs._0128_``, ``u_regs._0148_``
     - inputs of ``ahb_hrdata[0]``'s read mux, checked against
       ``access_valid``, ``access_channel`` and ``access_address``

The flag flip-flop
------------------

Seventeen spare flip-flops are clocked behind the core side's root clock
gate ``u_cdc.u_core.u_cg.u_icg``, which opens for every close, every
executed register access and the core reset (design review E1 and E2).
The nearest to the ``DROP_FLAGS`` registers takes ``COUNT_WRAP``:

::

    spare_091_flop  clknet_leaf_9_u_cdc__0447_   3.94 um   <- COUNT_WRAP
    spare_132_flop  clknet_leaf_13_u_cdc__0447_  7.34 um
    spare_096_flop  clknet_leaf_12_u_cdc__0447_  7.67 um
    spare_090_flop  clknet_leaf_15_u_cdc__0447_  7.83 um
    spare_095_flop  clknet_leaf_3_u_cdc__0447_  10.31 um
    spare_086_flop  clknet_leaf_9_u_cdc__0447_  13.39 um
    (11 more, 15.50 to 55.24 um)

It keeps its clock, scan input and scan output, so its chain is unchanged,
and only its data input leaves the tie net.

Gates
-----

Each gate takes the free spare cell of its kind nearest to the middle of
the register or port that it serves and the nearest pin of each net that
it reads. Distances are from the spare cell's centre to the served cell's.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare cell
     - Serves
     - um
     - Function
   * - ``wrap``
     - ``spare_091_nor3_0``
     - flag flip-flop
     - 1.13
     - NOR3 of the inverted increment, not saturated, and clear or reset
   * - ``wrap_clear``
     - ``spare_091_nor2_0``
     - flag flip-flop
     - 1.70
     - NOR2 of data bit 100 inverted and the write decode inverted
   * - ``flag_kept``
     - ``spare_090_nor2_0``
     - flag flip-flop
     - 6.02
     - NOR2 of the flag's QN and ``wrap_clear``
   * - ``flag_held``
     - ``spare_091_and2_0``
     - flag flip-flop
     - 2.24
     - AND2 of ``flag_kept`` and core reset off
   * - ``flag_next``
     - ``spare_091_or2_0``
     - flag flip-flop
     - 2.56
     - OR2 of ``wrap`` and ``flag_held``, to the flag's D
   * - ``carry15``
     - ``spare_091_and2_1``
     - ``drop_count[15]``
     - 5.32
     - AND2 of the carry into bit 14 and bit 14
   * - ``bit15_same``
     - ``spare_132_nor2_0``
     - ``drop_count[15]``
     - 9.21
     - NOR2 of ``carry15`` and bit 15
   * - ``bit15_toggle``
     - ``spare_091_aoi21_0``
     - ``drop_count[15]``
     - 4.18
     - AOI21, ``carry15`` XOR bit 15, to bit 15's AO32
   * - ``flag_select_n``
     - ``spare_096_nand2_0``
     - ``core_response[4]``
     - 2.89
     - NAND2 of register access and word 0
   * - ``flag_read``
     - ``spare_096_nor2_0``
     - ``core_response[4]``
     - 3.00
     - NOR2 of the flag's QN and ``flag_select_n``
   * - ``response_data4``
     - ``spare_096_or2_0``
     - ``core_response[4]``
     - 3.86
     - OR2 of bit 4's register data and ``flag_read``, to the load mux
   * - ``id_word``
     - ``spare_189_and3_0``
     - ``ahb_hrdata[0]`` buffer
     - 3.59
     - AND3 of address bits 7 to 4 at zero and bits 3 and 2 inverted
   * - ``id_read``
     - ``spare_189_and2_1``
     - ``ahb_hrdata[0]`` buffer
     - 3.27
     - AND2 of ``id_word`` and the fabric register read
   * - ``hrdata0_data``
     - ``spare_110_or2_0``
     - ``ahb_hrdata[0]`` buffer
     - 1.43
     - OR2 of the read mux and ``id_read``, to the output buffer

Three existing cells change an input pin and no cell is added:

* ``u_cdc._2035_`` (NAND2): B leaves the saturation term for the drop, so
  the inverted increment is the inverted drop.
* ``u_cdc._2145_`` (AND3): C leaves the saturation term for bit 0, so the
  carry into bit 1 is the drop and bit 0.
* ``u_cdc._2262_`` (AO32 of bit 15): A2, A3 and B2 take ``bit15_toggle``.

Bit 4 joins the core-side selection that loads the held response word, so
it crosses to the fabric with bits 0 to 3 (design review E3). Only bit 0 of
``ID`` changes on the ``hclk`` side. The plan uses 14 spare gates and one
spare flip-flop of groups 090, 091, 096, 110, 132 and 189.

What the first plan missed
--------------------------

The first plan had 11 gates and left bit 15 as synthesis made it. Revision
2's counter never passed 65,535, so synthesis gave bit 15 the next state
"the carry into it, or bit 15" and never let it fall. Sign-off's ``equiv``
on the first trial layout (run 027) proved every other register equal to
revision 3's synthesized netlist and named ``drop_count[15]``, and the three
gates of bit 15 joined the plan. The plan above is the second one, and
``make eco2-plan`` writes it.
