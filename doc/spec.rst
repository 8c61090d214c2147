Sawatch-PNC specification
=========================

Sawatch-PNC removes phase noise from the equalized uplink resource elements
(REs) of one 100 MHz FR2 component carrier at 120 kHz subcarrier spacing. It
serves eight single-layer users of 792 subcarriers each. For every OFDM symbol
it measures each user's common phase error (CPE) on the PT-RS tones, derives
the phase slope across the symbol, and corrects every RE with a short complex
filter across subcarriers that derotates the CPE and cancels the inter-carrier
interference (ICI) that the slope causes.

The block is one flat hard macro, ``sawatch_pnc``, on a 1.0625 GHz core clock
(``clk``, 0.941 ns) with an AHB-Lite slave on a 400 MHz fabric clock
(``hclk``). It contains seven ``fakeram_256x128`` macros. Six form the symbol
buffer, and one holds the ICI coefficient table.

This document describes revision 2, whose ``ID`` register reads
0x504E4302. Revision 2 lets software clear the drop and symbol counters with
a register write. Everything else is as in revision 1 (release 1.0).
Revision 3 (``ID`` 0x504E4303) lets the drop counter wrap and records the
wrap in a flag. The section "Revision 3" gives its changes, and everything
else in this document applies to it unchanged.

This document is the reference for verification. Ports, registers, stream
formats and the outcome of every collision are given in the interface
description (Sawatch-PNC interface, all sections). The bit-exact reference
model is written from the rules below.

Data flow
---------

A symbol arrives on the detector stream as 3,168 beats, two REs a beat. For
each subcarrier *k* from 0 to 791 four beats carry the user pairs (0,1),
(2,3), (4,5) and (6,7) in that order. Slot 0 of a beat holds the even user
and slot 1 the odd user. The last beat of a symbol has ``s_axis_tlast`` set.

Even users are handled by lane 0 and odd users by lane 1, from the writer to
the output. The lanes are identical and run in lockstep, so slot 0 of each
output beat comes from lane 0 and slot 1 from lane 1.

.. code-block:: text

   detector --> pnc_in --> pnc_writer --> pnc_symbuf (6 banks) --> pnc_lane x2 --> pnc_out --> demapper
                  |                                                    ^
                  +--> pnc_ptrs_corr --> pnc_angle --> pnc_phase --> pnc_tapgen (table)
                                                                        ^
   AHB-Lite --> pnc_ahb --> pnc_regs --> pnc_cdc -----------------------+

1. The input stage registers each beat behind a two-entry skid buffer, checks
   its tags and closes the symbol (see `Framing`_).
2. The writer packs each user's REs five to a 128-bit word, in subcarrier
   order, and writes the word into that user's ring in its lane's banks.
3. The PT-RS correlator accumulates, for each user, the sum of every PT-RS
   tone times the conjugate of its expected QPSK value, and the tone count.
   At the symbol's close the eight sums move to holding registers and the
   accumulators restart.
4. The estimator takes the eight held sums one user a cycle through one
   chain: normalize, CORDIC vectoring to a binary angle, phase history,
   slope, slope quantization, then table lookup beside sine and cosine
   generation, and the tap products.
5. Taps are stored per user in two sets, so that one symbol's taps are
   written while the lanes still use the previous symbol's.
6. Each lane reads its users' words round robin and filters one RE a cycle.
7. The output stage drives one beat a cycle on the demapper stream.

Number formats
--------------

All values are two's complement unless stated. Two operations recur:

* Rounding half up by *n* bits is ``rnd(v, n) = (v + 2**(n-1)) >> n``, where
  ``>>`` is an arithmetic shift (floor). ``rnd(v, 0) = v``.
* Saturation to *N* bits, ``sat(v, N)``, clamps *v* to
  [-2\ :sup:`N-1`, 2\ :sup:`N-1` - 1].

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - RE (I and Q)
     - 12 + 12
     - integer, I in bits 11 to 0 and Q in bits 23 to 12
   * - PT-RS product and sum
     - 14, 24
     - integer
   * - Binary angle (phase)
     - 16, unsigned
     - 65,536 units = 2π
   * - Slope
     - 16, signed
     - binary-angle units per symbol
   * - Quantized slope (table address)
     - 8, signed
     - slope / 2\ :sup:`shift`
   * - ICI coefficient (I and Q)
     - 12 + 12
     - 1.0 = 1,024
   * - Sine and cosine
     - 14 + 14
     - 1.0 = 4,096
   * - Tap (I and Q)
     - 14 + 14
     - 1.0 = 4,096
   * - Corrected RE (I and Q)
     - 12 + 12
     - integer

Framing
-------

The input stage counts accepted beats in the current symbol from 0. A beat
is consistent when slot 0 carries user 2 *p* and slot 1 user 2 *p* + 1, where
*p* is the beat count modulo 4, both slots carry the symbol index of the
symbol's first beat, and that index is 13 or less.

A symbol closes at the first of these beats:

* a beat with ``s_axis_tlast``
* its 3,168th beat
* a beat whose slot 0 symbol index differs from that of the symbol's first
  beat, which is not part of the symbol

A symbol is *accepted* when it closes on a beat with ``s_axis_tlast`` that is
its 3,168th beat and every beat was consistent. Any other symbol is *dropped*.
It produces no output and no phase update, the writer rewinds to the symbol's
base word, the drop counter rises by one (a register write clears it, as the
interface description gives), and a sticky flag records each cause (early
``s_axis_tlast``, no ``s_axis_tlast`` on the 3,168th beat, symbol index
change, inconsistent tags).

Every cause that applies is recorded. Inconsistent tags seen before the close
are flagged together with the cause that closed the symbol. A symbol index
above 13 counts as inconsistent tags. The tags of a beat that changes the
symbol index are not checked, because that beat belongs to no symbol.

After a drop whose closing beat did not carry ``s_axis_tlast``, and after a
core reset, the input stage discards beats up to and including the next beat
with ``s_axis_tlast``. A beat that changes the symbol index starts this
discard and is itself discarded, so if it carries ``s_axis_tlast`` the
discard ends on it. Discarded beats are accepted on the port
(``s_axis_tready`` stays high) and have no other effect. They start no
symbol and load no configuration.

Symbol buffer
-------------

The writer packs REs 5 *w* to 5 *w* + 4 of one user into word *w*, with
RE 5 *w* + *j* in bits 24 *j* + 23 to 24 *j*. Bits 127 to 120 are zero. A user needs 159 words a
symbol, and word 158 holds only REs 790 and 791 (its other slots are zero).

Lane 0 owns banks 0 to 2 and users 0, 2, 4 and 6. Lane 1 owns banks 3 to 5
and users 1, 3, 5 and 7. A lane's 768 words are addressed 0 to 767, bank
*a* div 256, row *a* mod 256. Lane-local user *j* (user 2 *j* or 2 *j* + 1)
has a ring of 192 words at addresses 192 *j* to 192 *j* + 191.

Every user's ring advances alike, so one ring offset, the *base word*, marks
a symbol for all users. Word *w* of the symbol with base *b* lies at ring
position (*b* + *w*) mod 192. An accepted symbol's successor starts at
(*b* + 159) mod 192. A dropped symbol's successor starts at *b*.

Each bank serves one access a cycle. Reads have priority. A write that finds
its bank reading waits in its lane's four-entry write queue, which drains in
order. The writer holds ``s_axis_tready`` low when a lane's write queue has
fewer than two free entries, or when the next word would overwrite a ring
position that the lanes have not yet released.

In steady state a lane writes four words in four consecutive cycles every 20
cycles and reads one word every five cycles on average. The worst pattern
comes at the end of a symbol, where words 157 and 158 of all four users arrive
within 12 cycles while the lanes read as often as every third cycle. A read
blocks at most one write a cycle, and reads come at most every third cycle.
At most two writes are therefore delayed in any four-cycle burst, and the
queue never holds more than three words. The testbench asserts that peak in
its RTL runs.

The occupancy of a ring is the symbol being read (159 words) plus the words of
the next symbol that arrive before the lanes free the first words, about
three at the latency below, so about 162 of 192.

PT-RS correlation
-----------------

For each RE with its PT-RS flag set, with expected QPSK value bits
(*b*\ :sub:`1`, *b*\ :sub:`0`), let *s*\ :sub:`I` = 1 - 2 *b*\ :sub:`0` and
*s*\ :sub:`Q` = 1 - 2 *b*\ :sub:`1`. The product with the conjugate of the
expected value is

* P\ :sub:`I` = *s*\ :sub:`I` I + *s*\ :sub:`Q` Q
* P\ :sub:`Q` = *s*\ :sub:`I` Q - *s*\ :sub:`Q` I

Each user's 24-bit accumulators add these products, and a 10-bit counter
counts the tones. No overflow is possible, because 792 tones of at most
4,096 give at most 3,244,032.

At the close of an accepted symbol the sums and counts move to holding
registers and the accumulators clear in the same cycle, so the next symbol's
first products are never mixed with this symbol's. At the close of a dropped
symbol the accumulators clear and nothing is held.

Estimation chain
----------------

The estimator processes the eight users of an accepted symbol in order 0 to
7, one a cycle. User *u* has a PT-RS measurement when its tone count is not
zero and its sum (*X*, *Y*) is not (0, 0). A user with tones whose products
sum to zero is treated as a user without PT-RS.

Normalization
~~~~~~~~~~~~~

Let rs(*v*) be the number of redundant sign bits of the 24-bit value *v*,
which is 23 minus the bit length of *v* for *v* >= 0 and 23 minus the bit
length of -*v* - 1 for *v* < 0. With *s* = min(rs(*X*), rs(*Y*)), the normalized pair
is X' = (*X* << *s*) >> 8 and Y' = (*Y* << *s*) >> 8, each 16 bits. The
angle does not change, and the CORDIC sees at least 14 significant bits.

Angle
~~~~~

The vectoring CORDIC works on 18-bit *x* and *y* and a 16-bit angle *z*
(arithmetic modulo 65,536). With A = (8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1, 1, 0), the rounded arctangents of 2\ :sup:`-i` in
binary-angle units:

1. If X' < 0, then *x* = -X', *y* = -Y' and *z* = 32,768. Otherwise
   *x* = X', *y* = Y' and *z* = 0.
2. For *i* = 0 to 15, if *y* < 0, then *x* ← *x* - (*y* >> *i*),
   *y* ← *y* + (*x* >> *i*) and *z* ← *z* - A\ :sub:`i`. Otherwise
   *x* ← *x* + (*y* >> *i*), *y* ← *y* - (*x* >> *i*) and
   *z* ← *z* + A\ :sub:`i`. Both updates use the values from before the
   iteration.
3. The measured phase θ is *z*.

The arctangent table sums to an even number, so θ is always even and a slope
at distance 1 is always even. The model tests find the angle within 5 units
of the exact value over 3,000 random sums, and the sine and cosine within 3
units of 4,096 times the exact value at every 37th phase.

Two iterations run in each cycle, so the angle takes eight cycles. Each
iteration must resolve the sign of an 18-bit sum before the next starts, which
takes about 300 ps at the slow corner, and a third iteration would not fit.

Phase history and slope
~~~~~~~~~~~~~~~~~~~~~~~

Each user keeps a history: a valid bit, the phase and symbol index of its
last PT-RS symbol, its slope, and a gap counter. The gap counter counts
``clk`` cycles from the user's last PT-RS estimate and stops at 65,535. The
history is *current* for a symbol with index *n* when it is valid, *n* is
greater than the stored index (the same slot) and the gap counter is at most
the gap limit register (default 42,700 cycles, about 4.5 symbol periods of
9,487 cycles). Let *d* = *n* minus the stored index.

For a symbol **with** PT-RS:

* If the history is current and *d* <= 4, the slope is
  rnd(Δ × R\ :sub:`d`, 16), where Δ is θ minus the stored phase, taken as a
  16-bit signed value, and R = (65,536, 32,768, 21,846, 16,384) for *d* = 1
  to 4. Otherwise the slope is zero.
* The phase used is θ.
* The history takes θ, *n* and the slope, becomes valid, and the gap counter
  restarts, counting the cycle in which it is read as the first.

For a symbol **without** PT-RS:

* If the history is current, the phase used is the stored phase plus the
  stored slope times *d* (modulo 65,536), and the slope used is the stored
  slope. The history is unchanged.
* Otherwise the phase and slope used are zero, and the history becomes
  invalid.

A symbol without PT-RS carries the phase at any distance while the history
is current. A symbol with PT-RS at a distance of 5 or more gets slope zero.
A symbol with PT-RS whose history is not current starts a new track with
slope zero. A slot boundary (the index does not rise), a gap beyond the limit
and a core reset all break the track. The gap counter compares equal to the
number of cycles between the acceptance of the two symbols' last beats,
because every user passes the chain at a fixed offset from its symbol's
close. The comparison is "at most the limit", so a gap limit of 65,535 never
breaks a track by its gap.

Slope quantization
~~~~~~~~~~~~~~~~~~

The table address is q = sat(rnd(slope, *shift*), 8), as an 8-bit two's
complement value, where *shift* is the slope shift register (0 to 15,
default 4). Rounding half up makes -0.5 step to 0, not -1.

Sine and cosine
~~~~~~~~~~~~~~~

The derotation factor is exp(-jφ) for the phase used φ. A rotation CORDIC
gives cos φ and sin φ:

1. If bits 15 and 14 of φ differ, φ\ :sub:`r` = φ - 32,768 and the result is
   negated. Otherwise φ\ :sub:`r` = φ. φ\ :sub:`r` is read as a 16-bit signed
   value in [-16,384, 16,383].
2. *x* = 19,898 (32,768 divided by the CORDIC gain 1.64676), *y* = 0,
   *z* = φ\ :sub:`r`, all 18 bits.
3. For *i* = 0 to 13, if *z* >= 0, then *x* ← *x* - (*y* >> *i*),
   *y* ← *y* + (*x* >> *i*) and *z* ← *z* - A\ :sub:`i`. Otherwise
   *x* ← *x* + (*y* >> *i*), *y* ← *y* - (*x* >> *i*) and
   *z* ← *z* + A\ :sub:`i`.
4. c = rnd(*x*, 3) and s = rnd(*y*, 3), negated if step 1 said so. Both fit
   14 bits, and 4,096 stands for 1.0.

Table and taps
~~~~~~~~~~~~~~

Table entry *e* holds five complex coefficients for taps -2 to +2.
Coefficient *m* + 2 lies in bits 24(*m* + 2) + 23 to 24(*m* + 2), with I in
the low 12 bits. Bits 127 to 120 are not used. The filter uses taps -*L* to *R*, where
(*L*, *R*) is (1, 1) for ``NUM_TAPS`` = 3, (2, 1) for 4 and (2, 2) for 5.

With the coefficient (C\ :sub:`I`, C\ :sub:`Q`) read at address q, tap *m*
is exp(-jφ) times the coefficient:

* T\ :sub:`I` = sat(rnd(c C\ :sub:`I` + s C\ :sub:`Q`, 10), 14)
* T\ :sub:`Q` = sat(rnd(c C\ :sub:`Q` - s C\ :sub:`I`, 10), 14)

Taps are written into the tap store set of the symbol (sets alternate with
every accepted symbol, starting at set 0 after a core reset). A lookup and
an AHB table write never use the table in the same cycle. The lookup goes
first, and a write waits for a cycle without a lookup. A lookup issued before
the write's cycle reads the old entry.

Correction filter
-----------------

For user *u* the corrected RE at subcarrier *k* is

.. code-block:: text

   y(k) = sum over m = -L..R of T(m) * x(k + m),   x(k) = 0 outside 0..791
   out_I(k) = sat(rnd(y_I(k), 12), 12)
   out_Q(k) = sat(rnd(y_Q(k), 12), 12)

with the complex product (T\ :sub:`I` x\ :sub:`I` - T\ :sub:`Q` x\ :sub:`Q`)
+ j(T\ :sub:`I` x\ :sub:`Q` + T\ :sub:`Q` x\ :sub:`I`) and the sum taken
exactly.

Each lane reads word *w* of a user when it is about to produce that user's
group *w*, and keeps the last *L* + *R* REs of the user's previous word. The
filter reaches *R* REs ahead, so group *w* holds subcarriers 5 *w* - *R* to
5 *w* + 4 - *R*, clipped to 0 to 791. For ``NUM_TAPS`` = 3 the first group
of a symbol has 4 REs a user, the middle groups 5 and the last group 3. The
output order is given in the interface description.

Latency
-------

Latency is counted in ``clk`` cycles from the edge at which the beat with
``s_axis_tlast`` is accepted to the edge after which ``m_axis_tvalid`` is
high with that symbol's first beat, with the lanes otherwise idle. It is
fixed at the constant ``LATENCY`` of the RTL package and is the same in RTL
and in every netlist. The requirement is at most 40.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - skid buffer, tag check and close
     - 2
   * - PT-RS product and holding registers
     - 2
   * - user select
     - 1
   * - normalize
     - 2
   * - CORDIC vectoring, 16 iterations at two a cycle
     - 8
   * - phase history, slope and quantization
     - 1
   * - sine and cosine, with the table read beside them
     - 7
   * - tap products
     - 2
   * - tap store, user 1 one cycle behind user 0
     - 2
   * - lane schedule, window, products, sum, rounding and output register
     - 5

The package constant states the total, 32 cycles, and the testbench fails on
any other value. Eight cycles of the budget of 40 remain for stages that
placed timing may still call for. Users 2 to 7 follow one a cycle,
and each is ready before its lanes reach it, four cycles after the user pair
before it. The lanes fetch a symbol's first words before its taps exist, so
no buffer read lies on this path.

A lane starts a symbol only after the previous one has left it. Back-to-back
symbols at the full input rate leave the output stream without gaps, at two
REs a cycle. The workload run of the testbench, six symbols back to back,
checks this rate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 0.941 ns
     - datapath, buffer, table, estimator
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave, registers

The clocks are asynchronous. Every crossing goes through ``pnc_sync``, three
stages into ``clk`` and two into ``hclk``. Table and core-register accesses
and the configuration use one four-phase request and acknowledge channel. The
fabric side holds the address, the data and the kind of access in registers
that are not reset, raises its request and waits. The core side copies the
held registers in the cycle its synchronizer shows the request, performs the
access, and raises its acknowledge with any read data held likewise. A reset
on either side therefore never delivers zeroed data.

Configuration
~~~~~~~~~~~~~

The configuration registers (slope shift and gap limit) are in the ``hclk``
domain. A write updates them at once and marks them for a push, which the
channel carries to the core's pending copy. The core copies the pending
values into its active copy when it accepts the first beat of a symbol, so a
write, a fabric reset or a core reset takes effect from the next whole
symbol.

Resets
~~~~~~

Each clock has an active-low reset port that is asynchronous at the port
(``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``). Each passes through
``pnc_reset_sync`` (three stages for ``clk``, two for ``hclk``), and every
register resets synchronously to its output, because ASAP7 has no scan
flip-flop with an asynchronous reset. In test mode the synchronizers are
bypassed. Only control, valid and state registers are reset.

While the fabric reset is asserted, the AHB slave drives ``ahb_hreadyout``
high and ``ahb_hresp`` low and ignores transfers. While the core reset is
asserted, the detector stream accepts nothing, and the AHB slave answers core
register and table accesses as the interface description gives for a core
that the fabric side sees inactive.

Core reset
~~~~~~~~~~

A core reset alone clears the input stage, the writer and ring pointers, the
lanes, the output stage and the phase histories, and sets the tap store set
to 0. The output stops at the fourth rising edge of ``clk`` after ``rst_n``
falls, and the first-beat flag marks the next symbol output after the reset.
``s_axis_tready`` is low from the same edge until the configuration has been
loaded again after the reset, and the input stage then discards beats up to
and including the next beat with ``s_axis_tlast``.

The core's *active* flag rises 8 cycles after the synchronized reset ends,
and only once the request synchronizer shows no request. The fabric side sees
it through its two-stage synchronizer. Until it does, the AHB slave answers
table and core-register accesses with an ERROR response. When it sees the
core active again it pushes the configuration to the core, which then raises
``s_axis_tready``.

The minimum length of ``rst_n`` is 16 ``clk`` cycles. The core's active flag
must fall and be seen by the fabric side, which then lowers any request it
holds. This takes 3 cycles through the reset synchronizer, 1 for the flag, 2
``hclk`` cycles (5.3 ``clk`` cycles) through the fabric's synchronizer and 1
``hclk`` cycle to drop the request, about 12 cycles in all, which is rounded
up to 16.

Fabric reset
~~~~~~~~~~~~

The fabric reset takes hold at the third rising edge of ``hclk`` after
``hresetn`` falls. From that edge the slave drives ``ahb_hreadyout`` high
and ``ahb_hresp`` low, and a waiting transfer is abandoned.

A fabric reset alone returns the AHB slave to idle and the configuration
registers to their defaults, and clears the table staging. The channel's held
registers are not reset. If the core has already seen a request, it completes
the access with the held values, and the fabric side waits for the
acknowledge to fall before it issues another. After the reset the fabric side
pushes the default configuration to the core, which uses it from the next
symbol whose first beat it accepts.

The fabric reset ends at the second rising edge of ``hclk`` after
``hresetn`` rises, when its synchronizer releases the slave. The first
transfer served is therefore one whose address phase is sampled at the third
rising edge. A transfer sampled earlier meets the slave still in reset. It
gets an OKAY response with ``ahb_hreadyout`` high and has no effect. If your
master comes out of a reset released at the same time as ``hresetn``, it must
wait two ``hclk`` cycles.

The fabric reset also clears the fabric side's copy of the core's active
flag, which its two-stage synchronizer shows again from the fourth rising
edge of ``hclk`` after ``hresetn`` rises. The slave decides at the address
phase from the copy before the edge, so a core-register or table access
sampled at the third or fourth edge gets an ERROR response and has no
effect, even though the core stayed active, while a ``CORE_STATUS`` read
sampled at the fourth edge already returns bit 0 as 1. From the fifth edge
a core access is served, after the push of the default configuration that
the reset starts. Fabric registers are served from the third edge.

The minimum length of ``hresetn`` is 4 ``hclk`` cycles. Two cycles pass
through the reset synchronizer, and two more let the core's synchronizer
sample the reset of the request register.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 0.941 ns, ``hclk`` 2.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Scan is full. Every flip-flop becomes a scan flip-flop after the floorplan,
and the chains are stitched by location after the first global placement.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``. No chain crosses a
domain or ends on a synchronizer's first stage. ``scan_out`` is tied low in
the RTL and driven by the chains in the netlist.

Clock gating and clock tree
---------------------------

Clock gating has two levels. A root gate serves each of these units: writer,
buffer ports, correlator, estimator chain, phase history, tap generator, each
lane, output stage and table port. Each opens one cycle before its unit has
work, from registered enables, so that the enables close at 0.941 ns. Each is
also forced open while its domain is in reset, so that gated registers see
the reset. The input skid buffer and the AHB address-phase registers stay on
the free clock, because a transfer can arrive without notice. Synthesis
infers further gates below the root gates for enabled register banks. Each
SRAM's clock is gated by its access. The gates are ASAP7 ICG cells with
``scan_en`` on their test enable.

The root gates of ``clk`` and ``hclk`` are placed in a cluster beside their
clock port, so that an idle unit stops its whole subtree, buffers included.
The access gate of each SRAM is a sink of its unit's register tree, which
balances the macro clock pins with the registers. The tree is built from LVT
buffers with its skew bounded to 25 ps, and the LVT buffers keep the
insertion delay near 250 ps at SS. The tree builder limits the slew at the
sinks to 60 ps, the limit that sign-off applies at the typical corner, and the
final layout's largest clock slew at a register is 38.7 ps at SS. Global
routing gives the clock nets M5 to M7. Trunks, the clock nets that reach no
register or macro clock pin, get double spacing, and leaf nets keep the
default rule.

The port budgets count from the mean clock arrival at the registers. Because
the port registers lie within the tree's skew of that mean, they stay inside
the 30 ps port-skew window. In run 008, sign-off measured an insertion delay
of 257 ps at SS, 18.2 ps of skew and 8.1 ps of port skew, and 27.2 ps of
clock slew at the registers at the typical corner.

Sizing
------

``NUM_TAPS`` (3, 4 or 5) is the sizing parameter. The requirement plans
48,000 synthesized logic cells, with hold, scan and clock-tree buffers counted
apart. The first synthesis at three taps, the smallest filter accepted, gave
53,219 cells, 11% over, with 10,545 registers. Three taps is therefore the
setting, and the planned size is corrected to the measured 53,200 cells
rather than cutting function. The table gives the count by unit from the
record of that run.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - tap generator
     - 12,232
     - 2,241
   * - lane 0 and lane 1
     - 17,252
     - 2,482
   * - writer
     - 6,042
     - 1,855
   * - angle
     - 4,905
     - 550
   * - PT-RS correlator
     - 4,152
     - 1,017
   * - phase history
     - 3,010
     - 739
   * - symbol buffer ports
     - 1,784
     - 547
   * - crossing, registers, AHB slave
     - 2,036
     - 588
   * - input, control, output, resets
     - 1,806
     - 526

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall, sized at the first
floorplan for 54% utilization of the core by the synthesized cells after scan
replacement, the taps and the macros. With about 8,500 um2 of cells after scan
replacement and 9,831 um2 of macros, the core needs about 34,000 um2. The
outline is frozen at 238.896 x 149.310 um (35,670 um2), with a 2.16 um margin
around a core of 234.576 x 144.990 um. The final layout of run 008 fills it to
54.0% by this measure.

The seven macros are placed upright (R0 or MY) along the south edge. The six
banks form three pairs (0 and 1 at the west, 2 and 3 in the middle, 4 and 5
at the east). The west macro of each pair is mirrored, so that the pin edges
of both face the 12 um channel between them. The table stands east of the
banks, with a channel of its own under the tap generator. The bank registers
and the hold buffers of the macro inputs are placed in the channels.

The input stage and the packing registers take the west end of the logic
band above the bank row, the correlator and estimator chain the middle, the
tap generator the area above the table, and the lanes and output stage the
east.

Detector pins are on the west edge, demapper pins on the east edge, and AHB,
clock, reset and test pins on the north edge, on M4 and M5 in bit order.
Signals route up to M7, and M8 and M9 carry the power mesh.

The bank row starts 24 um inside the west core edge. The strip that this
leaves beside bank 0, below the logic band, holds only taps and filler (about
1,600 um2). Nothing pulls cells into it. Bank 0 turns its pins east into its
channel, and the detector pins are above the bank row. At 54% utilization
the placer, which packs to a density of 62%, leaves about a third of the free
core empty, and it leaves it where the pull of pins and nets is weakest.
Moving the bank row to the west edge (run 011) only moved the empty area to
the corner above bank 0, and cost 2.7% of placed wire length and 5.7 ps of
placed setup slack. Holding the detector pins beside the strip (run 012) left
it empty and missed setup after placement. The strip is therefore kept as
free area.

Power
-----

The grid has M1 and M2 rails, straps on the intermediate layers that the via
stacks need, and a mesh on M8 and M9 whose M9 straps are the block's supply
pins. A macro grid crosses each SRAM's M4 supply stripes. The supply via stacks
from M5 to M8 are limited to eight rows of cuts, which keeps their M6 pads
under the 0.64 um width limit.

The chip's grid feeds the block over the M9 straps that are its supply pins,
20 for VDD and 20 for VSS, and sign-off takes those pins as the feed points.
The static drop must stay within 3% of the supply on VDD and on VSS at the
slow corner. The block's own share is about 1% (1.05% in run 008), which
leaves the rest to the chip's grid above it. Sign-off adds 3 mW to each
macro's own power, which is pessimistic when the macro clocks are gated by
access, as they are here.

Idle power at the slow corner is mostly leakage, so SLVT cells are used only
where slack needs them, and at most 35% of cells are SLVT.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz speed grade, ``sawatch_pnc_1200``, is revision 2 laid out anew
with ``clk`` at 833 ps. It takes the 1.0625 GHz macro's place in the chip's
floorplan, and the integration notes list what the chip must run again. The
outline, every pin's layer, shape, place and order, the
M8 and M9 straps and the port names are those of release 1.1, and the top
module is still ``sawatch_pnc``. The ``ID`` register reads 0x504E4302, as in
revision 2. Every target of the requirements stands except the core clock.
Setup is met at SS 0.63 V 100 C with 5% OCV, hold at SS and FF, with 28 ps
and 8 ps of uncertainty. The port budgets stay in picoseconds (detector
425 ps, demapper 375 ps, AHB-Lite 1.25 ns on the unchanged 2.5 ns ``hclk``),
and so do the reset budgets (94 ps for ``rst_n`` and 250 ps for
``hresetn``), which the constraints give as fixed values, not as shares of
the period. The crossings and the reset synchronizers' first stages are
bounded by one core period, 833 ps, in both modes. Scan shifts at 100 MHz,
as before, and the grade's shift constraints differ from release 1.1's only
in that 833 ps bound.

The grade's changes to revision 2 are a patch of their own
(``grade/rtl_1200.patch``), applied after revision 2's to a copy of the
sources, so that releases 1.0 and 1.1 rebuild unchanged. Its constraints
are ``constraints/func_1200.sdc``, ``constraints/shift_1200.sdc`` and
``constraints/sawatch_pnc_1200.sdc``, which set the core period and source
the released file. Its layout settings are ``grade/settings.tcl``, read after
the released ones, and its layout copies every signal pin from release 1.0's
pin stage, which release 1.1 kept, in place of placing pins. Its die margin,
the 2.16 um ring outside the core, holds release 1.1's own wiring from each
pin to the core edge, copied from release 1.1's final DEF, and no other
route: the grade routes inside the core only, and meets each copied wire at
its end 50 nm or more inside the core edge (``flow/margin_copy.tcl``, run
021). Its abstract gives the margin's metal unmerged, so its margin
obstructions lie inside release 1.1's on every layer. The layout of run 019,
whose router used the margin freely, left 34.7 um2 of M2 to M7 outside them.

Constants counted in clock cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same count of ``clk`` cycles is 11.5% shorter at 833 ps. Every constant
that stands for a time was recomputed. The symbol period is 10,719 cycles.

.. list-table::
   :header-rows: 1

   * - Constant
     - 941 ps
     - 833 ps
     - Reason
   * - Reset value of ``GAP_LIMIT``
     - 42,700
     - 48,236
     - 4.5 symbol periods. At 42,700, PT-RS on every fourth symbol
       (42,876 cycles apart) would find its history expired and lose the
       slope without any error.
   * - Symbol spacing of the model tests
     - 9,487
     - 10,719
     - The symbol period in cycles.
   * - Core period in the constraints, and the bound on the crossings and the
       reset synchronizers' first stages
     - 941 ps
     - 833 ps
     - One core period.
   * - Workload period of the power and latency checks
     - 0.941 ns
     - 0.833 ns
     - Power is measured at the grade's clock.
   * - Gap counter limit
     - 65,535
     - 65,535 (unchanged)
     - A 16-bit count, 6.1 symbol periods at 833 ps. It still holds the
       largest useful limit.
   * - Minimum length of ``rst_n``
     - 16 cycles
     - 16 cycles (unchanged)
     - The sum in the core reset section becomes 3 + 1 + 6.0 + 3.0, about
       13 cycles, which still rounds up to 16.
   * - Start-up count of the core's active flag
     - 8 cycles
     - 8 cycles (unchanged)
     - It counts cycles of the core's own synchronizer, not a time.
   * - Synchronizer stages
     - 3 and 2
     - 3 and 2 (unchanged)
     - Stages, not a time. Each first stage still gets a whole core period.
   * - Symbol spacing and ``GAP_LIMIT`` of the bench's cases
     - 9,487 and 42,700
     - unchanged
     - The locked bench writes ``GAP_LIMIT`` itself and times its stimulus in
       cycles, so it tests the same function at either clock.

Firmware that writes ``GAP_LIMIT`` scales its value by 941/833 and limits
the result to 65,535, which it leaves unscaled. The register holds 16 bits,
so a scaled value above 65,535 would otherwise wrap to a short limit. The
register map, ``ID`` included, is revision 2's, so software learns the grade
from the chip's clock plan. ``GAP_LIMIT`` reads its reset value (42,700 or
48,236) only until software first writes it.

Timing closure
~~~~~~~~~~~~~~

Release 1.0's worst path had 23.2 ps of setup slack at 941 ps, so the
released netlist would miss 833 ps by about 85 ps. Its worst paths were the
CORDIC iteration in the angle unit, the tap-product adder tree of each lane
and the slope add of the phase history, all deep in logic. The planned order
of attack was placement and useful skew, then the threshold-voltage mix on
the critical cones, then register cloning, then the RTL.

Synthesis at 833 ps closed all three classes by itself. Against revision 2
synthesized at 941 ps, it builds about 8% fewer full-adder cells and more
AND-OR and XOR gates in their place, and uses more LVT cells (10,433 against
8,272) and SLVT cells (754 against 501, 1.4% of cells). The netlist has 4%
more cells (53,888 against 52,061), and synthesis states the clock met by its
estimate of the layout. Placed with the released settings, the worst
100 setup paths all met, by 15.6 ps to 40 ps (run 018). They are logic-depth
paths of 14 to 23 levels in the tap generator, the correlator, the angle
unit, the phase history and the lanes. No wire, SRAM or clock-gate enable
path is among them, and the few with a driver of more than 16 loads lose
under 100 ps to it.

After the clock tree and routing, sign-off measures +25.5 ps of setup slack
at SS and +6.5 ps of hold slack at FF (run 021), the latter on bank 4's write
data against the macro's estimated 50 ps hold time. The worst 100 setup paths
keep the same classes. Their capture clocks arrive, on average per class, 9
to 37 ps before their launch clocks, counting the derates and the pessimism
removed, and the slack above is what remains after that. The enable of
every unit's root clock gate has at least 191 ps of slack. No useful skew,
threshold-voltage change beyond the repair's own, register cloning or
pipeline change was needed, so none was made, and the grade's layout scripts
and settings are release 1.1's except for the copied pins and the copied
margin wiring.

The pipeline is unchanged, and the latency stays 32 cycles in the RTL and in
every netlist. The eight spare cycles of the 40-cycle budget stay free.

Power and drop
~~~~~~~~~~~~~~

At 1.2 GHz the cells switch 13% more often, and sign-off takes each macro
at 3.4 mW, the 3 mW of the 1.0625 GHz block scaled with the clock. Sign-off
measures 41.43 mW on the workload at SS, 14.5% more than release 1.1's
36.19 mW. The block's static drop stays held to 3% per rail with every M9
strap as a feed, and is 1.00% on VDD and 1.08% on VSS (6.8 mV), against
1.05% and 0.88% for release 1.1. The worst node depends on where the placer
put the densest registers, so the worst drop rose less than the current,
while the mean drop rose 18%. The chip's grid had the 1.95% that release 1.1
left it at 1.0625 GHz. It now carries 14.5% more current into the block, so
its own drop rises to about 2.2% if it was designed to that share, and the
sum would exceed 3%. The chip grid must therefore be analysed again at
1.2 GHz, and may drop at most 1.92% with this block.

Idle and full-load power are both measured at 1.2 GHz. The workload's
standard cells draw 17.74 mW at full load and 2.34 mW idle, so idle power is
13.18% of full load (release 1.1: 13.09%). SLVT cells leak about six times
as much as LVT, so the idle ratio, not the 35% SLVT ceiling, bounds the
threshold-voltage mix. The grade keeps the released rule that synthesis and
repair use SLVT only where slack needs it, and 5.92% of its cells are SLVT
(release 1.1: 5.53%).

Spare-cell base
---------------

The spare-cell base, ``sawatch_pnc_spare``, is revision 2 laid out anew at
941 ps with groups of spare cells, so that a later logic change can be made
in the metal layers alone. It takes release 1.1's place in the chip's
floorplan and wiring as the 1.2 GHz grade does: the outline, every pin's
layer, shape, place and order, the M8 and M9 straps, release 1.1's wiring in
the die margin and the port names stay, and the top module is still
``sawatch_pnc``. Every target of the 1.0625 GHz block stands, at 941 ps. The
RTL is revision 2's, with no change of its own. The clock tree and the scan
chains are new, so the chip rebalances ``clk``, times the block with its new
views and generates its scan patterns again, as the integration notes say.

Its layout settings are ``spare/settings.tcl``, read after the released
ones, and the groups are placed by ``flow/spare_cells.tcl`` from two named
steps of the placement and scan stages that only these settings define, so
releases 1.0, 1.1 and 1.2 rebuild unchanged.

Group contents
~~~~~~~~~~~~~~

The mix is sized from ECO 1, the one logic change made so far. Its 20 gates
were, by function:

.. list-table::
   :header-rows: 1

   * - Part of ECO 1
     - Gates
   * - Counter clear (13 gates, at the counters)
     - AND3 2, NOR3 3, NAND3 2, AND2 3, OR2 2, NOR2 1
   * - ID read (7 gates, at the ``ahb_hrdata`` outputs)
     - INV 2, AND4 2, NAND2 1, AND2 1, OR2 1

Each gate must find a spare cell of its own function within reach, or a
stated pair of spare cells. A four-input AND has no two-cell form among
inverting gates, because the last stage of such a pair must be a
non-inverting AND whose other input is already the AND of three inputs. The
group therefore holds a three-input AND, and an AND4 is taken as AND3
followed by AND2, its only stated pair. Every other gate of ECO 1 maps onto
one spare cell of its function.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter, buffer
     - INVx1, BUFx2
     - 2, 1
   * - Two-input NAND, NOR, AND, OR, XOR
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1
     - 2, 1, 2, 1, 1
   * - Three-input NAND, NOR, AND
     - NAND3x1, NOR3x1, AND3x1
     - 1, 1, 1
   * - AND-OR-invert, OR-AND-invert
     - AOI21x1, OAI21x1
     - 1, 1
   * - Scan flip-flop
     - SDFHx1
     - 1
   * - Tie-low cell
     - TIELOx1
     - 1

All cells are RVT, the design's most common type, and none of the small xp
cells that the layout never uses. A group is 17 cells, 7.07 um of cell width
in two abutted rows, 1.91 um2. Four groups hold the counter clear's 13 gates
with at least one to spare of each kind, and two hold the ID read's 7 gates
with the AND4 pairs. The list of the mix is ``spare/mix.txt``, which the
layout and the spare-cell check both read.

Grid
~~~~

Every standard cell has a complete group within 15 um (Manhattan, from the
cell's centre to the group's centre). The grid is laid out for 14 um, which
leaves 1 um for the group's fit to rows and sites. The groups stand on
centres of four kinds:

.. list-table::
   :header-rows: 1

   * - Area
     - Grid
     - Groups
   * - Logic band above the bank row
     - staggered: rows at most 14 um apart (11.8 um over the 58.8 um band),
       centres twice as far apart along a row and offset by half of that
       from the row below, so that every point is within one row pitch
     - 26
   * - Strips between the bank row's macros
     - columns: one on the centre line of each bank channel, two in the west
       strip and in the gaps between bank pairs, with centres as far apart as
       the reach left by the column's half-width allows (17.2 um in a bank
       channel)
     - 52
   * - Register file, counters and AHB slave (``u_regs``, ``u_cdc.u_core``,
       ``u_ahb``)
     - square, 10 um, over their registers' box in release 1.1 widened by 6 um
     - 36
   * - Estimator chain (``u_angle``, ``u_phase``)
     - square, 10 um, over their registers' box in release 1.1 widened by 6 um
     - 76
   * - Points still out of reach after the grids
     - one group each
     - 7

No group stands under a macro or in its halo, and where the two dense grids
overlap a centre within 2.5 um of one already taken is left out. A square grid
of 10 um puts four centres within 15 um of every point inside it, so every
register of the dense units has at least four complete groups within reach.
That covers the counter clear and the ID read wherever their gates land. The
estimator chain is taken as the angle unit and the phase history, whose
control a revision of the estimation would change. The table lookup and the
tap products stay on the base grid. The dense boxes come from release 1.1's
placement of the same RTL (``spare/regions.txt``, written by
``scripts/spare_regions.py``), because the groups must stand before the new
layout's own placement, and the spare-cell check counts the groups around
every register of the new layout.

The 197 groups hold 3,349 cells and 376 um2, 1.11% of the core, and the
floorplan's 54% utilization is still counted from the synthesized netlist
without them. That is more than the plan's estimate of 100 to 130 groups and
half a percent. The plan's own rule of four groups within 15 um over the
estimator chain needs about 80 groups there alone, and the strips of the bank
row need 52 for little logic, because every column of a narrow strip covers
only its own width.

Placement, ties and clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are created and placed fixed before global placement, so the
logic is placed around them, and repair, the clock tree and filling leave
them alone. Every gate input and the flip-flop's data input are tied to the
group's tie-low cell, and every gate output is left open. The gates, the
tie cells and the tie nets are marked do-not-touch. The flip-flop is not,
because the clock tree builder must take it as a sink.

After global placement each spare flip-flop joins the clock net of the
register nearest to its group whose clock comes straight from a root clock
gate, in the domain of most registers within 15 um of the group's centre.
The tree builder then makes it a sink of that gate's branch, so it is behind
a clock gate, clocked whenever its unit runs and timed like any other
register, and the chains are stitched with it in its domain. A gate that
synthesis inferred for a register's enable is not taken, because it opens
only when that register loads. Its scan enable is ``scan_en``. The chains
keep their number (seven on ``clk`` and one on ``hclk``) and grow by the
spare flip-flops, to 1,486 or 1,487 flip-flops on ``clk`` and 336 on
``hclk`` (188 and 9 of them spare). Every figure of scan, clock gating,
cells, utilization and power gives the spare cells apart.

The proofs of equivalence with the RTL hold ``scan_en`` at 0 and leave the
scan outputs out. The spare gates' outputs drive nothing, and each spare
flip-flop's only load is the next scan input, which the held enable
deselects, so no spare cell reaches a compared point and the proofs pass
with the spare cells in the netlist.

A spare gate is taken into use by cutting its input pins from the tie net
and routing them and its output, on M1 to M7 and V1 to V6 only. The
integration notes give the whole metal-only procedure and the checks that
such a change must pass.

Revision 3
----------

Revision 3 changes three things and nothing else. Firmware takes the windows
of both counters as differences modulo 65,536 and never clears them, as the
interface description already allows for ``SYMBOL_COUNT``. A ``DROP_COUNT``
that stops at 65,535 gives a wrong difference once it has stopped, so:

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 2
     - Revision 3
   * - ``DROP_COUNT`` (0x014)
     - stops at 65,535
     - wraps from 65,535 to 0, like ``SYMBOL_COUNT``; a write still clears
       it
   * - ``DROP_FLAGS`` (0x010) bit 4
     - reads 0
     - ``COUNT_WRAP``, RW1C: set in the ``clk`` cycle in which a counted drop
       takes ``DROP_COUNT`` from 65,535 to 0
   * - ``ID`` (0x000)
     - 0x504E4302
     - 0x504E4303

Counter and flag rules
~~~~~~~~~~~~~~~~~~~~~~

Every dropped symbol is counted, in the ``clk`` cycle of its close. The
counter adds one modulo 65,536, so the 65,536th drop after a clear or a core
reset takes it to 0 and the 65,537th to 1. ``COUNT_WRAP`` is set in the cycle
of a drop that finds the counter at 65,535 and is not met by a write to
``DROP_COUNT``. It is a sticky flag like bits 0 to 3 of ``DROP_FLAGS``: a
write of 1 to bit 4 clears it, a write of 0 leaves it, the core reset clears
it, and a fabric reset never changes it. A later wrap while it is set leaves
it set.

A write to ``DROP_COUNT`` in the cycle of a drop at 65,535 loads 1, as the
clear keeps the event in revision 2, so the counter does not pass through 0
and ``COUNT_WRAP`` is not set (it keeps its value). A write of 1 to bit 4 in
the cycle in which a wrap sets ``COUNT_WRAP`` leaves it set, as a new cause
wins over its clear in revision 2. A write to ``DROP_COUNT`` never changes
``COUNT_WRAP``, and a write to ``DROP_FLAGS`` never changes either counter.

A read of a core register takes the register's value from before the ``clk``
cycle in which the core executes the read, so an event in that cycle (a drop
and its cause, a wrap, an accepted symbol) shows in the next read. This rule
is revision 2's for bits 0 to 3 and the counters, and bit 4 follows it.

The flag lives in the core side of the channel (``pnc_cdc_core``) beside the
other drop flags. Bit 4 joins the core-side selection that loads the held
response word, so it crosses to the fabric with bits 0 to 3 under the
channel's handshake. Only bit 0 of ``ID`` changes on the ``hclk`` side.

Every meeting of a drop, a write, a read and a reset:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - In one ``clk`` cycle, or in the crossing
     - Outcome
   * - Counted drop, ``DROP_COUNT`` at 65,535, no write to ``DROP_COUNT``
     - ``DROP_COUNT`` reads 0, ``COUNT_WRAP`` reads 1, and the drop's cause
       is set as for any drop
   * - Counted drop, ``DROP_COUNT`` below 65,535
     - ``DROP_COUNT`` adds one, ``COUNT_WRAP`` keeps its value
   * - Counted drop at 65,535 and a write to ``DROP_COUNT``
     - ``DROP_COUNT`` reads 1, ``COUNT_WRAP`` keeps its value, the cause is
       set
   * - Counted drop at 65,535 and a write of 1 to ``DROP_FLAGS`` bit 4
     - ``COUNT_WRAP`` reads 1 and ``DROP_COUNT`` reads 0; the write clears
       the other bits written with 1 except the drop's new cause
   * - Counted drop at 65,535 and a write of 0 to bit 4
     - As a drop at 65,535 alone; the written bits 0 to 3 clear as in
       revision 2
   * - Write of 1 to bit 4 with no wrap in the cycle
     - ``COUNT_WRAP`` reads 0 afterwards; ``DROP_COUNT``, ``SYMBOL_COUNT``
       and the bits written with 0 keep their values
   * - Write to ``DROP_COUNT`` or ``SYMBOL_COUNT`` while ``COUNT_WRAP`` is 1
     - That counter clears, and ``COUNT_WRAP`` stays 1
   * - Read of ``DROP_FLAGS`` in the cycle of a wrap
     - The read returns all five bits from before the cycle (bit 4 and the
       drop's cause as they were); the next read shows the wrap and the
       cause
   * - Read of ``DROP_COUNT`` in the cycle of a wrap
     - The read returns 65,535; the next read returns 0
   * - Core reset
     - ``COUNT_WRAP`` and ``DROP_COUNT`` read 0
   * - Core reset and a write of 1 to bit 4 waiting in the crossing
     - ``COUNT_WRAP`` reads 0 either way, because the core reset clears it
   * - Fabric reset, alone or with a write to ``DROP_FLAGS`` waiting in the
       crossing
     - ``COUNT_WRAP`` is never changed by the reset; the write is done in
       full or not at all, as for every core access
   * - Bits 31 to 5 of a write to ``DROP_FLAGS``
     - Ignored; they read 0

Revision 3 is made as a change of the spare-cell base's wiring alone
(ECO 2, ``sawatch_pnc_eco2``). Its RTL, model and bench change is
``eco/revision3.patch``, applied after revision 2's to a copy of the sources.

ECO 2 on the spare-cell base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is ``eco/eco2.tcl`` on the base's routed database. It finds each
net of revision 2 that the change reads by its function (the OR tree over
the counter's inverted bits, the increment, the clear-or-reset term, the
write and read decodes, the ``ahb_hrdata[0]`` read multiplexer) and checks
each against the registers it comes from, so a database that differs stops
the script. It takes 14 spare gates and one spare flip-flop of groups 090,
091, 096, 110, 132 and 189, each within 10 um of the register or port that
it serves, and changes input pins of three existing cells:

* The increment loses its saturation term. The NAND2 and the AND3 that read
  it read the drop and bit 0 in its place, and the OR tree is left driving
  only the wrap gate.
* Bit 15, which synthesis had let only rise because revision 2's counter
  never passed 65,535, toggles with its carry through an AND2, a NOR2 and an
  AOI21.
* ``COUNT_WRAP`` is ``spare_091_flop``, clocked behind the core side's own
  root clock gate, which opens for every close, every executed register
  access and the core reset. Its next state is the wrap, or the flag held
  while no write clears it and the core reset is off (NOR3, NOR2, NOR2,
  AND2, OR2).
* Bit 4 of the core-side response word takes the flag on a register read of
  word 0 (NAND2, NOR2, OR2 into the load multiplexer), so it crosses to the
  fabric with bits 0 to 3 under the channel's handshake.
* ``ID`` bit 0 is set on a fabric register read of word 0 (AND3, AND2, OR2
  in front of the output buffer of ``ahb_hrdata[0]``).

The changed nets are routed on M1 to M4. The 40 nets whose pins or wires
changed are the 14 new ones, the tie nets of the six groups and 20 nets
that gained or lost a pin. The change draws on M1, V1, M2, V2, M3, V3 and
M4 of the top cell, so it needs seven masks. The script also writes the
list of spare cells in use, which the spare-cell check takes.

After the change, 191 of the 197 groups still have every cell free. The
reach items stand on the groups' places, which the change keeps, but in
use the register file and counters have fewer free groups than the base:
the two ``DROP_FLAGS`` registers nearest the used groups have one group with
every cell free within 15 um, and 36 of the 405 registers of the register
file, counters and AHB slave have fewer than four. ECO 1's 20 gates still
map onto 22 distinct free spare cells within 15 um of what they drive.

Compact derivative
------------------

The compact derivative, ``sawatch_pnc_compact``, is revision 3 laid out anew
at 941 ps with spare cells in a smaller outline, for a chip that places eight
blocks and needs die area back. It is a new macro for a new floorplan, not a
drop-in for releases 1.0 to 1.4. The top module is still ``sawatch_pnc``
with the same ports, ``ID`` reads 0x504E4303, and every target of the
1.0625 GHz block stands. Its layout settings are ``compact/settings.tcl``,
read after the released ones, and the stage scripts are the released ones,
which take only the strip beside the macro row, the strap sizes and the pin
region above the row from these settings.

Outline
~~~~~~~

The outline is sized for 70% utilization, counted as for the released block
(the synthesized cells after scan replacement, the taps and the macros over
the core) with the spare cells counted too. Revision 3's synthesis gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - Standard cells after scan replacement
     - 51,774 (10,546 flip-flops)
     - 8,383.3 um2
   * - Macros
     - 7
     - 9,831.4 um2
   * - Taps
     - 4,778
     - 139.3 um2
   * - Spare cells
     - 2,720 (160 groups)
     - 305.6 um2

The outline is fixed at 212.112 x 132.57 um (28,120 um2, 491 rows of
0.27 um), 21% less than the released 35,670 um2, with the released margin of
2.16 um around a core of 207.792 x 128.25 um (26,649 um2). The cells, taps
and macros fill 68.87% of it, and 70.02% with the spare cells. The outline
is locked as goals on the die's width and height, because revision 3's RTL
is frozen.

Macro row
~~~~~~~~~

The banks still stand upright on the south edge as three face-to-face pairs
with 12 um channels, and the table stands at the east edge with its pins
facing a channel of its own. That row is 165 um wide, so it leaves 42.75 um
of the core's width and a band of 42.09 um above its halos. At 70% that width
must hold logic, and three places for it were placed and routed globally
(run 030), each without spare cells:

.. list-table::
   :header-rows: 1

   * - Logic beside the row
     - Wire after global routing
     - Setup at SS, placed and after repair
     - Largest empty square
     - Tightest gcell
   * - Strip of 36.7 um west of bank 0
     - 443,076 um
     - +17.5 ps, +21.7 ps
     - 3 um
     - 109%
   * - Strip of 36.8 um east of the table
     - 461,498 um
     - +8.2 ps, +17.4 ps
     - 3 um
     - 118%
   * - Two gaps of 21.0 um between the bank pairs (kept)
     - 418,305 um
     - +9.6 ps, +20.6 ps
     - 3 um
     - 87%

The gaps gave the shortest wire and the only global routes with no area
beyond what detailed routing can fill, at the same setup margin after repair
within 1.1 ps. At the derived density none of the three leaves empty area,
where release 1.3's floorplan left a strip of 23 um west of bank 0. Each gap takes one lane beside the three banks
that it reads. In the band above, the input stage and the correlator take the
west end beside the detector pins and the writer the part above banks 0 to 3,
the estimator chain runs along the top from west to east, and the tap
generator and output stage lie above the table, with the register file,
counters and AHB slave at the east end.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place (um)
   * - Banks 0 and 1
     - MY, R0
     - 2.160 and 31.104
   * - Banks 2 and 3
     - MY, R0
     - 68.688 and 97.632
   * - Banks 4 and 5
     - MY, R0
     - 135.216 and 164.160
   * - Table
     - R0
     - 193.104

Bank 0 stands at the west core edge, so the detector pins lie above the row,
from 88.32 um up, as the demapper pins do on the east edge. Both keep their
layer (M4) and bit order, and stand ten tracks (0.48 um) apart, so that they
spread over 34 um (detector) and 33 um (demapper) of the 42 um of edge.

Placement density
~~~~~~~~~~~~~~~~~

The placer's target density is not the 70%, which counts the macros. The
global placement script derives it from the cells, the spare cells and the
buffers and upsizing that placement, the tree and repair will add over the
free area, which is the core less the macros with their halos and less the
four pin channels, and adds a margin of 0.03. The first routed layout grew
by 6.2% of its cell area, so 6% is taken. With 8,523 um2 of cells, 306 um2
of spare cells and 511 um2 of growth over 12,056 um2 of free area, the
target is 0.805. The pin channels are left out because their soft blockages
keep global placement out, and the bank registers and hold buffers fill
them later. The cells then spread over all of the free area: the floorplan
check finds no empty square wider than 3 um outside the halos and channels,
and fails above 14 um, the reach of a spare-cell group.

Power grid
~~~~~~~~~~

The grid keeps the released structure: M1 and M2 rails, M5 straps that the
via stacks to the mesh need, and an M8 and M9 mesh whose M9 straps are the
supply pins. The same current, about 58 mA at SS, now flows through 21% less
area, and the block may take at most 1.5% of static drop per rail, half of
the 3% that it shares with the chip's grid above it. With the released
straps the first floorplan dropped 2.28% on VDD and 2.05% on VSS (run 031),
above the estimate of 1.65% because the two lanes in the gaps between the
bank pairs draw the most current per area. Two changes bring it to 0.56% and
0.58%:

.. list-table::
   :header-rows: 1

   * - Layer
     - Released
     - Compact
   * - M8 and M9 straps
     - 1.6 um wide, 12.0 um pitch a net
     - 1.6 um wide, 6.4 um pitch a net, the tightest that the widths and
       spacing allow
   * - M5 straps
     - 0.12 um wide, 10.8 um pitch a net
     - the same, and one more halfway between each pair over the two gaps
       between the bank pairs, so 5.4 um there

The M8 and M9 straps cost no signal track, because signals stop at M7, and
alone they brought the drop to 1.35%. The M5 straps over the gaps, two more a
net in each gap, serve the lanes where the drop map showed the need, and
take M5 tracks only under those eight straps. The block has 32 M9 straps a net, which are its supply
pins. The chip must feed every one at most 25.6 um apart along its length,
from straps of the layer above, because a strap 128.6 um long fed only at
its ends would add about 1.3% of drop at its middle. Sign-off takes the drop
from feed points at that pitch on every strap, which
``scripts/feed_points.py`` writes from the final layout, and this raised the
figure by 0.04% or less against a feed along the whole straps.

Spare cells
~~~~~~~~~~~

The groups follow the spare-cell base's rules with the same mix and group
size: a complete group within 15 um of every standard cell, four within
15 um of every register-file, counter, AHB and estimator-chain flip-flop,
and the groups placed fixed before global placement. The dense boxes are
those of the derivative's own placement without spare cells (run 030,
``compact/regions.txt``), because the groups must stand before its
placement. The register file's box reaches down to the macro row, so its
square grid starts just above the row's halo, where its lowest row would
otherwise fall on the table's halo and leave the registers along the row's
top with three groups in reach. There are 161 groups (2,737 cells, 1.15% of
the core), 6 of them added where a point was left out of reach.

Each root clock gate of ``clk`` and ``hclk`` that passes the clock in scan
shift has at least two spare flip-flops on its own branch, with no inferred
gate between. That is 13 of the 14 root gates. The table's SRAM gate holds
its test enable low, because the SRAM must not be clocked in shift, so a
spare flip-flop behind it could not shift its chain: the first layout put two
there, and the scan shift check and sign-off's equivalence both failed on
them. After each
spare flip-flop has joined the gate nearest its group in the domain around
it, the scan stage gives every gate with fewer than two the flip-flops of
the groups nearest its registers, taken from gates that keep at least two.
The core side's gate ``u_cdc.u_core`` always takes those nearest the
drop-flag registers. No group stands in an ``hclk`` neighbourhood in this
floorplan, because the register file, the AHB slave and the channel's
fabric side are small and sit among ``clk`` registers, so the two ``hclk``
gates take the nearest flip-flops of the other domain. The spare-cell check
accepts a flip-flop from another domain's neighbourhood only on a gate that
holds no more than two, or in a group with no functional flip-flop within
15 um, where the nearest of each domain can lie a fraction of a um apart and
legalization decides between them. It fails any gate with fewer than two,
and any spare flip-flop behind a gate that is closed in scan shift.

Every spare flip-flop stands behind a root clock gate, so the registers on
the free clocks (the AHB slave's 17, the input stage's 240 and the
synchronizers' 12) have none on their branch. A new register there can take a spare flip-flop only where its
load falls inside a root gate's enable, and otherwise needs a change of the
base layers.

Low-power build
---------------

The low-power build, ``sawatch_pnc_lowpower``, is release 1.5 laid out
again with less standard-cell power, for a chip that places eight compact
macros and runs them at full load through every uplink slot. It is revision
3 at 941 ps in the same outline of 212.112 x 132.57 um, with the same pins
(side, layer, place and bit order), the same M8 and M9 straps and the same
feed points, so it drops into release 1.5's place in the chip's floorplan
and grid. The clock tree, placement, spare-cell groups and scan chains are
its own. The RTL is revision 3's with two fixes, ``eco/revision3_fixes.patch``,
which ``make lowpower-source`` applies to a copy of revision 3's sources,
and every netlist is proved equal to it. ``ID`` still reads 0x504E4303.

* The crossing holds the write data of a core-register or table word 3
  write at its first data-phase edge and launches a waiting write from that
  copy. Without it, a fabric reset during the wait let the master's reset
  value on ``ahb_hwdata`` be written.
* The table SRAM's enable has the ``!scan_en`` term of the buffer banks'
  enables, so the table macro is neither clocked nor written in shift.

Releases 1.0 to 1.6 have neither fix.

Its settings are ``lowpower/settings.tcl``, read after the compact
derivative's, and the synthesis weight and activity in
``lowpower/lowpower.mk``. Every other target of the compact derivative
stands. The power targets are measured by the power check as release 1.5's
were, on the workload at SS with sign-off's parasitics and the spare cells
counted:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5
   * - Standard-cell power at full load
     - 14.08 mW (8% below release 1.5)
     - 15.309 mW
   * - Standard-cell leakage at SS, default activity
     - 0.394 mW
     - 0.394 mW
   * - Idle standard-cell power
     - 15% of full load
     - 13.5%

At 14.08 mW the idle limit is 2.11 mW, and release 1.5 idles at 2.071 mW,
so a cut of more than about 9.8% at full load must cut idle power as well.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.5's power at full load, broken down on its final layout (run 035),
is mostly the clock and the registers it drives:

.. list-table::
   :header-rows: 1

   * - Kind of cell
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - Flip-flops
     - 10,546
     - 6.292
     - 0.811
   * - Datapath
     - 40,580
     - 4.629
     - 0.303
   * - Clock buffers
     - 925
     - 2.943
     - 0.761
   * - Repair buffers
     - 2,596
     - 1.002
     - 0.076
   * - Clock gates
     - 411
     - 0.208
     - 0.096
   * - Hold buffers
     - 2,113
     - 0.130
     - 0.005
   * - Spare cells
     - 2,737
     - 0.106
     - 0.019

The flip-flops' share is the energy of their clock pins. Nearly every
register outside the tap generator is clocked in every cycle of the
full-load window, and that energy does not depend on the layout. Of
``clk``'s 9.25 pF of clock capacitance, 8.89 pF lies below the root clock
gates. The two lanes draw 3.4 mW each and the writer 1.8 mW. At idle, the
clock buffers, the phase estimator and the input stage draw three quarters:
the phase estimator's root gate stays open through the idle window, and the
input stage's 240 registers are on the free-running clock. Both are causes
in the RTL and are left to a later revision.

The layout can therefore cut the clock buffers, the datapath and repair
buffers, and the leakage. The levers are taken in this order:

Clock tree
~~~~~~~~~~

The root clock gates stay beside the clock port, because the tree above them
runs in every idle cycle. In release 1.5 the clock tree stage moved them
there, but timing repair then moved them back towards their enable logic, 34
to 133 um from the port. The stage now holds them in place before the tree is
built, so that the free-running part is a short tree from the port to
fourteen gates and the 246 ungated ``clk`` registers.

Below the gates, each leaf buffer drives as many registers as a slew of
68 ps at the slow corner allows, in place of the 37.5 ps that the libraries'
pace gives. The trials read that as 36 to 48 ps at the typical corner, where
sign-off's limit is 60 ps, and the registers' clock-pin energy is flat over
that range (SDFHx1 at SS: 0.400 fJ at 5 ps and 0.391 fJ at 80 ps). The tree
is built from RVT buffers, whose internal energy is 6 to 9% below that of LVT
ones of the same drive, for 40 to 100 ps more insertion delay at SS. The skew
limit stays at 25 ps, because 15 ps built the same tree (run 036).

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.5
     - Low-power build
   * - Root clock gates
     - moved by repair
     - held beside the port
   * - Buffers
     - LVT, BUFx4 to BUFx12f
     - RVT, BUFx4 to BUFx12f
   * - Slew aimed at the registers, SS
     - 37.5 ps
     - 68 ps (``-max_slew 68``, ``-max_sink_slew 85``)

Synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis weighs power against area: 1% of power is worth 2% of cell area,
with the activity of the workload run at the ports (a value dump of the RTL
run, ``make lowpower-activity``). It chooses the cells and the clock gates
by what switches, and joins the inferred gates that share an enable, so the
netlist has under 100 clock gates where release 1.5 had 411, behind which the
same registers stand. A weight of 1 or 5 gave more power than 2, and the
workload's activity 0.29 mW less than random activity (run 036). Global
placement prices the same workload's power beside area, at 1% of area for 1%
of power, which gave 0.07 mW less at full load and the least leakage of the
trials.

Power recovery after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of the routed design downsizes cells and raises their
threshold voltage on every path with slack, on the extracted wires, before
it repairs hold. The repair keeps a setup margin in the layout tool's timing,
which reads 5 to 8 ps below sign-off's. It takes a whole step back when the
step would end below the margin, so margins from 5 to 20 ps are tried in
turn, and the first step that changes a cell is kept alone, since a later
step at a larger margin could buy setup with faster cells. Hold repair then
aims at 9 ps: routing after the ECO and sign-off's timing took 5.3 ps off a
trial's hold. Release 1.5's trial layout that routed with +46.8 ps
had spent that margin on SLVT cells (run 034), so the recovery is held to
the margin that sign-off needs and the SLVT share and leakage are judged
with the slack. Where no margin gives a step that changes a cell, as in
run 039, the layout keeps the repairs' cells.

Spare cells and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare-cell groups follow release 1.5's rules. The register file's dense
grid is 8 um, not 10 um: its box ends at the east core edge and on the
table's halo, where a flip-flop in a corner cell of a 10 um grid has its
fourth group diagonally 20 um away, beyond reach. The build has 200 groups
(3,400 cells). With the power-weighted netlist (55,012 cells, 8,624 um2 after
scan replacement) they fill the locked outline to 69.78% without the spare
cells and 71.21% with them, so the utilization check's target is 71% with
the spare cells. Their dense regions
(``lowpower/regions.txt``) are taken from a placement with the build's own
synthesis and settings and without dense regions (``make
lowpower-regions``), because the low-power netlist places the register file
and the estimator chain elsewhere than release 1.5's. Trials placed with
regions from another placement failed the dense-reach item (run 036).

Pins and straps
~~~~~~~~~~~~~~~

The pin stage copies release 1.5's pins from its pin stage. The global and
detailed routes take their own port routes through the 2.16 um die margin,
because the build's settings hold none of release 1.5's margin wiring
(``make lowpower-margin-wires`` writes it out, but no stage reads it). The
abstract therefore equals release 1.5's in size, pins, straps and core
obstructions, but its margin obstructions on M2 to M7 differ from release
1.5's. The power stage builds the same grid from
the same settings, so the M8 and M9 straps and the feed points are release
1.5's. ``make lowpower-pins-check`` compares every signal pin of a layout
with release 1.5's.

Result
~~~~~~

The final layout with the fixed RTL (run 039) draws 14.715 mW at full
load, 3.9% below release 1.5 and 0.64 mW above the target, 1.724 mW at idle
(11.7%), and leaks 0.262 mW at SS. Every other target of the compact
derivative is met. The full-load target is not: the registers' clock-pin
energy (6.1 mW) and the clock nets' switching into those pins do not depend
on the layout, and the levers above cut 0.74 mW of the other 9 mW in
release 1.6's layout (run 037, 14.571 mW). The miss stands in the pending
list. A further cut at full load needs fewer register bits clocked in each
cycle, which is a matter for the RTL. At idle, the phase estimator's root
gate stays open and the input stage's 240 registers are on the free-running
clock; both are causes in the RTL, left to a later revision.
