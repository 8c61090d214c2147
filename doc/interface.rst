Sawatch-PNC interface
=====================

``sawatch_pnc`` takes equalized REs from the MIMO detector on an AXI4-Stream
input, corrects their phase noise and sends them to the demapper on a
valid-only stream. Its configuration registers and coefficient table are
reached over AHB-Lite on the fabric clock. This page gives what you see at
these ports and registers, and the outcome wherever two requests meet on one
address or resource. The Sawatch-PNC specification describes the processing.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.941 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low, at least 4 ``hclk`` cycles
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - detector beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - slot 0 RE in bits 23 to 0, slot 1 RE in bits 47 to 24
   * - ``s_axis_tuser``
     - in
     - 20
     - ``clk``
     - slot 0 tag in bits 9 to 0, slot 1 tag in bits 19 to 10
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a symbol
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid, without back-pressure
   * - ``m_axis_tdata``
     - out
     - 48
     - ``clk``
     - lane 0 RE in bits 23 to 0, lane 1 RE in bits 47 to 24
   * - ``m_axis_tuser``
     - out
     - 17
     - ``clk``
     - output tag, below
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a symbol
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 13
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type, where NONSEQ (2) and SEQ (3) start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - only 2 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - ERROR when high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs, with chains 0 to 6 on ``clk`` and chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs, low in the RTL and driven by the chains in the netlist

Detector stream
---------------

An RE is 24 bits, with I in bits 11 to 0 and Q in bits 23 to 12, both in
12-bit two's complement. Each slot carries a 10-bit tag:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2 to 0
     - user (0 to 7)
   * - 6 to 3
     - symbol index (0 to 13)
   * - 7
     - PT-RS flag
   * - 9 to 8
     - expected QPSK value, with bit 8 giving the sign of I and bit 9 the
       sign of Q (0 for +1, 1 for -1)

A symbol is 3,168 beats. For subcarrier *k* = 0 to 791, beats 4 *k* to
4 *k* + 3 carry user pairs (0,1), (2,3), (4,5) and (6,7), the even user in
slot 0. ``s_axis_tlast`` is set on beat 3,167 only. Beats may come with any
gaps. The framing rules, and what happens to a symbol that breaks them, are
in the specification's Framing section.

In normal operation the block accepts one beat every cycle.
``s_axis_tready`` is low in these cases:

* from the fourth rising edge after ``rst_n`` falls until the configuration
  has been loaded after the core reset ends
* from the cycle after a lane's write queue is left with fewer than two free
  entries, until it has two again
* from the cycle after the next word would overwrite a ring position that the
  lanes have not released, until they release it

With the demapper stream free-running, the last two never occur.

Demapper stream
---------------

The stream has no back-pressure. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are zero while ``m_axis_tvalid`` is low.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tuser`` bits
     - Field
   * - 9 to 0
     - subcarrier *k*
   * - 11 to 10
     - user pair *p*, with user 2 *p* in slot 0 and user 2 *p* + 1 in slot 1
   * - 15 to 12
     - symbol index
   * - 16
     - first beat of the symbol

``m_axis_tlast`` is set on the last beat of a symbol (*k* = 791, *p* = 3).

Output order
~~~~~~~~~~~~

The filter reaches *L* subcarriers below and *R* above, with (*L*, *R*) equal
to (1, 1) for ``NUM_TAPS`` = 3, (2, 1) for 4 and (2, 2) for 5. Group *w*, for
*w* = 0 to 158, covers subcarriers max(0, 5 *w* - *R*) to
min(791, 5 *w* + 4 - *R*). A symbol is output in this order:

.. code-block:: text

   for w in 0..158:
       for p in 0..3:
           for k in group(w):
               beat (k, p)

This gives 3,168 beats in all. For ``NUM_TAPS`` = 3 the groups are 0..3, 4..8,
9..13, ..., 784..788 and 789..791. Within a symbol, and between back-to-back
symbols at the full input rate, the beats come in consecutive cycles.

Register map
------------

Registers lie at 0x0000 to 0x00FF and the coefficient table at 0x1000 to
0x1FFF. Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are
accepted. Any other transfer, and any transfer to 0x0100 to 0x0FFF, gets an
ERROR response and has no effect. Unlisted register addresses read zero and
ignore writes. *Core* registers and the table are reached through the
crossing and insert wait states. Core registers reset with the core, and
fabric registers with the fabric.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Bits
     - Function
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x504E4302
       (revision 3: 0x504E4303)
     - 31 to 0
     - identification, revision 2 (or 3)
   * - 0x004
     - ``SLOPE_SHIFT``
     - RW
     - fabric
     - 4
     - 3 to 0
     - right shift of the slope before the table address
   * - 0x008
     - ``GAP_LIMIT``
     - RW
     - fabric
     - 42,700
     - 15 to 0
     - longest gap, in ``clk`` cycles, over which a phase history stays
       current
   * - 0x00C
     - ``CORE_STATUS``
     - RO
     - fabric
     - 0
     - 1 to 0
     - bit 0 is set while the fabric side sees the core active, and bit 1
       from a configuration write or a fabric reset, and while bit 0 is 0,
       until the core has acknowledged the push
   * - 0x010
     - ``DROP_FLAGS``
     - RW1C
     - core
     - 0
     - 3 to 0 (revision 3: 4 to 0)
     - sticky causes of dropped symbols, below
   * - 0x014
     - ``DROP_COUNT``
     - R/WC
     - core
     - 0
     - 15 to 0
     - dropped symbols, stops at 65,535 (revision 3: wraps), cleared by a
       write
   * - 0x018
     - ``SYMBOL_COUNT``
     - R/WC
     - core
     - 0
     - 15 to 0
     - accepted symbols, wraps, cleared by a write

RO registers ignore writes, which end with OKAY. A write of 1 clears an RW1C
bit, and a write of 0 leaves it. A word write of any value to an R/WC
register clears it, and the written data is ignored. A write to
``DROP_COUNT`` or ``SYMBOL_COUNT`` clears that counter and nothing else, and
reading a counter never changes it. Like every core access, the write inserts
wait states, and it ends with ERROR and no effect while the fabric side sees
the core inactive.

A read and a later clear are two transfers, so an event that is counted
between them falls in neither reporting window. Because ``SYMBOL_COUNT``
wraps, you can also take its windows as differences modulo 65,536 and never
clear it.

Revision 1 (release 1.0) reads 0x504E4301 from ``ID``. Its counters are
read-only: a write to ``DROP_COUNT`` or ``SYMBOL_COUNT`` crosses to the core
like any core access and ends with OKAY (ERROR while the core is inactive),
but has no effect. Everything else on this page applies to both revisions.

Revision 3 (release 1.4) reads 0x504E4303 from ``ID``. Its ``DROP_COUNT``
wraps from 65,535 to 0 like ``SYMBOL_COUNT``, and a write still clears it,
so you can take the windows of both counters as differences modulo 65,536
and never clear them. ``DROP_FLAGS`` bit 4 is ``COUNT_WRAP`` (RW1C), set in
the ``clk`` cycle in which a counted drop takes ``DROP_COUNT`` from 65,535
to 0. It behaves like bits 0 to 3: a write of 1 clears it, a write of 0
leaves it, the core reset clears it and a fabric reset never changes it. The
specification's section "Revision 3" gives every meeting of a drop, a write,
a read and a reset. Everything else on this page applies to revision 3.

The 1.2 GHz speed grade is revision 2 with ``clk`` at 833 ps. Its
``GAP_LIMIT`` resets to 48,236, which is 4.5 symbol periods of 10,719
cycles, and everything else on this page applies to it unchanged. A value
that you write to ``GAP_LIMIT`` counts ``clk`` cycles, so the same gap in
time takes 941/833 times as many cycles in the grade. The register holds 16
bits, and bits 31 to 16 of a write are ignored.

Each bit of ``DROP_FLAGS`` stands for one cause:

.. list-table::
   :header-rows: 1

   * - Bit
     - Cause
   * - 0
     - early ``s_axis_tlast``
   * - 1
     - no ``s_axis_tlast`` on the 3,168th beat
   * - 2
     - symbol index change
   * - 3
     - inconsistent tags
   * - 4
     - ``COUNT_WRAP``: ``DROP_COUNT`` wrapped from 65,535 to 0 (revision 3
       only; revision 2 reads 0)

Coefficient table
-----------------

Entry *e* (0 to 255) lies at 0x1000 + 16 *e* and spans four 32-bit words.
Word *j* holds entry bits 32 *j* + 31 to 32 *j*. Tap *m* takes coefficient
*m* + 2, which sits in entry bits 24(*m* + 2) + 23 to 24(*m* + 2) with I in
the low 12 bits. A coefficient of 1.0 is written as 1,024. The table is not
reset, so you must load every entry that the slopes can reach before the
first symbol.

Writes are staged on the fabric side. The staging register holds one entry
address and words 0 to 2.

* A write to word 0, 1 or 2 of the staged entry stores that word.
* A write to any word of another entry restarts the staging for that entry.
  The stored words are cleared to zero, and then the written word is stored.
* A write to word 3 of the staged entry (or of a new entry, after the
  restart) writes the whole entry to the table with the stored words 0 to 2
  and this word 3, and empties the staging. The transfer completes when the
  table has taken the entry.

A read of any word returns that word of the entry as the table holds it, and
does not change the staging.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Bank read and write queue head on one bank
     - The read goes first. The write waits in the queue, whose order is kept.
   * - Table lookup and table write from AHB
     - The lookup goes first. The write takes the next cycle without a lookup.
       A lookup issued before that cycle reads the old entry, and one issued
       after it reads the new entry.
   * - Table read from AHB and lookup
     - As for a write, the AHB read takes a cycle without a lookup.
   * - Two AHB accesses to core registers or the table
     - AHB-Lite issues one at a time, and each completes before the next
       starts.
   * - A configuration push and an AHB core access
     - The channel serves one at a time, in the order they became ready, and
       the AHB access waits.
   * - A configuration write during a symbol
     - The core uses the new value from the next symbol whose first beat it
       accepts after the push completes.
   * - Write of ``DROP_FLAGS`` and a new drop in one cycle
     - The new cause is set, and the write clears the other written bits.
   * - Clear of ``DROP_COUNT`` or ``SYMBOL_COUNT`` and a drop or accepted
       symbol counted in the same ``clk`` cycle
     - The event is kept and the counter reads 1 afterwards. This holds for
       ``DROP_COUNT`` at 65,535 too. The cause of the drop is set in
       ``DROP_FLAGS`` as for any drop.
   * - Read of a core register and a drop or accepted symbol in the
       ``clk`` cycle in which the core executes the read
     - The read returns the value from before that cycle, and the next read
       shows the event.
   * - Revision 3: a drop at 65,535 and a write to ``DROP_COUNT`` or to
       ``DROP_FLAGS`` in one ``clk`` cycle
     - A write to ``DROP_COUNT`` loads 1 and ``COUNT_WRAP`` is not set. A
       write of 1 to bit 4 leaves ``COUNT_WRAP`` set, because the wrap wins.
       The specification's section "Revision 3" lists every case.
   * - Staged writes to two entries
     - The second entry restarts the staging, and the first is never written.

Accesses around resets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Core register or table access while the fabric side sees the core
       inactive
     - ERROR response, no effect.
   * - Core reset while a core access is waiting
     - The access completes if the core acknowledged before the reset
       reached it. Otherwise it ends with an ERROR response when the fabric
       side sees the core inactive. A table write that ends with ERROR may or
       may not have been written. A counter clear leaves the counter at 0
       either way, because the core reset clears it.
   * - Fabric reset while a core access is waiting
     - The AHB transfer is abandoned. If the core had seen the request, it
       completes the access with the held address and data, and the entry is
       then written as staged, never with zeros. A counter clear is likewise
       either done in full or not done, so write it again if you need it. A
       fabric reset never changes ``DROP_FLAGS``, ``DROP_COUNT`` or
       ``SYMBOL_COUNT``.
   * - Transfer sampled in the two ``hclk`` cycles after ``hresetn`` rises
     - OKAY with no effect, because the slave is still held by its reset
       synchronizer.
   * - First access after the fabric reset ends (address phase at the third
       rising edge of ``hclk`` after ``hresetn`` rises)
     - Served normally. Fabric registers read their reset values.
   * - Core register or table access with its address phase at the third or
       fourth rising edge of ``hclk`` after ``hresetn`` rises, the core
       active throughout
     - ERROR response, no effect. The fabric reset also clears the fabric
       side's copy of the core's active flag, which its two-stage
       synchronizer shows again after the fourth edge. The slave refuses a
       core access at its address phase from the copy before that edge, so
       an access at the fourth edge is refused although a ``CORE_STATUS``
       read at that edge returns bit 0 as 1 (at the third edge it returns
       0). An access whose address phase is at the fifth edge or later is
       served after the configuration push.
   * - First core access after the core reset ends
     - ERROR until ``CORE_STATUS`` bit 0 reads 1, then served normally.
   * - Beat presented in the first cycle after a core reset ends
     - Not accepted until the configuration is loaded. The first symbol after
       the reset is discarded up to its ``s_axis_tlast``.
