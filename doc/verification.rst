Verification
============

The specification and the bit-exact reference model (``model/pnc_model.py``)
came before the RTL. The model's generator writes the test cases in
``tests/cases/``, and the self-checking testbench (``tb/pnc_tb.sv``), written
from the specification by an author other than the RTL's, compares every
output beat, tag and flag with them. ``signoff`` runs the bench in Verilator on
the RTL, measures coverage and draws mutants. Its gate simulation runs the
same bench on the synthesized and the final netlist, which passed in runs 008
and 010.

Model tests
-----------

``python3 -m pytest -q tests/model`` runs 118 unit cases that pin each formula
at its edges (rounding half up at negative halves, saturation, normalization,
both CORDICs, slope by distance, quantization), the phase-history rules
(slot boundary, gap at and beyond the limit, densities 2 and 4, the real
9,487-cycle symbol spacing, symbols without PT-RS after a broken track), the
output order for three, four and five taps, and each framing case. One case
checks that the committed case files equal the generator's output.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Six symbols back to back, then an idle window. Every output, the
       latency of every symbol against ``LATENCY``, a throughput of at least
       2.0 REs a cycle, and the figures for the power windows.
   * - ``framing``
     - Early, missing and late ``s_axis_tlast``, wrong tags and an index
       change. Outputs of the good symbols, drop flags and counters, and
       clearing of the flags.
   * - ``density``
     - PT-RS every symbol, every second and every fourth, users without
       PT-RS, the 9,487-cycle symbol spacing, a slot boundary and a gap beyond
       the limit.
   * - ``edges``
     - Saturation and rounding of REs, taps and outputs, quantizer edges, a
       zero PT-RS sum, a 512-tone user, an imaginary-axis sum and distance 5.
   * - ``reset_core``
     - Core reset alone at its minimum length in mid-traffic. The output
       stop, ``s_axis_tready``, ERROR on core accesses until the core is
       active, a beat in the first cycle after the reset, and the whole case
       again.
   * - ``reset_fabric``
     - Fabric reset alone at its minimum length in mid-traffic and in a table
       write. Traffic is unaffected, the entry reads wholly old or new, a write
       in the release window is ignored and the first access after the reset
       is served.
   * - ``reset_both``
     - Both resets together at their minimum lengths from the simulator's
       start state, with no reset before them, then the whole case.
   * - ``reset_sweep``
     - Each reset alone at every cycle offset of a table write and of a core
       register read, against the outcomes in the interface description, and
       the test-mode bypass of both reset synchronizers.
   * - ``ahb``
     - Registers, ERROR cases, IDLE and BUSY transfers, table staging and
       read-back, and table writes swept around the lookups.
   * - ``idle_start``
     - Traffic and an AHB access straight out of a long idle.

Coverage and mutants
--------------------

``make ci`` runs line and branch coverage and the mutant check with the
bench. In run 008 both passed their bars, with 99.8% of lines and 98.6% of
branches covered and 96.7% of the drawn mutants caught (90.0% of those in
control logic). The draws have left the survivors below. They change nothing
that the specification defines at the ports, and stay as listed weaknesses:

* A clock gate held open, at an SRAM or in the tap generator. This changes
  power only, which the idle-power check measures on the layout.
* The lane reloading its taps every cycle instead of at a group start. The
  taps in use are never rewritten while a symbol passes, because accepted
  symbols close at least 3,168 cycles apart.
* A tone count cleared to a non-zero value at the close. The next symbol's
  first beat restarts every count before it is read.
* Extra writes to the idle tap set, which the next symbol rewrites before any
  lane reads it.
* An inverted load condition of the table address register, whose source
  cannot change during an access.
* A two-stage core synchronizer in place of three. An access then completes
  about one ``clk`` cycle sooner, which the specification does not fix. The
  stage count is a structural property that sign-off's crossing check reads.

The write queue's peak depth cannot be seen at the ports. An assertion in the
writer (``queue_depth``) checks in every bench run on the RTL that neither
queue holds more than three words.

Project checks
--------------

``make signoff`` runs, besides ``signoff``, the project's own checks of what
sign-off does not measure. Each fails when its target is missed or when it
cannot run, and ``make check-selftests`` shows each failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - ``check-scan``
     - A pattern shifted through each of the eight chains of the final
       netlist emerges after the chain's length with its polarity
   * - ``check-reset-x``
     - No control output is unknown after the resets, in a four-state
       simulation of the RTL and the final netlist from all unknown
   * - ``check-cell-mix``
     - At most 35% SLVT cells, at least 90% of flip-flops behind clock gates
   * - ``check-utilization``
     - 54% utilization at the floorplan, by the specification's measure
   * - ``check-power``
     - Idle standard-cell power at most 15% of full load, from the workload
       run's windows on the final netlist at the slow corner
   * - ``check-latency``
     - ``latency_cycles`` equal to ``LATENCY`` in the RTL and both netlists
   * - ``check-layout``
     - Outline, held to the frozen 238.896 x 149.310 um and not only to its
       area, utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design, in CI
   * - ``check-views``
     - The hand-off views against the final layout: worst setup and hold of
       both modes at both corners, the models' interface arcs, pin
       capacitances and area, within 2 ps, and the abstract's pins, outline
       and obstructions

``make check-layout-selftest`` runs the layout check on two bad inputs, one
that misses most targets and one with the frozen area in another shape (240.000
x 148.623 um), which must fail its outline line and pass its aspect line. ``make
check-views-selftest`` runs the views comparison on figures with one slack
20 ps off. CI runs both.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Found by
     - Case
     - Outcome
   * - ``+test=reset_fabric``
     - An AHB read in the first ``hclk`` cycle after ``hresetn`` rose was
       answered OKAY with zero data, because the slave was still held by its
       two-stage reset synchronizer.
     - The specification now states that the fabric reset ends two cycles
       after ``hresetn`` rises and that a transfer in those cycles has no
       effect. The bench checks both the ignored transfer and the first one
       served.
   * - ``check-reset-x``
     - In a four-state run of the netlist from all unknown,
       ``s_axis_tready`` stayed unknown after reset, because a first-beat flag
       without reset opened the crossing's clock gate (run 003).
     - The gate enable takes the flag only with its valid bit. The check
       passes on the RTL and the final netlist in runs 008 and 010.
   * - Sign-off ``crossings``
     - Synthesis mapped the reset synchronizer's test bypass to a gate with a
       consensus term, so the raw reset port reached the core's logic past
       the synchronizer even with ``test_mode`` held low.
     - The bypass is built from kit cells (an inverter and an AND-OR) that
       synthesis keeps.
   * - Sign-off ``slack`` in ``shift``
     - A reset budget of a tenth of the 10 ns shift period exceeded the
       941 ps bound of the first reset synchronizer stage.
     - The reset budget is a tenth of the functional period in every mode.
   * - Sign-off ``drc``
     - The supply via stacks from M5 to M8 made M6 pads wider than 0.64 um
       and left V7 cuts without M7 enclosure.
     - The stacks are limited to eight rows of cuts (run 009).

The constraints set no slew limit on clock paths, so the project has no
clock-slew check of its own. Sign-off's ``clocks`` check holds the slew at
every register clock pin to 60 ps at the typical corner, and run 008 measured
27 ps.

Revision 2
----------

The revision 2 patch in ``eco/revision2.patch`` adds the bench run
``counters`` and seven model tests (17 cases) of the counter clears. ``make
test-eco`` applies the patch to a copy, runs the model tests there and runs
the bench on the patched RTL, and ``make ci`` runs it.

The ``counters`` run clears each counter after drops and accepted symbols
with several written values, and reads all three registers after every
clear. It sweeps a drop and an accepted symbol over ten ``clk`` offsets from
a clear. Every result must be 0 or 1, zeros then ones, and each counter must
step at the offset where the same sweep on ``DROP_FLAGS`` keeps the new
cause. The ports cannot show the cycle in which the core executes the clear,
and ``DROP_FLAGS`` already follows the same-cycle rule, so the flags serve as
the reference. The run also takes ``DROP_COUNT`` to 65,535 with 65,540
one-beat drops, clears it and counts one more drop, checks ERROR on clears
while the core is held in reset, alternates clears with ``CORE_STATUS`` reads
after a core reset, and compares every output beat with the model. Halfword,
byte and misaligned writes to both counters must end with ERROR and leave
all three registers as they were, and a configuration push after a clear of
either counter must leave both counts at the events since the clear. It takes
about 1.3 s of the bench's 4.5 s.

``make eco-tests-on-release`` runs the same bench on release 1.0's RTL and
requires the ``counters`` and ``ahb`` runs to fail at every changed step (the
ID, each clear, both sweeps, the clear at 65,535 and the clear after a core
reset) and every other run to pass. The refused writes and the push after a
clear behave alike in both revisions, so they pass there. A mutant that clears to 0 in place of
the event failed only the sweeps, each counter stepping one offset after its
flag. With the clear or the same-cycle rule taken out of the model, 9 and 5
of the model tests fail.

Sign-off of the ECO configuration (run 015) measured 99.8% of lines and 98.6%
of branches of the patched RTL and caught 96.7% of its mutants (90% of those
in control logic). The survivors are of the kinds listed above.

The ports cannot show a clear in the cycle of a drop at 65,535 or at the wrap
of ``SYMBOL_COUNT``, nor that a clear while the core is inactive had no
effect, because the core reset clears the counters. The design review lists
these cases.

Speed grade 1.2 GHz
-------------------

The grade's sources are revision 2 with ``grade/rtl_1200.patch``, which
changes only the reset value of ``GAP_LIMIT`` and the model tests' symbol
spacing. The locked bench passes on the grade's RTL at 833 ps in sign-off,
and on its synthesized and final netlists in sign-off's gate simulation
(run 019). It reads ``GAP_LIMIT`` after reset against the RTL package's
constant, so on the grade it expects 48,236, but every case writes its own
``GAP_LIMIT`` before traffic. The grade's own tests therefore cover the
reset value:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``test-grade``
     - The grade's model tests (135) and the locked bench through sign-off
   * - ``test-grade-gap``
     - Model tests in ``tests/grade``, and the bench
       ``tb/pnc_tb_gap_limit.sv`` on three cases from the grade's model:
       PT-RS every fourth symbol at 10,719 cycles with ``GAP_LIMIT`` never
       written, a symbol without PT-RS at exactly 48,236 cycles (phase kept)
       and at 48,237 cycles (phase 0), and a fabric reset in mid-traffic
       after which ``GAP_LIMIT`` reads 48,236 and the slope survives
   * - ``test-grade-gap-on-rev2``
     - The same on revision 2's RTL and model, where each must fail with the
       lost slope or the expired history
   * - ``test-grade-gap-off-by-one``
     - The boundary case on the grade's RTL with reset values of 48,235 and
       48,237, where it must fail
   * - ``test-grade-phase-sweep``
     - The locked bench's reset, crossing and workload runs on the grade's
       RTL at 0.8327 and 0.8337 ns (``counters`` at 0.832 and 0.834 ns), with
       ``tb/pnc_tb_clock_phase.sv`` requiring ``hclk`` edges in all 84
       10 ps bins of the ``clk`` period

How the grade's RTL keeps revision 2's function is shown by these runs, not
by a proof: the patch changes one reset constant, the locked bench passes,
and the revision 2 tests run on the grade unchanged apart from the spacing
of the model tests. No sequential equivalence with revision 2 was run,
because the reset value of ``GAP_LIMIT`` differs by design. Every netlist of
the grade (synthesized, scan-stitched and final) is proved equal to the
grade's RTL (``make grade-equivalence``).

Three limits of the bench came up at the grade's clock:

* At 0.833 ns the bench's clocks are not locked at 3:1: three ``clk``
  periods are 2,499 ps against 2,500, so every run sweeps all phases once
  every 2.08 us. A truly locked 0.8333333 ns would see one phase only.
* The ``counters`` run times its clears from the period rounded to whole
  picoseconds, so it fails at any period that is not a whole number of
  picoseconds (0.8327 ns, for example). This is the bench's timing, not the
  design's, and the phase sweep runs it at 0.832 and 0.834 ns.
* In the simulator, the ``reset_both`` run ends with exit code 1 despite
  BENCH PASS, at every period, because an assertion in the writer fires on
  unknown values before the first reset. The phase sweep judges the run by
  its BENCH PASS line and any assertion after the first 10 ns. Sign-off's
  simulator passes the run.

The grade's sign-offs (runs 019 and 021) measured the same coverage and
mutant figures as revision 2: 99.8% of lines, 98.6% of branches, 96.7% of
mutants caught (90% in control logic).

Spare-cell base
---------------

The spare-cell base runs revision 2's RTL unchanged, so revision 2's bench
and tests hold for it as they are. ``make test-spare`` runs the locked bench
through sign-off under the base's configuration
(``signoff/sawatch_pnc_spare.toml``), and CI runs it. Sign-off of the base
(run 024) passed the bench on the RTL and the gate simulation of every bench
run on the synthesized and the final netlist, and measured 99.8% of lines,
98.6% of branches and 96.7% of mutants caught (90% in control logic), with
survivors of the kinds listed above.

Equivalence
~~~~~~~~~~~

``make spare-equivalence`` proved the synthesized, scan-stitched and final
netlists equal to revision 2's RTL (run 024), and CI proves the scan-stitched
netlist of the placed layout (``make spare-ci-flow``). The proof holds
``scan_en`` at 0, leaves the scan outputs out and does not pair registers one
to one. No spare cell reaches a compared point, because the spare gates'
outputs drive nothing and each spare flip-flop's only load is the scan input
of the next flip-flop on its chain, which the held ``scan_en`` deselects.

Sign-off's ``equiv`` check compares the final netlist with the synthesized
one and decided the next state of every register (10,718 of 10,718), the
spare flip-flops included, because each hangs on a root clock gate. In run
023, 67 spare flip-flops behind gates that synthesis had inferred were left
undecided and the check failed. Sign-off's ``rtl`` check proved 9,642 of the
10,718 next states against the RTL and left the rest to 64 random runs of
20,000 cycles, as it does on the ECO and the grade, so the complete proof
against the RTL is ``make spare-equivalence``.

Spare-cell check
~~~~~~~~~~~~~~~~

``scripts/check_spare_cells.py`` reads a layout's DEF, the kit's LEF,
``spare/mix.txt`` and ECO 1's gates (``spare/eco1_map.txt``), and fails on
any item below. It runs on the final layout among the base's own checks and
in ``make spare-check-views``, and on the placed layout in CI (``make
spare-placed-check``). All 8 items passed on the final layout of run 024:

.. list-table::
   :header-rows: 1

   * - Item
     - What it requires
     - Run 024
   * - ``groups``
     - Every group complete, with the mix's 17 cells, and fixed
     - 197 of 197
   * - ``ties``
     - Every gate input and spare data input on the group's tie-low cell,
       every gate output open
     - 197 of 197
   * - ``spare flop clocks``
     - Every spare flip-flop on a leaf of a root clock gate of the domain
       around its group
     - 197 of 197
   * - ``spare flop scan``
     - Every spare flip-flop on a chain of its domain
     - 197 of 197
   * - ``reach``
     - A complete group within 15 um of every standard cell
     - 58,077 of 58,077, worst 14.34 um
   * - ``dense reach``
     - At least four groups within 15 um of every register-file, counter and
       AHB flip-flop
     - 405 of 405, least 4
   * - ``dense reach estimator``
     - The same for every flip-flop of the angle and phase units
     - 1,289 of 1,289, least 4
   * - ``ECO 1 mapping``
     - ECO 1's 20 gates on distinct spare cells of their function (an AND4
       as AND3 and AND2) within 15 um of the middle of what each drives
     - 20 of 20, on 22 spare cells

``make spare-cells-selftest``, which CI runs on the placed layout, removes
groups from a copy of the layout and requires the check to fail. Without the
five groups of the channel between banks 0 and 1 the ``reach`` item fails,
and without the counters' 14 groups ``dense reach`` and ``ECO 1 mapping``
fail.

Scan, wiring and views
~~~~~~~~~~~~~~~~~~~~~~

``check-scan`` shifted a pattern through every chain of the final netlist
(run 024), and each emerged after the chain's length with its polarity:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Of which spare
   * - 0
     - ``clk``
     - 1,486
     - 21
   * - 1
     - ``clk``
     - 1,487
     - 31
   * - 2
     - ``clk``
     - 1,486
     - 20
   * - 3
     - ``clk``
     - 1,487
     - 22
   * - 4
     - ``clk``
     - 1,486
     - 16
   * - 5
     - ``clk``
     - 1,487
     - 15
   * - 6
     - ``clk``
     - 1,487
     - 63
   * - 7
     - ``hclk``
     - 336
     - 9

The router's own wiring check (``make spare-wiring-check``) is one of the
base's own checks and fails a final layout on any open, dead end, ring or
overlapping joint. It found 0 faults on the base (run 024). On the 1.2 GHz
grade's final layout it lists 16 faults at 8 ports (8 overlaps and 8 dead
ends) and fails (run 023), which shows that it sees them. There the router had
reached the moved pin from the track between the pin and the core edge and
drawn a short stub back to the pin centre, which the copied margin wire then
overlapped. The base starts each copied wire at the router's via instead (6
wires were joined so), and the grade keeps its released wiring.

The views check first failed on the base, because the layout tool's own timer
took other conditional arcs of an ``AO331x1`` and a full adder on an angle-unit
path, 10 to 14 ps a stage, and read 39.42 ps of setup slack where sign-off
and the views read 45.11 ps. The check now times the layout side in
OpenROAD's OpenSTA from the final DEF, as sign-off does, and ``make
spare-check-views`` passed all 45 comparisons and all 54 comparisons of
the abstract with release 1.1's. Its comparison of the spare-cell list read
one file twice in run 024, because the make recipe wrote the list one
folder deeper than it read it. Since commit b0df24c the list is compared
with one written anew from the final DEF, equal in run 025 (3,349 cells),
and a list with one cell moved by a site fails the comparison.

The other own checks (``check-reset-x``, ``check-cell-mix``,
``check-utilization``, ``check-power`` and ``check-latency``) passed on the
base in run 024, each giving the spare cells apart. ``make spare-early`` runs
sign-off's early check on the placed layout in CI.

Not run on the base: sign-off's release bars (``--release``), DRC draws
beyond sign-off's default one, and any change wired on the spare cells. The
``ECO 1 mapping`` item shows that ECO 1's gates find spare cells within
reach, not that the change routes. No MTBF and no current density is
checked, as on the other layouts.

Revision 3
----------

The revision 3 patch in ``eco/revision3.patch`` changes the counter and flag
rules of the model with their tests (a 65,535, 65,536 and 65,537 drop case,
a clear swept across the wrap, a write of 1 to bit 4 swept across it and the
flag rules after a wrap) and adds the bench run ``wrap``. ``make test-eco2``
applies it after revision 2's patch, runs the model tests and runs sign-off's
bench, coverage and mutant checks on revision 3's RTL, and ``make ci`` runs
it.

The ``wrap`` run was written from the specification's section "Revision 3".
It runs 65,535, 65,536 and 65,537 one-beat drops at the ports and reads
``DROP_COUNT`` and all five bits of ``DROP_FLAGS`` after each, wraps the
counter a second time while ``COUNT_WRAP`` is set, writes 0 to bit 4 and
all ones to bits 31 to 5, and clears both counters while the flag is set. It
finds the ``clk`` offset at which a write meets a drop by inexpensive sweeps
against a plain drop, then sweeps three offsets across the wrap's cycle for
a write to ``DROP_COUNT`` (0 and 0x11 before, 1 and 0x01 at the meeting and
after), a write of 0x1F to ``DROP_FLAGS`` (0x00 before, 0x11 at the meeting
and after) and reads of ``DROP_FLAGS`` (0x19 before, then 0x08 at the
meeting, the old bits) and ``DROP_COUNT`` (0, then 65,535). Six writes of 1
to bit 4 in idle slots are each followed by a read of ``DROP_FLAGS`` and
``SYMBOL_COUNT``, which must not change (design review E1 and E2). Core and
fabric resets are applied with the flag set, and each meets a write of 1 to
bit 4 waiting in the crossing. The run takes 6.4 s of the bench's 11.7 s,
with 12 runs in all.

``make eco2-tests-on-rev2`` runs revision 3's bench on revision 2's RTL and
requires ``ahb``, ``counters`` and ``wrap`` to fail with the named ID, wrap
and flag failures (seven in all) and the nine other runs to pass. While the
run was written, a wrapper around the real top that injected port faults
(lost or extra resets, a lost bit 4 write, a write sent to the counters, an
extra drop, a stalled bus, flipped or unknown output) was seen to fail each
case. The wrapper was a scratch file and is not kept.

Sign-off of the ECO configuration (run 028) runs the whole bench on the
resynthesized and the final netlist from three random starts and from all
ones (``gatesim``), proves the final netlist equal to the resynthesized one
(``equiv``, 10,718 registers and 102 outputs) and matches it with the RTL
(``rtl``). ``make eco2-equivalence`` proves the resynthesized and the final
netlist equal to revision 3's RTL, in the final one with the flag's spare
flip-flop named after its RTL register (design review G1). The reset X
check reads ``DROP_FLAGS`` after the core reset on every layout, and ``make
eco2-reset-x-selftest`` shows it fail on a copy of the ECO netlist whose flag
has no reset.

Revision 2's open review cases are run at the ports by a bench of their own,
``tb/pnc_tb_counter_resets.sv``, on revision 2's RTL (``make
test-eco-counter-resets``, in CI):

.. list-table::
   :header-rows: 1

   * - Case
     - Row
     - Result on revision 2
   * - ``clear_at_limit``
     - C3
     - ``DROP_COUNT`` at 65,535 steps from 0 to 1 at the offset where
       ``DROP_FLAGS`` keeps the new cause
   * - ``core_reset_clear``
     - C11
     - a core reset swept across a waiting clear: ERROR at offsets 0 to 7,
       OKAY at 8 to 23, every counter 0 afterwards
   * - ``fabric_reset_clear``
     - C12
     - a fabric reset swept across a waiting clear: not done at offset 0,
       done from offset 1, never half done
   * - ``fabric_release``
     - C13
     - core accesses at the third and fourth ``hclk`` edge after
       ``hresetn`` rises end with ERROR, at the fifth they are served; a
       ``CORE_STATUS`` read at the fourth edge returns bit 0 as 1

``make test-eco-counter-resets-on-release`` runs the clear cases on release
1.0's RTL, where a write to a counter has no effect, and requires the named
failures of C3 and C12 and no other kind. The first statement of C13 in the
interface description was wrong at the fourth edge, and the case failed on
it until the statement was corrected (design review F5).

C4, the wrap of ``SYMBOL_COUNT`` in the cycle of a clear, needs about 208
million ``clk`` cycles of full-rate symbols. The RTL simulator runs the real
bench at about 1.3 million ``clk`` cycles a second, so ``make
test-eco-symbol-wrap`` takes about 160 s. It is run outside CI: it passed
on revision 2 (207,723,209 cycles in 160.2 s) and failed as expected on
release 1.0's RTL.

On the ECO's layout the spare-cell check takes the list of spares in use
(15 cells: 14 gates and the flag flip-flop), judges them by it and every
other cell as before, and maps ECO 1 onto free cells only. ``make
eco2-spare-check`` runs its self-test there, and CI runs the same self-test
on a copy of the placed base in which three spares of one group are taken
into use. Each fails with a used spare left out of the list and with a
listed pin put back on its tie net.

Sign-off's default DRC draw and seeds 2 to 5 on the ECO layout were clean
and together reached all 6 windows that the change altered (run 028).

Not run: a bench run on the ECO netlist apart from sign-off's ``gatesim``,
and gate-level runs of the revision 2 cases.

Compact derivative
------------------

The compact derivative runs revision 3's RTL unchanged, so revision 3's
bench and tests hold for it as they are. Its sign-off configuration,
``signoff/sawatch_pnc_compact.toml``, reads revision 3's patched sources,
the derivative's build folder, its locked limits and the feed points of
``signoff/sawatch_pnc_compact.feed.toml``. ``make test-compact`` runs the
locked bench and the mutants under it, and CI runs it. Sign-off of the
derivative (run 032) passed the bench on the RTL and the gate simulation of
every bench run on the synthesized and the final netlist, and measured
99.8% of lines, 98.6% of branches and 96.7% of mutants caught (90% in
control logic), with survivors of the kinds listed above.

Floorplan check
~~~~~~~~~~~~~~~

A layout laid out anew is judged by its own targets, which
``LAYOUT_CHECK_OPTIONS`` passes to ``check-layout``. The released layouts
pass none and keep their output.

.. list-table::
   :header-rows: 1

   * - Option
     - What it requires
     - Run 032, placed layout
   * - ``--outline 212.112 132.57``
     - The die and the settings' locked die equal to this outline, not only
       its area
     - 212.112 x 132.570 um
   * - ``--utilization 0.69``
     - Floorplan utilization within 2% of 69%, by the specification's
       measure
     - 68.9%
   * - ``--macro-row free``
     - Seven macros on the south core edge in any order, each with its pins
       facing a macro at least 12 um away across a channel under a soft
       placement blockage
     - 4 channels of 12.224 um
   * - ``--empty-region 14``
     - No square wider than 14 um without logic cells on a 1 um density
       map, outside the halos and the pin channels
     - largest 3 um

``make check-layout-selftest`` shows each option failing. Besides the
released cases it runs the check with ``--outline 212.112 132.57`` on a
placed DEF of the released outline (``tests/cases/outline_compact_bad``),
which must fail the outline line and pass the settings' frozen die, and
with all four options on two layouts of the compact outline that
``tests/cases/layout_compact/make_layout.py`` generates. The good one must
pass every line. The other, with no logic cells in a square of 20 um, must
fail the empty-region line alone. CI runs the self-test and the check on the
derivative's placed layout (``make compact-placed-check``).

The utilization check takes ``--target 0.70 --count-spares`` for the
derivative, so the floorplan's utilization is judged with the final
layout's spare cells added (70.03% in run 032, 68.87% without them) against
70 +- 1%, and the final utilization is given with and without them (69.94%
and 68.79%).

Spare-cell check
~~~~~~~~~~~~~~~~

The derivative's layout is built with at least two spare flip-flops behind
every root clock gate, so the spare-cell check runs with
``--flops-per-root-gate 2`` (``SPARE_FLOPS_PER_GATE``) and judges 9 items,
all of which passed on the final layout of run 032:

.. list-table::
   :header-rows: 1

   * - Item
     - What it requires
     - Run 032
   * - ``groups``, ``ties``
     - As for the spare-cell base
     - 161 of 161
   * - ``spare flop clocks``
     - Every spare flip-flop on a leaf of a root clock gate of its domain,
       and none behind a gate whose test enable does not come from
       ``scan_en``. The other domain is accepted on a gate that holds no
       more than the least count, and for a group with no functional
       flip-flop within 15 um.
     - 161 of 161 (clk 157, hclk 4, 13 gates)
   * - ``spare flop scan``
     - As for the base
     - 161 of 161
   * - ``spare flops per root gate``
     - At least two spare flip-flops on the own branch of every root clock
       gate of ``clk`` and ``hclk`` that passes the clock in scan shift
     - 13 of 13, least 2
   * - ``reach``, ``dense reach``, ``dense reach estimator``
     - As for the base
     - 57,101 of 57,101 (worst 14.36 um), 406 of 406 and 1,289 of 1,289
       with at least four groups
   * - ``ECO 1 mapping``
     - As for the base
     - 20 of 20, on 22 spare cells

Three self-tests run on copies of the placed layout in CI, and each passed
in the CI run of commit 12fa429:

.. list-table::
   :header-rows: 1

   * - Target
     - Copy
     - Items that must fail
   * - ``spare-cells-selftest``
     - Without the groups of a bank channel, and without the counters'
       groups
     - ``reach``, and ``dense reach`` with ``ECO 1 mapping``
   * - ``spare-cells-gate-selftest``
     - The spare flip-flops of the core side's root gate
       (``SPARE_GATE_SOURCE``) clocked from another gate of its domain
     - ``spare flops per root gate``, at that gate alone
   * - ``spare-cells-shift-selftest``
     - The same flip-flops moved behind the table's SRAM gate, which is
       closed in scan shift
     - ``spare flop clocks``

``check-scan`` shifted a pattern through every chain of the final netlist,
161 spare flip-flops among them, and each emerged after its chain's length
(run 032). The chain lengths are in the integration notes.

Views and feed points
~~~~~~~~~~~~~~~~~~~~~

``make compact-check-views`` passed all 45 comparisons of the views with
the layout in run 032, and the spare-cell list (2,737 cells) was equal to
one written anew from the final layout. It also writes the feed points of
the drop analysis anew from the final layout's supply pins with
``scripts/feed_points.py`` and compares them with
``signoff/sawatch_pnc_compact.feed.toml``, which sign-off reads. They were
equal (224 points a net).

Equivalence
~~~~~~~~~~~

Sign-off's ``equiv`` check proved the final netlist equal to the synthesized
one in run 032, the next state of every register (10,697 of 10,697), 102
outputs and 973 macro inputs. Sign-off's ``rtl`` check matched the final
netlist with revision 3's RTL but left 1,104 of 32,864 compare points to
20,000 random cycles. CI proves the scan-stitched netlist of the placed
layout equal to revision 3's RTL (``make compact-ci-flow``). ``make
compact-equivalence`` proves the synthesized, scan-stitched and final
netlists against the RTL, and each was EQUIVALENT in the release run
(run 033).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs six chains side by side, each in build folders of its own,
with the cores of its sign-off runs set in ``ci.mk`` (15 in all). The
patched sources and pins that several chains read are built once before
them. From a clean clone of commit 12fa429 with an empty home folder,
``.ci/run`` ended with exit status 0 in 999 s, while a sign-off and a views
check ran on the same machine:

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Cores
     - Time
   * - ``base-ci``
     - Release 1.0's flow with equivalence, early sign-off, floorplan check
       and the layout, views and GDS self-tests
     - 2
     - 462 s
   * - ``bench-ci``
     - Model tests and the benches of releases 1.0 and 1.1, and revision
       2's cases on both RTLs
     - 3
     - 697 s
   * - ``eco2-ci``
     - Revision 3's tests and bench, and the bench on revision 2's RTL
     - 3
     - 753 s
   * - ``grade-ci``
     - The 1.2 GHz grade's tests, flow, early sign-off, margin wiring and
       the abstract check's self-test
     - 2
     - 587 s
   * - ``spare-ci``
     - The spare-cell base's bench, flow, early sign-off and placed checks
     - 2
     - 590 s
   * - ``compact-ci``
     - The derivative's bench and mutants, flow through scan stitching with
       equivalence, early sign-off, and floorplan and spare-cell checks with
       their self-tests
     - 3
     - 996 s

Not covered
~~~~~~~~~~~

The floorplan check finds empty squares only, so an empty column 13 um wide
down a gap would pass, and the total of empty bins is not judged (design
review M5). No check measures how the pins spread along an edge (M4), which
run 032's pin places show. No self-test shows the comparison of the feed
points failing. DRC was judged on one draw of 62 of the die's 308 windows. No change has been made on the derivative's spare cells, and
no MTBF or current density is checked, as on the other layouts.

Low-power build
---------------

The low-power build runs revision 3's RTL with the two fixes of
``eco/revision3_fixes.patch``, and revision 3's bench and tests pass on it
unchanged. Its sign-off configuration, ``signoff/sawatch_pnc_lowpower.toml``,
reads that patched copy (``build/lowpower/source``), the build's folder, its
locked limits, which equal the derivative's, and release 1.5's feed points in
``signoff/sawatch_pnc_compact.feed.toml``.
``make signoff-lowpower`` runs sign-off, the own checks, the pin comparison
on the final layout and the self-tests of the power targets and of the scan
check's SRAM item, and ``make signoff`` runs it with the other six.
Sign-off of the build with the fixed RTL (run 039) gave SIGNOFF PASS with 28
checks. It passed the bench on the RTL and the gate simulation
of all 12 bench runs on the synthesized and the final netlist from four
starts, and measured 99.8% of lines, 98.6% of branches and 96.7% of mutants
caught (90% in control logic), with survivors of the kinds listed above.

RTL fixes
~~~~~~~~~

Each fix has a test that fails on revision 3's RTL or netlist and passes on
the build's.

``tb/pnc_tb_waiting_write.sv`` drives the ports alone. It stages words 0 to
2 of table entry 11 over an old content, or sets ``DROP_FLAGS`` to 0x9 with
a malformed symbol, and then pipelines a word 3 write (0xCAFE0001) or a
write of 0 to ``DROP_FLAGS`` behind a ``DROP_COUNT`` read, so that the
write waits in the crossing. ``hresetn`` then falls for its minimum of 4
cycles between each pair of ``hclk`` edges from W to W+12 after the write's
address phase W, at 8 phases of ``clk`` against ``hclk``, and the master
drives its reset value from the first edge after the fall (0 or
0x5A5A5A5A for the table, 0xFFFFFFFF for the flags). The entry must then
read as before or as staged with its own word 3, and the flags 0x9. Each
run also checks that the write waited at W+1 and W+2, and each case that
some write was abandoned by the slave and completed by the core.
``make test-waiting-write`` runs the three cases on the build's RTL, where
all pass, and ``make test-waiting-write-on-revision3`` on revision 3's,
where each must fail at every phase with its named failure (the fall
between W+2 and W+3) and no other. CI runs both. The flags case cannot show
at the ports whether its write was done, so the table cases show that the
window is reached.

The scan check takes ``--sram-idle`` on this build (``SCAN_CHECK_OPTIONS``).
It binds a watch to every SRAM macro of the netlist and fails when a macro
is enabled or written at an edge of its clock pin during the shift, when an
enable is not low at a ``clk`` edge, when no macro is found, and when no
flip-flop behind an enable ever holds 1 in the pattern. On run 039's final
netlist no macro of the seven was enabled or written, while the flip-flops
behind the table's enable and write enable held 1 at 389 and 392 of 1,746
edges. ``make check-scan-sram-selftest`` requires the item to fail on a
hand-written netlist in ``tests/cases/scan_sram_bad`` (in CI), and ``make
lowpower-scan-sram-selftest`` on release 1.5's final netlist, whose table
macro was enabled at 331 and written at 167 of 1,395 edges of its clock.
Capture cycles, the switch of ``scan_en`` and cell delays are not
simulated.

Power targets
~~~~~~~~~~~~~

The build sets ``POWER_TARGET_OPTIONS``, so the power check judges two
items besides the idle share. Leakage is taken at SS with the default
activity, as the timing views take it, because the load window's leakage
depends on the states that the workload leaves (0.441 mW on release 1.5
against 0.394 mW), and with the layout tool, because OpenROAD's power
analysis gives release 1.5's standard cells 0.408 mW (design review Q6).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Run 039
   * - Idle standard-cell power
     - 15% of full load
     - 11.72%, passed
   * - Full-load standard-cell power
     - 14.08 mW
     - 14.715 mW, failed
   * - Standard-cell leakage at SS, default activity
     - 0.394 mW
     - 0.2621 mW, passed

``make check-power-target-selftest`` requires each new item to fail on a
bad input. Release 1.5's final layout, with its netlist and sign-off's SS
parasitics, must fail the full-load item, and a copy of its netlist and DEF
with every RVT buffer swapped to its SLVT master must fail the leakage item.
In run 037 they failed at 15.309 mW and 0.5792 mW.

Pins, floorplan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lowpower-pins-check`` sorts the signal pins of a layout's DEF, one
line a pin with its net, layer, shape, place and orientation, and compares them
with those of release 1.5's pin stage. CI runs it on the placed layout and
``make signoff-lowpower`` on the final one, where all 247 pins were equal
in run 039. ``make lowpower-pins-selftest`` requires release 1.0's pins to
differ.

The floorplan check takes the derivative's options and its settings file,
which the build's settings source. Among run 039's own checks it passed
every line on the placed layout (floorplan utilization 69.8%, largest empty
square 3 um).
The utilization check judges the build against 71 +- 1% with the spare
cells, because its power-weighted netlist and 200 groups fill the outline
to 71.21% (69.78% without them). Release 1.5's target of 70% would fail
it (design review Q10).
The final utilization is 69.65%, and 71.08% with the spare cells.

The spare-cell check runs with ``--flops-per-root-gate 2``, as on the
derivative, and passed all 9 items on the final layout of run 039:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 039
   * - ``groups``, ``ties``
     - 200 of 200
   * - ``spare flop clocks``
     - 200 of 200 (clk 192, hclk 8, 13 gates)
   * - ``spare flop scan``
     - 200 of 200
   * - ``spare flops per root gate``
     - 13 of 13, least 4
   * - ``reach``, ``dense reach``, ``dense reach estimator``
     - 63,871 of 63,871 (worst 13.28 um), 406 of 406 and 1,289 of 1,289
       with at least four groups
   * - ``ECO 1 mapping``
     - 20 of 20, on 22 spare cells

The other own checks passed on the final layout of run 039. ``check-scan``
shifted a pattern through every chain, 200 spare flip-flops among them,
and each emerged after its chain's length. ``check-reset-x`` found no
unknown control output. ``check-cell-mix`` counted 2.94% SLVT cells and
97.46% of flip-flops behind 78 clock gates, ``check-latency`` 32 cycles in
the RTL and both netlists, and the router's wiring check 0 faults.

Views, feed points and proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lowpower-check-views`` compares the views with the layout and the
spare-cell list with one written anew from the final layout. Because the
chip keeps release 1.5's floorplan and grid, it also compares the build's
abstract with release 1.5's both ways as a drop-in (``check-lef-dropin``:
the same header, size, pins and straps, M1 to M7 closed over the whole
core, and the die margin's obstructions each within the other's), and it
writes the feed points anew from the final layout's supply pins and
compares them with release 1.5's, which sign-off reads.

Sign-off's ``equiv`` check proved the final netlist equal to the
synthesized one in run 039, the next state of every register (10,771 of
10,771), 102 outputs and 973 macro inputs. Sign-off's ``rtl`` check matched
the final netlist with the build's RTL but left 1,263 of 33,002 compare
points to random cycles (64 runs of 20,000 cycles, no difference). CI
proves the scan-stitched netlist of the placed layout equal to the build's
RTL (``make lowpower-ci-flow``). ``make lowpower-equivalence`` proves the
synthesized, scan-stitched and final netlists against the RTL, and found
all three EQUIVALENT in run 039.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs the build's chain, ``lowpower-ci``, as a seventh chain
with 3 cores:

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
   * - ``test-lowpower``
     - Revision 3's bench and the mutants on the build's RTL
   * - ``test-waiting-write``, ``test-waiting-write-on-revision3``
     - The waiting write's cases on the build's RTL, and their named
       failures on revision 3's
   * - ``check-scan-sram-selftest``
     - The scan check's SRAM item on a small netlist that must fail it
   * - ``lowpower-ci-flow``
     - The flow through scan stitching, with equivalence of the
       scan-stitched netlist and revision 3's RTL
   * - ``lowpower-early``
     - Sign-off with ``--early`` on the placed layout
   * - ``lowpower-placed-check``
     - The floorplan check, the pin comparison with its self-test, and the
       spare-cell check with the root-gate item, on the placed layout

From a clean clone of commit da2a34c (run 040) the chain passed in 860 s,
and ``make ci`` with all seven chains in 901 s.

Not run
~~~~~~~

In run 039, ``make lowpower-check-views`` passed the 45 comparisons of the
views with the layout and the spare-cell list, and stopped at the
abstract's drop-in comparison with release 1.5's, which fails 6 of its 54
comparisons, all of them margin obstructions on M2 to M7. The reverse
comparison and the feed points were then run by hand on the same build:
the reverse fails the same six, and the feed points equal release 1.5's.
In release 1.6 (run 038) the timing model's ``clk`` capacitance also lay
1.01% from the layout's. DRC draws beyond the
default one (62 of the die's 308 windows) were not run. No change has been made on the build's spare cells,
and no MTBF or current density is checked, as on the other layouts.
