Design review
=============

The specification was reviewed before design work by reviewers who had no
part in it and who worked from the requirements alone. A second review later
added the cases R20 and R21. Each row gives the failing case, its severity, the
fix that the specification now carries, and the test or run that covers it.
Bench runs are named by their plusarg (``+test=NAME``), model tests by their
function in ``tests/model``, and layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A TDD gap between symbol 13 of one slot and symbol 0 of the next passed
       a "preceding index modulo 14" test, so the slope spanned about 57
       symbol periods and saturated the table address.
     - high
     - The history is current only while the symbol index rises and the gap
       counter is within the gap limit. Otherwise the slope is zero.
     - ``+test=density``, and model tests
       ``test_history_slot_boundary_breaks_track`` and
       ``test_history_gap_at_and_beyond_limit``
   * - R2
     - With PT-RS every second or fourth symbol, the slope was taken over two
       or four symbols as if over one, or was zero for ever.
     - medium
     - The slope is the phase difference divided by the symbol distance (1
       to 4). Symbols without PT-RS carry the phase forward by the slope.
     - ``+test=density``, and model tests ``test_history_density_two`` and
       ``test_history_density_four``
   * - R3
     - After a lost ``s_axis_tlast``, two symbols arrived as 6,336 beats, the
       rings filled and the block deadlocked.
     - high
     - A symbol closes at ``s_axis_tlast``, its 3,168th beat or an index
       change. A malformed symbol is dropped, counted and flagged, and beats
       are discarded through the next ``s_axis_tlast``.
     - ``+test=framing``, and model tests ``test_model_early_tlast`` and
       ``test_model_no_tlast_then_discard``
   * - R4
     - After a core reset in mid-symbol, the rest of the symbol was taken as a
       new one, which shifted every later symbol.
     - high
     - After a core reset the input stage discards beats through the next
       ``s_axis_tlast``. The writer hands each symbol's base word to the
       lanes.
     - ``+test=reset_core``
   * - R5
     - ``hresetn`` right after a table write cleared the held entry while the
       core still saw the request, so zeros were written. The mirror case
       returned zero read data with OKAY after a core reset.
     - high
     - Held address and data registers are not reset. The receiver copies
       them when its synchronizer shows the request, and an access in flight
       at a reset completes or ends with ERROR.
     - ``+test=reset_sweep`` and ``+test=reset_fabric``
   * - R6
     - A CORDIC stage of four iterations needs about 1,320 ps against about
       780 ps usable.
     - high
     - Two iterations a cycle, eight cycles for the angle.
     - Run 001, whose worst placed path is two vectoring iterations and meets
       timing, and run 002, which lists a sine-cosine register among the worst
       placed endpoints
   * - R7
     - Root clock gates opened "one cycle before work" on the input stage
       and AHB side lose a beat that arrives in the first cycle of
       ``s_axis_tvalid``, or an AHB address phase.
     - high
     - The skid buffer and the AHB address-phase registers stay on the free
       clock.
     - ``+test=idle_start``
   * - R8
     - With the table turned by 90 degrees, its M4 supply stripes run
       parallel to the M5 straps and its pins face a horizontal edge.
     - medium
     - All macros upright (R0 or MY), the table in the bank row.
     - ``make check-layout`` in CI, and sign-off ``macros`` and ``grid`` in
       run 008
   * - R9
     - A read scheduler at "one read in five cycles" needs 3,180 cycles for
       636 words against 3,168, and the queue proof assumed four writes in
       20 cycles where the symbol end gives eight in 12.
     - high
     - Lanes read whenever the next word is missing. The queue depth is
       derived from the real pattern.
     - ``+test=workload`` (``throughput_res_per_cycle`` = 2.0), and the
       writer's queue assertion in every bench run on the RTL
   * - R10
     - The locked 3 mW is added to each macro's own power, already about
       3 mW when its clock runs every cycle.
     - medium
     - The 3 mW stands as a pessimistic figure. Macro clocks are gated by
       access.
     - Sign-off ``power`` and ``ir`` in run 008 (macros 23.6 of 36.2 mW,
       drop 1.05%)
   * - R11
     - With the latency fixed at first synthesis, a stage added later from
       placed timing makes the bench fail until the figure is reissued.
     - medium
     - Latency is a constant of the RTL package, fixed in the specification
       at RTL freeze.
     - ``+test=workload`` (``latency_cycles``) on the RTL and, through
       sign-off's gate simulation, on both netlists, and ``check-latency`` in
       run 008
   * - R12
     - The unit estimates sum above 48,000 cells at three taps, with hold and
       scan buffers on top.
     - medium
     - 48,000 is the synthesized logic count, and buffers are reported apart.
       Only control registers are reset.
     - First synthesis cell count by unit in run 001
   * - R13
     - The next symbol's PT-RS products for users 2 to 7 reached their
       accumulators before those users were selected, mixing two symbols.
     - high
     - All eight sums move to holding registers at the close and the
       accumulators restart in the same cycle.
     - ``+test=workload`` (PT-RS on subcarriers 0 to 789 of back-to-back
       symbols)
   * - R14
     - With ``scan_en`` held at 1 the timer passes no edge through the ASAP7
       ICGs, so the flow would never repair shift hold.
     - medium
     - The flow's SDC leaves ``scan_en`` free, and sign-off's ``shift`` mode
       sets it.
     - Sign-off ``slack`` in ``shift`` mode in runs 007 and 008, after the
       reset budget had failed in runs 005 and 006
   * - R15
     - Slope quantization by a plain right shift rounds -0.5 to -1 and biases
       the table address.
     - low
     - Rounding half up before the shift.
     - Model test ``test_quantize_edges_and_saturation``, and ``+test=edges``
   * - R16
     - A lone write to word 3 of an entry committed words 0 to 2 left over
       from another entry.
     - low
     - The staging keeps the entry address, and a word for another entry
       restarts it with zeros.
     - ``+test=ahb``
   * - R17
     - The shipped macro model ORs writes into the word and reads X without
       ``ce_in``, so the four-state and scan simulations would be wrong.
     - medium
     - The project's own behavioural model of the macro, named to sign-off.
     - Every bench run, and the four-state and scan shift simulations
   * - R18
     - A user whose PT-RS sum is zero gives the CORDIC an undefined angle.
     - low
     - Treated as a symbol without PT-RS.
     - ``+test=edges``, and model test
       ``test_model_zero_ptrs_sum_counts_as_no_ptrs``
   * - R19
     - Idle power at the slow corner is mostly leakage, and 35% SLVT would
       leak near 15% of a low full load.
     - medium
     - SLVT only where slack needs it, and leakage recovery by slack after
       closure.
     - ``check-power`` and ``check-cell-mix`` on the final netlist in run 008
       (idle 13.09% of full load, 5.53% SLVT)
   * - R20
     - A default gap limit of 14,000 cycles disables the slope for PT-RS
       symbols two or more apart at the real symbol spacing of 9,487 cycles.
       At distance 2 the gap is about 18,970 cycles.
     - high
     - Default gap limit 42,700 cycles (4.5 symbol periods), 16-bit register
       and counters.
     - ``+test=density`` at 9,487-cycle spacing, and model test
       ``test_history_distances_at_symbol_spacing``
   * - R21
     - A first symbol without PT-RS in a new slot was rotated by the stale
       phase and slope of the previous slot, because the carry-forward rule
       did not check the history.
     - high
     - The phase is carried forward only while the history is current.
       Otherwise phase and slope are zero and the history becomes invalid.
     - ``+test=density``, and model test
       ``test_history_without_ptrs_after_slot_boundary``

Revision 2
----------

Revision 2 (counters cleared by a write, ``ID`` 0x504E4302) was reviewed
before its patch was written, from the requirements, the specification, the
interface description and the change alone. The review tried to break the
change at its collisions, resets and the crossing. Its rows are below, with
the same columns. The bench run and model tests named here are part of the
revision 2 patch in ``eco/``. A row whose last column says "not run" is open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A drop counted in the clear's ``clk`` cycle is lost, or counted before
       the clear and then removed. The ports cannot show the internal cycle,
       so a test that only reads 0 or 1 cannot tell the two apart.
     - high
     - The event is kept and the counter reads 1. A collision row in the
       interface description states it.
     - ``+test=counters``: the drop is swept across ten ``clk`` offsets from
       the clear, and the counter's step from 0 to 1 must fall at the offset
       where the same sweep on ``DROP_FLAGS`` keeps the new cause. Model test
       ``test_model_drop_count_clear_keeps_drop_in_its_cycle``
   * - C2
     - The same for an accepted symbol and ``SYMBOL_COUNT``.
     - high
     - As C1.
     - ``+test=counters``, paired with a symbol that closes without
       ``s_axis_tlast`` on its 3,168th beat, on the same beat as an accepted
       symbol. Model test
       ``test_model_symbol_count_clear_keeps_symbol_in_its_cycle``
   * - C3
     - ``DROP_COUNT`` at 65,535 is not cleared, or its saturation hides the
       clear.
     - medium
     - The clear wins over the saturation.
     - ``+test=counters``: 65,540 drops read 65,535, a clear reads 0 and one
       more drop reads 1. Model test ``test_model_drop_count_clear_at_limit``.
       A clear in the same cycle as a drop at 65,535 is not run at the ports.
   * - C4
     - ``SYMBOL_COUNT`` wraps in the clear's cycle.
     - low
     - The clear loads the event whatever the count.
     - Not run: reaching the wrap takes about 208 million ``clk`` cycles. The
       equivalence of the ECO netlist with the RTL holds the rule.
   * - C5
     - A clear disturbs the other counter or ``DROP_FLAGS``.
     - medium
     - A clear touches only its own counter.
     - ``+test=counters`` reads all three registers after every clear. Model
       test ``test_model_clear_leaves_other_registers``
   * - C6
     - Software expects RW1C behaviour, as for ``DROP_FLAGS``, and a zero
       write leaves the counter.
     - medium
     - Access code R/WC, with its legend under the register map. Any written
       value clears.
     - ``+test=counters`` clears with 0xFFFFFFFF, 0x0 and 0x5A5AA5A5
   * - C7
     - A non-word or misaligned write to 0x014 or 0x018 clears the counter.
     - low
     - The ERROR rule for such transfers is unchanged.
     - ``+test=counters``: a halfword and two byte writes to ``DROP_COUNT``,
       and two misaligned word writes and a halfword write to
       ``SYMBOL_COUNT``, each of all ones, must end with ERROR, and all three
       registers must read as before after each
   * - C8
     - A read right after a clear returns the old count.
     - medium
     - The clear completes before its transfer ends.
     - ``+test=counters`` reads each counter right after its clear
   * - C9
     - The specification said that the AHB slave ignores transfers while
       either reset is asserted, and the interface description gave ERROR
       for core accesses while the core is inactive.
     - medium
     - The specification's reset section now separates the fabric reset
       (transfers ignored) from the core reset (core accesses end as for an
       inactive core).
     - ``+test=counters`` clears both counters with ``rst_n`` held low and
       expects ERROR. That the clear had no effect cannot be seen, because
       the core reset clears the counters.
   * - C10
     - A clear as the first core access after a core reset is served before
       the core is active.
     - medium
     - ERROR until ``CORE_STATUS`` bit 0 reads 1, as for every core access.
     - ``+test=counters`` alternates clears with ``CORE_STATUS`` reads after
       a short core reset
   * - C11
     - A core reset meets a clear that waits in the crossing.
     - low
     - The interface row now says that the counter reads 0 either way.
     - Not run for a clear. ``+test=reset_sweep`` sweeps the reset against
       core reads of ``DROP_COUNT``.
   * - C12
     - A fabric reset meets a clear that waits in the crossing.
     - low
     - The interface row now says that the clear is done in full or not at
       all, and that a fabric reset never changes the counters.
     - Not run for a clear.
   * - C13
     - The outcome of a core access at the third ``hclk`` edge after
       ``hresetn`` rises is not stated for core registers.
     - low
     - None in revision 2. The behaviour is that of revision 1.
     - Not run (open).
   * - C14
     - A configuration push repeats the last clear, or a clear fires on a
       push, because both use the held command registers.
     - medium
     - The channel serves one request at a time, and the clear decodes a
       register write, never a push.
     - ``+test=counters``: after a clear of each counter in turn, events
       are counted, the configuration is pushed with the clear as the last
       core access before it, and both counters must still read the events
   * - C15
     - Events between a read and the following clear fall in neither
       reporting window.
     - low
     - A usage note under the register map.
     - Documentation only
   * - C16
     - The interface description did not say what a write to the counters
       did in revision 1.
     - low
     - A paragraph under the register map gives revision 1's behaviour.
     - ``+test=counters`` fails on release 1.0's RTL at every changed step
   * - C17
     - ``ID`` keeps revision 1's value, or the bench compares it with the
       RTL's own constant and cannot fail.
     - medium
     - The register map gives 0x504E4302.
     - ``+test=counters`` and ``+test=ahb`` compare with a bench constant
   * - C18
     - Revision 2 needs a new flip-flop, for example because the counters'
       clock gate opens a cycle before the clear is known.
     - medium
     - None needed. The counters sit behind the core channel's clock gate,
       which is open in the cycle that executes a register write, and the
       clear is decoded from the held command registers.
     - Synthesis of the patched RTL keeps 10,545 registers. The ECO adds 20
       gates and no flip-flop, and sign-off's ``frozen`` check keeps the
       clock tree.
   * - C19
     - A clear disturbs the data path, for example through a soft reset of
       the input stage.
     - medium
     - The clear reaches only the two counters.
     - ``+test=counters`` compares every output beat of every accepted
       symbol with the model between its clears. Clears during the
       sustained workload run are not run.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade was reviewed twice. The plan's section on the grade, its
limits and its order of work were read against the requirements and the
released figures (rows G1 to G5). The specification's section on the grade,
with its plan for each path class, was then given to a reviewer who had no
part in it, together with the requirements and the plan alone, to work
concrete cases through (rows V1 to V13). The same columns apply. The grade's
tests are named by their make target, and its runs by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``GAP_LIMIT`` resets to 42,700 cycles, under four symbol periods of
       10,719 cycles at 833 ps. PT-RS on every fourth symbol, 42,876 cycles
       apart, finds its history expired and loses the slope without an
       error. The locked bench writes ``GAP_LIMIT`` itself and cannot see
       it.
     - high
     - The grade's patch sets the reset value to 48,236 (4.5 symbol
       periods) in the RTL and the model. The specification lists every
       constant counted in cycles with its old and new value.
     - ``make test-grade-gap``: model tests in ``tests/grade`` and the bench
       ``tb/pnc_tb_gap_limit.sv`` (PT-RS at density 4, ``GAP_LIMIT`` never
       written, non-zero slopes). ``make test-grade-gap-on-rev2`` requires
       both to fail with the lost slope on revision 2's value.
   * - G2
     - At 1.2 GHz the block draws about 14% more, so the released split
       (block 1.05%, chip grid 1.95%) no longer holds.
     - medium
     - The block stays held to 3% per rail with every M9 strap as a feed.
       The specification and integration notes give the grade's drop, its
       current against release 1.1's and the share left to the chip, and say
       that the chip grid must be analysed again at 1.2 GHz.
     - Sign-off ``ir`` on the grade's layout (runs 019 and 021), and the
       integration notes.
   * - G3
     - A fallback that lists a setup miss could never reach release 1.2 if
       ``--release`` had to pass on every level.
     - medium
     - In the fallback, ``--release`` runs on release 1.0 and ECO 1 only.
       The grade signed off, so the fallback was not needed.
     - Release runs of 1.2 (runs 020 and 022).
   * - G4
     - A rebuilt GDS never has run 016's SHA-256, because the writer stamps
       the write time.
     - medium
     - Final DEFs keep run 016's SHA-256. The GDS files are compared record
       by record with a build of cdd56f9, write times cleared.
     - ``make check-release-defs`` and ``make check-release-gds`` in the
       release run; ``make check-release-gds-selftest`` in CI.
   * - G5
     - An abstract check that wants equal obstructions fails on every new
       layout, and a loosened one passes a pin stub outside release 1.1's
       obstruction.
     - medium
     - Size, pins, core obstructions and M8 and M9 straps equal, and every
       other metal or cut obstruction inside release 1.1's on its layer.
     - ``make check-lef-dropin`` in ``make check-views``, and
       ``make check-lef-dropin-selftest`` (a moved pin and a stub moved
       outside) in CI. On the layout of runs 019 and 020 the check failed on
       the margin of M2 to M7 (34.7 um2 outside release 1.1's
       obstructions), and three layouts with routing blockages in the
       margin did not close it. Since run 021 the grade copies release
       1.1's port wiring into its margin and routes inside the core only,
       and the check passes all 54 comparisons.
   * - V1
     - The grade's drop adds to a chip grid designed for 1.95%. With 14%
       more current both rise, to about 1.2% and 2.2%, 3.4% in sum. A block
       drop up to 3% would pass its own check and leave the chip nothing.
     - high
     - The block stays held to the locked 3% per rail with every M9 strap as
       a feed, as the plan decides. The specification and integration notes
       give the measured drop (1.00% VDD, 1.08% VSS), the current (14.5%
       above release 1.1's), the 1.92% left to the chip and that the chip
       grid must be analysed again. Current density is not checked, because
       the kit gives no limits.
     - Sign-off ``ir`` and ``power`` (runs 019 and 021). Electromigration:
       not run.
   * - V2
     - The placed slack (15.6 ps) less the 20 to 30 ps by which the capture
       clocks arrive early would leave a negative slack, and no routed
       figure was stated.
     - high
     - The specification gives the routed sign-off figures: +25.5 ps setup
       at SS and +6.5 ps hold at FF (run 021; +8.5 ps in run 019). The early
       capture clocks are counted in them.
     - Sign-off ``slack`` (runs 019 and 021), and ``make grade-path-report``
       with the 100 worst paths and their clock arrivals.
   * - V3
     - The locked bench writes ``GAP_LIMIT`` itself, so nothing tests the
       grade's reset value, its boundary or its return after a fabric
       reset.
     - high
     - New cases outside the locked bench, from the grade's model. The
       locked bench reads the reset value through the RTL package, so it
       expects 48,236 on the grade.
     - ``make test-grade-gap``: density 4 at the default, a symbol without
       PT-RS exactly 48,236 cycles after the last PT-RS (phase kept) and one
       at 48,237 (phase 0), and a fabric reset in mid-traffic after which
       ``GAP_LIMIT`` reads 48,236 and the slope survives. Each fails on
       revision 2 (``make test-grade-gap-on-rev2``), and the boundary case
       fails at reset values of 48,235 and 48,237
       (``make test-grade-gap-off-by-one``).
   * - V4
     - "Without a change on the chip" hides what the chip must redo: the
       clock and the stream neighbours at 1.2 GHz, timing with the new
       models, antenna, IR drop, ATPG patterns, and telling two views of one
       cell name apart.
     - medium
     - The integration notes say that floorplan, pins, straps and register
       map are unchanged, and list what the chip must run again. The
       grade's views keep the cell name ``sawatch_pnc`` and are handed over
       in their own folder under the release name.
     - Sign-off ``frozen`` (ports, pins, pin order, outline, M8, V8 and M9)
       and ``make check-lef-dropin``, which passes since run 021 (row G5).
       The chip's own runs are not part of this block.
   * - V5
     - The grade's clock tree has no insertion-delay target, so the port
       budgets at the chip move by the difference from 257 ps.
     - medium
     - The port budgets count from the block's own mean clock arrival, and
       the timing models carry it. The integration notes give the grade's
       insertion delay (231 ps at SS, 171 ps at TT, 138 ps at FF), so the
       chip balances its tree with the grade's models.
     - Sign-off ``clocks`` (runs 019 and 021), and the grade's models in
       ``make check-views``.
   * - V6
     - Firmware that scales ``GAP_LIMIT`` by 941/833 wraps any value above
       58,013 in the 16-bit register, and 60,000 becomes 2,243.
     - medium
     - The rule is min(round(v × 941/833), 65,535), with 65,535 left as it
       is. The interface description states that bits 31 to 16 of a write
       are ignored.
     - Documentation only. No case writes a value above 65,535 at the
       ports.
   * - V7
     - ``ID`` is the same on both grades, and ``GAP_LIMIT``'s reset value
       tells them apart only until software writes it.
     - low
     - None. The grade keeps revision 2's register map, as the plan
       requires, and software takes the grade from the chip's clock plan.
     - Not run (declined).
   * - V8
     - The root clock gates' enables are launched late by the tree and
       captured early near the clock port. At 833 ps this path class is not
       shown to close.
     - medium
     - None needed: sign-off times every gate enable, and the worst root
       gate enable has 191 ps of slack at SS (correlator), the others of the
       ``clk`` domain 208 to 384 ps (run 021; 199 ps in run 019).
     - ``make grade-path-report`` (``gate_paths_SS.txt``) and sign-off
       ``slack`` (runs 019 and 021).
   * - V9
     - At an exactly 3:1 ratio the crossings would see one clock phase for
       ever, and resolution time in each synchronizer stage shrinks by
       108 ps, which lowers the MTBF.
     - medium
     - The bench's clocks at 0.833 ns are not locked: three periods are
       2,499 ps against 2,500, so every run sweeps all phases. Runs at
       0.8327 and 0.8337 ns add hclk periods with two and four ``clk``
       edges. The clocks stay asynchronous at the chip. No MTBF is computed,
       because the kit gives no resolution time constant for its flip-flops.
     - ``make test-grade-phase-sweep`` (14 runs, all 84 phase bins of 10 ps
       each). MTBF: not run (open).
   * - V10
     - The SRAM figures rest on a typical-only view, and the macro's
       minimum period and pulse width are not shown at 833 ps.
     - medium
     - The SRAM figures are marked as estimates, as for the releases. The
       view's minimum period is 157 ps.
     - Sign-off ``slack`` with its ``min_period`` and ``min_pulse_width``
       reports (runs 019 and 021), and ``make grade-path-report``
       (``macro_paths_SS.txt`` and ``macro_paths_FF.txt``).
   * - V11
     - The grade's cells grow 3.5% in a frozen outline, so its utilization
       is not that of release 1.1.
     - low
     - The frozen outline governs, and the specification gives the
       figure: 54.59% at the floorplan and 54.56% final by the
       specification's measure.
     - Own check ``check-utilization`` (runs 019 and 021).
   * - V12
     - The 94 ps budget of ``rst_n`` looks like a tenth of 941 ps, so a
       constraint derived from the period would give 83 ps.
     - low
     - The constraints give 94 ps and 250 ps as fixed values, and the
       specification says so.
     - Sign-off ``sdc`` and ``constrained`` (runs 019 and 021).
   * - V13
     - It is unclear what ``shift_1200.sdc`` changes, since shift runs both
       clocks at 10 ns.
     - low
     - The specification states that it differs only in the 833 ps bound
       on the crossings and the reset synchronizers.
     - Sign-off ``clocks`` and ``exceptions`` in shift mode (runs 019 and
       021).

Spare-cell base
---------------

The spare-cell base was reviewed twice. The plan's section on it and its
limits were read against the requirements, the released scripts and the
measured figures of ECO 1 and the 1.2 GHz grade (rows S1 to S4). The
specification's section on spare cells, with its mix, grid and clocking
rule, was then given to a reviewer who had no part in it, together with the
requirements and the plan alone, to work concrete cases through (rows P1 to
P6). Rows D1 to D3 are faults that the first layouts showed. The spare-cell
check is ``scripts/check_spare_cells.py`` (``make spare-cells-check``), and
its self-test is ``make spare-cells-selftest``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flip-flop with its clock tied low stops scan stitching, and
       the timer lists its register pins as unclocked, which the flow's
       constraint check and sign-off fail.
     - high
     - Each spare flip-flop has its data input tied low and its clock from a
       leaf of a root clock gate of the domain around its group, so it is a
       tree sink, gated, on that domain's chain and timed. Figures give the
       spare flip-flops apart.
     - ``make spare-ci-flow`` and ``make spare-early`` in CI; the spare-cell
       check's clock and scan items; ``check-scan`` through all eight chains
       at their new lengths; sign-off ``clocks``, ``constrained`` and
       ``timing`` in both modes (run 024).
   * - S2
     - Groups kept out of the bank channels leave the bank registers and
       the macros' hold buffers, about a tenth of the cells, with no spare
       within 15 um.
     - medium
     - A column of groups on each bank channel's centre line, and columns in
       the west strip and the gaps between bank pairs.
     - The spare-cell check's reach item (run 024), and its self-test, in
       which removing the five groups of the channel between banks 0 and 1
       fails the reach item.
   * - S3
     - Without three-input gates the counter clear needs three to four
       groups where one was promised.
     - medium
     - NAND3, NOR3, AND2, OR2 and AND3 join the groups, a square 10 um grid
       puts four groups within 15 um of every register of the register file
       and counters, and ECO 1's 20 gates map onto distinct spare cells.
     - The spare-cell check's dense reach and ECO 1 mapping items (run 024),
       and its self-test, in which removing the counters' 14 groups fails
       both.
   * - S4
     - A new clock tree moves the insertion delay of ``clk``, and new chains
       invalidate the chip's scan patterns, so the block does not replace
       release 1.1 without a change on the chip.
     - medium
     - The block keeps the floorplan and wiring promise only. The
       integration notes give the new insertion delays at SS, TT and FF and
       tell the chip to rebalance ``clk``, time the block with its new views
       and generate its scan patterns again.
     - Integration notes; ``make spare-check-views`` (runs 024 and 025).
   * - P1
     - ECO 1's ID read needs two AND3 and three AND2 near the ``ahb_hrdata``
       outputs, two groups, but the AHB slave was in no dense region, and a
       point of the staggered 14 um grid often has one group in reach.
     - high
     - The register file's dense region includes the AHB slave
       (``u_ahb``), whose registers lie beside the register file, and the
       spare-cell check demands four groups at each of its registers.
     - The spare-cell check's dense reach and ECO 1 mapping items (run 024).
   * - P2
     - Reach is laid out to a group's centre, but a spare cell at the end of
       a row lies up to 1.75 um from it, so an ECO gate's spare may be
       16.75 um away.
     - medium
     - The plan defines the reach rule from cell to group centre, and it is
       kept. The ECO 1 mapping measures from the middle of what each gate
       drives to each spare cell's own centre.
     - The spare-cell check's ECO 1 mapping item, which prints each
       distance (run 024).
   * - P3
     - The dense boxes come from release 1.1's placement, and the new
       placement can move the registers out of them.
     - medium
     - Each box is widened by 6 um, more than half a pitch, and the spare-cell
       check counts the groups around every register of the new layout.
     - The spare-cell check's two dense reach items on the placed layout in
       CI (``make spare-placed-check``) and on the final layout (run 024).
   * - P4
     - The staggered 10 um grid over the estimator chain leaves some of its
       registers with one group in reach, where the plan asks for four.
     - medium
     - The angle and phase units take the square 10 um grid with the same
       margin, and the check demands four groups at each of their registers.
     - The spare-cell check's item ``dense reach estimator`` (run 024).
   * - P5
     - A spare flip-flop behind a gate that synthesis inferred for a
       register's enable is clocked only when that register loads.
     - medium
     - Each spare flip-flop takes a branch of a root clock gate, the gate
       that a unit's clock passes first.
     - The spare-cell check's clock item, which fails any other gate
       (runs 023 and 024).
   * - P6
     - The west strip holds only taps and filler, so its 12 groups serve no
       logic.
     - low
     - Declined. The groups are placed before the logic, and the strip is
       left empty only because nothing pulls cells there, so the grid covers
       it as the rest of the standard-cell area.
     - The spare-cell check's reach item covers whatever the placer puts
       there (run 024).
   * - D1
     - A four-input AND has no two-cell form among inverting gates, so the
       plan's mix cannot give ECO 1's two AND4 gates a stated pair.
     - medium
     - The group holds an AND3, and an AND4 is taken as AND3 with AND2.
     - The spare-cell check's ECO 1 mapping item (run 024).
   * - D2
     - A spare flip-flop near the boundary of ``clk`` and ``hclk`` took the
       domain of its own nearest register at global placement, and after
       legalization the register nearest to its group was in the other
       domain.
     - low
     - The domain around a group is that of most registers within 15 um of
       its centre, in the layout and in the check alike.
     - The spare-cell check's clock item, which failed on 6 and then 4
       flip-flops in run 023 and passes in run 024.
   * - D3
     - Sign-off's equivalence of the final netlist with the synthesized one
       could not decide the next state of 67 spare flip-flops that hung on
       inferred clock gates.
     - high
     - Root clock gates only (row P5). Every spare flip-flop's next state
       is then decided.
     - Sign-off ``equiv`` (failed in run 023, passes in run 024).

Revision 3
----------

Revision 3 (``DROP_COUNT`` wraps, ``DROP_FLAGS`` bit 4 records the wrap,
``ID`` 0x504E4303) is made on the spare-cell base's routed layout in the
metal layers alone (ECO 2). The plan's section on it was reviewed once, by
reading, against the requirements and the rest of the plan (rows E1 to E4).
Rows F1 to F7 are the project's own detailed plan and what its first layouts
and tests showed. The detailed plan (run 026) was then given to a reviewer
who had no part in it, together with the requirements and the plan alone,
to work concrete cases through (rows from G1). The bench run is
``+test=wrap`` of the revision 3 patch, and the revision 2 cases at the
ports are ``make test-eco-counter-resets``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flag on the counters' own clock branch gets no edge when
       firmware writes 0x10 to ``DROP_FLAGS`` in an idle slot, so it reads
       1 until the next core reset.
     - high
     - The flag takes a spare flip-flop behind the core side's own root
       clock gate, which opens for every close, every executed register
       access and the core reset, with its own hold term in the data logic.
       Seventeen such flip-flops are listed, and ``spare_091_flop`` is taken.
     - Run 026 (the list); sign-off ``equiv`` and ``make eco2-equivalence``
       on the ECO netlist; ``+test=wrap``, six writes of 1 to bit 4 in idle
       slots each followed by a read, on revision 3's RTL and, in sign-off
       ``gatesim``, on the ECO netlist; the reset X check reads
       ``DROP_FLAGS`` after the core reset (run 028).
   * - E2
     - A spare flip-flop on another gate, such as one inferred for
       ``SYMBOL_COUNT``, gets extra edges or none.
     - high
     - No fallback: without a spare flip-flop on the core side's root gate
       the script stops and says that revision 3 cannot be made in the metal
       layers.
     - Run 026 names the flip-flop and its clock net;
       ``+test=wrap`` reads ``SYMBOL_COUNT`` before and after each idle-slot
       flag clear.
   * - E3
     - Bit 4 ORed into the ``hclk`` read multiplexer changes in its setup
       window without a synchronizer.
     - medium
     - Bit 4 joins the core-side selection that loads the held response
       word. Only ``ID`` bit 0 changes on the ``hclk`` side.
     - Sign-off ``crossings`` on the ECO netlist (run 028);
       ``+test=wrap`` sweeps a ``DROP_FLAGS`` read across the wrap and
       checks all five bits.
   * - E4
     - The chip keeps release 1.3's netlist and patterns and so expects
       the flag flip-flop to capture its tie.
     - low
     - The chip takes the new GDS, ECO netlist, SPEF and Liberty views,
       generates its patterns from that netlist and reruns its LVS and
       timing.
     - Integration notes; ``make eco2-check-views`` (run 028).
   * - F1
     - The saturation term is not one net that can be cut: synthesis used
       it in a NAND2 (the inverted increment) and an AND3 (the carry into
       bit 1), and a constant 1 would need a spare inverter on its tie net.
     - medium
     - Both gates read another of their own input nets in its place (the
       drop, and bit 0), so no spare cell is needed and the OR tree is left
       driving only the new wrap gate.
     - Sign-off ``equiv`` (run 028).
   * - F2
     - Revision 2's counter never passed 65,535, so synthesis let bit 15
       rise and never fall. Removing the saturation term alone leaves the
       counter at 32,768 to 65,535 after a wrap.
     - high
     - Three spare gates make bit 15 toggle with its carry (run 026).
     - Found by sign-off ``equiv`` on the first trial layout (run 027);
       sign-off ``equiv`` and ``+test=wrap`` (65,536 and 65,537 drops) on
       the ECO netlist (run 028).
   * - F3
     - The router joins a new pin to the nearest part of its net, which may
       be an M7 trunk, and a plain top layer of M4 routes every net with
       upper wire anew.
     - medium
     - The changed nets that have no wire above M4 are kept to M2 to M4.
       The two nets with M5 or M6 wire only gain a pin on the same cell
       rows and are joined on M1 to M3.
     - Sign-off ``frozen`` holds V4 to M9 (0 changes); ``make
       eco2-layer-report`` (run 027).
   * - F4
     - The project's own proof of the ECO netlist against revision 3's RTL
       gives no answer when a register differs, and it gave none on the
       first trial.
     - medium
     - The ECO netlist is proved twice, by sign-off's ``equiv`` against the
       resynthesized netlist and by the project's proof against the RTL, in
       which the flag's flip-flop takes its RTL register's name (row G1).
     - Runs 027 and 028.
   * - F5
     - The interface row on accesses after ``hresetn`` rises first said
       that ``CORE_STATUS`` bit 0 reads 0 at the third and fourth edge, but
       a read at the fourth edge returns 1, because its data phase follows
       the edge at which the slave refuses a core access.
     - low
     - The row and the specification's section "Fabric reset" now give the
       behaviour of the RTL, which is revision 1's (design review C13).
     - ``make test-eco-counter-resets``, case ``fabric_release``, which
       failed on the first statement.
   * - F6
     - A spare flip-flop taken into use keeps its unknown start if its data
       logic loses the core reset, and no check read a register after reset.
     - medium
     - The reset X check reads ``DROP_FLAGS`` once the core is active, on
       every layout.
     - ``make eco2-reset-x-selftest``, which takes the flag's reset off a
       copy of the netlist and sees ``000000X0``.
   * - F7
     - The spare-cell check would fail every group whose cells the change
       takes into use, and it cannot tell a used spare left out of the list.
     - medium
     - The check takes the ECO's list of spares in use (``--used``) and
       judges those cells by it and all others as before.
     - ``make eco2-spare-check`` and, in CI, ``make spare-placed-check``:
       the self-test fails with a used spare left out of the list and with
       a listed pin put back on its tie net.
   * - G1
     - The project's own proof of the ECO netlist against revision 3's RTL
       gave no answer on the first trial, with 9,081 registers unpaired,
       where the netlist had a real fault in bit 15, and it named a spurious
       difference at ``ahb_hrdata[0]``.
     - high
     - The prover pairs registers by name and left the flag's spare
       flip-flop, and with it the rest, without a partner. In the proof's
       copy of the netlist the flip-flop now takes the synthesized name of
       its RTL register (``u_cdc.u_core.count_wrap``), with revision 3's
       synthesis as the hints, and the proof ends equivalent. Any other
       answer fails the step, and sign-off's ``equiv`` and ``rtl`` checks
       prove the netlist too.
     - ``make eco2-equivalence`` and sign-off ``equiv`` and ``rtl``
       (run 028).
   * - G2
     - A spare-cell list written before the bit 15 gates were added marked
       12 cells used, so a later change could take a cell already in use.
     - low
     - The views' list is written from the final layout with the ECO's
       list of spares in use, and ``make eco2-check-views`` compares it with
       one written anew.
     - ``make eco2-check-views``: 15 cells used (run 028).
   * - G3
     - The reach items count a group with cells in use as complete, so the
       promise of four groups at every register of the register file no
       longer holds after the change: 36 of its 405 flip-flops have fewer
       than four groups with every cell free in reach, and
       ``DROP_FLAGS`` bits 2 and 3 have one.
     - low
     - Accepted in part. The ECO 1 mapping now takes free cells only, and
       still maps its 20 gates onto 22 distinct free cells. The reach items
       stay properties of the groups' places, which a metal-only change
       keeps, and the check prints the groups with every cell free as a
       note. The specification states what is left for a later change.
     - The spare-cell check on the ECO layout (run 028).
   * - G4
     - The register map's table gave revision 2's ``ID``, ``DROP_FLAGS``
       width and ``DROP_COUNT`` rule, and only a paragraph below it gave
       revision 3's.
     - low
     - The table gives revision 3's values beside revision 2's.
     - Read against the bench's constants.

Compact derivative
------------------

The plan's section on the compact derivative was reviewed once, by reading,
against the requirements and the rest of the plan (rows K1 to K4). Rows L1
to L9 are the project's own detailed plan and what its first layouts and
checks showed. The detailed plan (the specification's section "Compact
derivative" and runs 030 and 031) was then given to a reviewer who had no
part in it, with the requirements and the plan alone, to work concrete
cases through (rows from M1). That review started after the trial layouts
of runs 030 and 031 and ran beside the first sign-off of the derivative, so
its fixes went into the layout of run 032.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The released grid in 21% less area gives the block about 1.65% of
       drop and leaves the chip's grid 1.35%, and a 212 um die has only 17
       or 18 M9 straps a rail.
     - high
     - The block's own drop is held to 1.5% per rail by a locked goal.
       Finer M8 and M9 straps first, and intermediate straps where the drop
       map needs them.
     - Run 031: the released grid dropped 2.28% and 2.05%; M8 and M9 at
       6.4 um and M5 doubled over the lanes' gaps bring it to 0.56% and
       0.58%. Sign-off ``ir`` and ``goals`` on every whole run.
   * - K2
     - A placer density of 0.70, the utilization with the macros, packs
       the cells and leaves much of the free area empty.
     - medium
     - The target is derived in the global placement script from the
       cells, spare cells and expected buffers over the free area, and the
       floorplan check fails on an empty square wider than 14 um outside
       halos and channels.
     - Run 030 (largest empty square 3 um in each arrangement); the
       floorplan check on the placed layout in CI and its self-test with an
       empty square of 20 um. The derived target is 0.78 to 0.81, not
       about 0.60, because the pin channels are left out of the free area
       and the placer's own utilization of that area is already 0.72 (row
       M3).
   * - K3
     - Two spare flip-flops behind ``u_cdc.u_core`` are not guaranteed, so
       a change like revision 3 could not be made in metal alone.
     - medium
     - The scan stage gives every root clock gate with fewer than two the
       flip-flops of the groups nearest its registers, those of
       ``u_cdc.u_core`` nearest the drop-flag registers, and the spare-cell
       check fails a gate with fewer than two.
     - The spare-cell check on the final layout (14 of 14 gates, least 2);
       ``make spare-cells-gate-selftest`` empties ``u_cdc.u_core``'s gate
       onto ``u_writer``'s and fails there only (in CI).
   * - K4
     - The outline left to a later floorplan, or rounded to 492 rows.
     - low
     - Fixed at 212.112 x 132.57 um (491 rows) and locked as goals.
     - Sign-off ``goals`` on every whole run; the floorplan check
       (``--outline``) and its self-test with the released outline.
   * - L1
     - With the macros in one row, 42.75 um of the core's width is left
       beside it, and a single strip at either end leaves the lanes far
       from two of their banks and congests the mouth of the channel next
       to the strip.
     - medium
     - Three arrangements were placed and routed globally. The width goes
       into two gaps of 21 um between the bank pairs, each holding one
       lane beside its banks.
     - Run 030: 418,305 um of wire against 443,076 and 461,498, and no
       gcell above what detailed routing can fill.
   * - L2
     - Bank 0 stands at the west core edge, so detector pins placed over
       the whole west edge would face the macro.
     - low
     - The pin script keeps a side's pins above the macro row when a macro
       stands within a channel's width of that edge.
     - The floorplan check's pin items; the released layouts keep their
       pins (``make check-release-defs``).
   * - L3
     - The derivative's floorplan places no spare-cell group in an
       ``hclk`` neighbourhood, so the two ``hclk`` root gates had none,
       and the root-gate rule stopped the scan stage.
     - medium
     - A gate short of two takes its own domain's flip-flops first and then
       the nearest of the other domain's. The spare-cell check accepts such
       a flip-flop only on a gate that holds no more than two.
     - The spare-cell check on the final layout: 4 such flip-flops, on
       ``u_regs`` and ``u_cdc``'s fabric side.
   * - L4
     - The root-gate self-test moved the flip-flops of the smallest gate, an
       ``hclk`` gate at two, onto the other, where they were no longer at
       the least count and so also failed the clock item.
     - low
     - The derivative's self-test empties the core side's gate, whose
       flip-flops stay in their own domain.
     - ``make compact-placed-check``.
   * - L5
     - The released grid's drop sits in the lanes' gaps, above the
       estimate from area alone, and the released layouts' M5 straps
       cannot change without changing their DEFs.
     - high
     - The power stage's strap sizes and a named step after the core
       straps are settings; only the derivative sets them.
     - Run 031; ``make check-release-defs`` holds releases 1.0 to 1.4.
   * - L6
     - Two CI chains that each run the patch step of revision 2's or
       revision 3's sources at once remove each other's working copy.
     - medium
     - CI builds the patched sources once before the chains that read them.
     - ``make ci`` from a clean clone.
   * - L7
     - The root-gate rule gave the table's SRAM gate two spare flip-flops,
       but that gate holds its test enable low so that the SRAM is not
       clocked in shift. Chain 6 then never shifted, and sign-off's
       equivalence left one of the two next states undecided.
     - high
     - The rule takes only root gates whose test enable comes from
       ``scan_en`` (13 of 14), and the spare-cell check fails a spare
       flip-flop behind any other gate.
     - Found by ``check-scan`` and sign-off ``equiv`` on the first sign-off
       run (run 032); ``make spare-cells-shift-selftest`` moves spare
       flip-flops behind the table's gate and sees the check fail (in CI).
   * - L8
     - The register file's box reaches down to the macro row, and its
       grid row on the table's halo was dropped, so a counter flip-flop at
       the row's top had three groups in reach after a new placement.
     - medium
     - The dense grid starts just above the macro row's halo.
     - The spare-cell check on run 032's layout (406 of 406 with four).
   * - L9
     - A group with no functional flip-flop within 15 um takes the domain
       of the nearest one, and for two groups in the table's channel the
       nearest ``clk`` and ``hclk`` flip-flops lay 0.16 um apart, so
       legalization swapped the check's answer.
     - low
     - Where no functional flip-flop is in reach, the check accepts either
       domain (with a least count a root gate set, as for the derivative).
     - The spare-cell check on run 032's layout.
   * - M1
     - Sign-off fed each rail over the whole length of its 32 M9 straps,
       which the chip cannot do from M9's ends alone. A strap fed only
       from its ends adds about 1.3% at mid-height, and from one edge 4 to
       5%.
     - high
     - The chip must feed every M9 supply strap at most 25.6 um apart along
       its length (from straps of the layer above). Sign-off takes the
       drop from feed points at that pitch, written from the final layout
       (``signoff/sawatch_pnc_compact.feed.toml``), and the integration
       notes state the feed, the current and the share left to the chip.
     - Sign-off ``ir`` with those sources (run 032); ``make
       compact-check-views`` compares the points with the layout.
   * - M2
     - Registers on the free clocks (the AHB slave's 17, the input
       stage's 240 and the synchronizers' 12) have no spare flip-flop on
       their branch, so a new state bit there cannot be made in metal
       alone.
     - medium
     - Declined. The base's rule puts every spare flip-flop behind a root
       clock gate, and the specification states the limit: a new register
       on a free clock can take a spare flip-flop only where its load
       falls inside a root gate's enable, and otherwise needs a change of
       the base layers.
     - The specification's section on the derivative's spare cells.
   * - M3
     - The density target counted 3% for buffers where the layout grew by
       6.2%, so its margin was about 0.01 and not 0.03.
     - low
     - The share is 6%, as measured, and the target is 0.805.
     - Run 032's global placement log against its final cell area.
   * - M4
     - The detector and demapper pins were packed into 10 um of the 42 um
       of edge above the macro row, where the plan spreads them.
     - low
     - The derivative's pins stand ten tracks apart and span 34 and 33 um.
     - Run 032's pin places. No check item measures spreading.
   * - M5
     - The empty-region check finds squares only, so an empty column 13 um
       wide down a gap would pass.
     - low
     - Accepted as a limit. The derivative's largest empty square is 3 um,
       and the total of empty bins is not judged.
     - Not covered.

Low-power build
---------------

The plan's section on the low-power build was reviewed once, by reading,
against the requirements and the rest of the plan (rows P1 to P4). Rows Q1
to Q10 are the project's own detailed plan, the clock-tree, synthesis and
recovery settings of the specification's section "Low-power build", and
what its trial layouts showed. The detailed plan was then given to a
reviewer who had no part in it, with the requirements and the plan alone,
before the layout that was signed off (rows from R1).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Root clock gates moved to their sinks' centre leave the trunk from
       the clock pin to each gate ungated: about 1 mm, 0.3 pF and 0.13 mW
       in every idle cycle, which takes idle power to about 15.6% of the
       target's full load.
     - high
     - The root gates stay beside the clock root, and the tree's changes
       apply below them and on the free-running leaves.
     - The breakdown gives the root gates' distance from the clock pin and
       the free-running clock capacitance before (run 035) and after (run
       037); the power check's idle share on every trial and on the final
       layout.
   * - P2
     - Placement settings that move the tap generator and the estimator
       chain leave a flip-flop between two groups of the normal grid with
       two groups in reach where four are needed.
     - medium
     - The dense regions come from a placement with the build's settings;
       the groups are then fixed and the design placed again.
     - The spare-cell check on every trial placement and on the final
       layout.
   * - P3
     - The idle limit's crossover was given as about 9.5%.
     - low
     - It is 1 - 2.071 / (0.15 x 15.309) = 9.8%.
     - The power check's idle share on the final layout.
   * - P4
     - The 1.2 GHz grade's own drop of 1.08% and a chip grid that used
       1.95% at 1.0625 GHz, scaled by 14.5% more current to about 2.2%,
       add to more than 3% a rail.
     - medium
     - None in this plan, because the grade is released.
     - The grade's integration notes (section "Speed grade 1.2 GHz") were
       read: they say that the released split does not hold at 1.2 GHz
       and that the chip's grid must be analysed again with the grade's
       66 mA.
   * - Q1
     - In release 1.5 the root gates were not beside the clock root at
       all: the clock tree stage put them there, and timing repair moved
       them 34 to 133 um back towards their enable logic, so P1's premise
       did not hold.
     - high
     - The clock tree stage holds the root gates in place (``FIRM``) before
       the tree is built, so that repair cannot move them.
     - The breakdown's root-gate distances on the final layout; sign-off's
       ``slack`` on the enables, which now come from the units to the port.
   * - Q2
     - A leaf slew aimed above sign-off's clock-pin limit of 60 ps at the
       typical corner, for fewer leaf buffers.
     - medium
     - The tree aims at 68 ps at SS, which the trials read as 36 to 48 ps at
       the typical corner.
     - Sign-off ``clocks`` on every trial and on the final layout.
   * - Q3
     - Power recovery took its step back whole where it would end below
       the margin, so on one routed trial a margin of 10 ps recovered 4,627
       cells and margins of 5, 8, 15 and 20 ps none.
     - medium
     - The ECO stage tries the margins from 5 to 20 ps in turn and keeps
       the first step that changes a cell (row R5).
     - The ECO log of the final layout names the margin that stood;
       sign-off ``slack`` at SS.
   * - Q4
     - Recovery and hold repair on extracted wires pad every end below the
       hold margin; at the earlier stages' 10 ps one trial added 1,513 hold
       buffers for 14 ends.
     - medium
     - The ECO stage's hold margin was set to 6 ps, and then to 9 ps after
       row R3.
     - Sign-off hold at FF on every trial (run 036) and on the final
       layout.
   * - Q5
     - Trials judged on the layout tool's own extraction read 10% less power
       than sign-off's parasitics (13.820 against 15.309 mW for release 1.5),
       which would pass a layout that misses the target.
     - high
     - Every trial is judged by the power check on sign-off's own SS
       parasitics (``make lowpower-trial``).
     - Runs 036 and 037.
   * - Q6
     - Standard-cell leakage read by OpenROAD's report is 0.408 mW for
       release 1.5, against the 0.394 mW of its timing views, so release
       1.5 would fail its own limit.
     - medium
     - The power check takes the leakage from the layout tool's report,
       as the views do.
     - ``make check-power-target-selftest``: release 1.5's layout fails
       the full-load item, and a copy with its RVT buffers swapped to SLVT
       fails the leakage item.
   * - Q7
     - Synthesis that weighs power joins clock gates that share an enable,
       which could leave fewer than 90% of the flip-flops behind gates or
       change what the netlist does.
     - medium
     - The weight and activity are synthesis settings of this build alone,
       and every netlist is proved against revision 3's RTL.
     - The cell-mix check's gating share; sign-off ``equiv`` and ``rtl``;
       ``make lowpower-equivalence`` (synthesized, scan-stitched and final
       netlists).
   * - Q8
     - The scan stage's search for root gates that pass the clock in shift
       stopped at a clock inverter (``CKINVDCx20``) that repair had put on
       a lane gate's test enable, took that gate for one closed in shift,
       and gave it no spare flip-flop.
     - medium
     - The search follows clock inverters, clock buffers and delay cells,
       as the spare-cell check does.
     - The spare-cell check's root-gate item on the final layout (13 of 14
       gates with at least two).
   * - Q9
     - With dense regions from the build's own placement, three
       register-file flip-flops in the corner where the box meets the east
       core edge and the table's halo had three groups of the 10 um grid in
       reach, since the diagonal fourth lies 20 um away.
     - medium
     - The register file's dense grid is 8 um in this build.
     - The spare-cell check on the placed layout in CI and on the final
       layout (run 037: all nine items, 182 groups).
   * - Q10
     - The power-weighted netlist (54,985 cells, 8,624 um2) and 182 groups
       fill the locked outline to 71.08% with the spare cells, above the
       compact derivative's 70% and its tolerance of 1%.
     - low
     - The build's utilization target is its own netlist's, 71% with the
       spare cells, derived in the specification.
     - The utilization check on the final layout (run 037).
   * - R1
     - The build's make settings passed neither the synthesis power weight
       nor the activity, so ``make lowpower-final`` synthesized release
       1.5's netlist (391 clock gates, 51,781 cells) and lost the 0.63 mW
       that the weight gave; passing them on make's command line would
       have resynthesized the released levels too.
     - high
     - The build's own make variables pass the weight and the activity
       file to its synthesis alone, and its synthesis waits for the
       activity run.
     - The synthesis log of the final layout (65 clock gates); ``make
       check-release-defs`` after ``make signoff``.
   * - R2
     - The pins were placed anew from the build's netlist, and all 247
       signal pins of a trial differed from release 1.5's by up to 47.5 um,
       so the build was no drop-in, and the trials' port timing was taken
       on pins that the product cannot have.
     - high
     - The pin stage copies release 1.5's pins. The routes do not hold
       release 1.5's port wiring in the margin, which stays open in the
       pending list.
     - ``make lowpower-pins-check`` on the placed layout in CI and on the
       final layout in ``make signoff``, with a self-test on release 1.0's
       pins; the abstract compared with release 1.5's both ways in ``make
       check-views``.
   * - R3
     - With 6 ps of hold margin in the ECO stage, routing after the ECO and
       sign-off's timing took 5.3 ps off a trial's hold, which left 4.2 ps
       at FF; a repair that stops exactly on its margin would leave under
       1 ps.
     - medium
     - The ECO stage's hold margin is 9 ps.
     - Sign-off hold at FF on the final layout.
   * - R4
     - The new clock tree doubled the hold buffers (5,084 against 2,113) and
       their power (0.221 against 0.130 mW), with 24.7 ps of skew against
       15.2 ps, and the plan counted only the ECO's.
     - medium
     - A trial with the tree's skew limit at 15 ps built the same tree as at
       25 ps, so the limit stays. Most of the new hold buffers lie on scan
       inputs (3,010 of 4,371 in one trial), and their power is counted
       with the clock tree's in every trial.
     - Run 036 (T10 against T13, and the hold buffers by end).
   * - R5
     - The recovery loop did not stop at the first step that stood, so a
       later step at a larger margin could buy setup with faster cells and
       raise the leakage.
     - medium
     - The loop keeps the first step that changes a cell and stops.
     - The ECO log of the final layout; the leakage item of the power check.
   * - R6
     - The dense spare regions came from a placement of release 1.5's
       netlist, not the build's.
     - medium
     - They are taken again from a placement with the build's synthesis and
       settings.
     - Run 036: trials with the earlier regions failed the dense-reach item
       (T5, T7, T8); the spare-cell check on the final layout.
   * - R7
     - The slew at the typical corner was given as 46 ps in the settings and
       39 ps in the specification.
     - low
     - Both give the measured range.
     - Sign-off ``clocks``.

Fixes to revision 3
-------------------

Two faults were found in the RTL after release 1.6, by working cases
through the crossing and the scan mode against the interface description.
They change no architecture, so no review of the plan followed. Both are
fixed for the low-power build in ``eco/revision3_fixes.patch``, and
releases 1.0 to 1.6 keep them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A table word 3 write (0xCAFE0001) waits in the crossing behind a
       ``DROP_COUNT`` read, and ``hresetn`` falls between W+2 and W+3. The
       master drives 0 from W+4, the channel launches the write at W+4 from
       ``ahb_hwdata``, and entry 11 reads ``01010101 02020202 03030303
       00000000``. A write of 0 to ``DROP_FLAGS`` likewise clears the flags
       0x9.
     - high
     - The crossing holds the write data at the first data-phase edge and
       launches a waiting write from that copy.
     - ``make test-waiting-write`` and ``make
       test-waiting-write-on-revision3`` (in CI); run 039.
   * - S2
     - In shift, ``u_tapgen``'s ``ram_ce`` and ``ram_we`` are scan
       flip-flops, and the table wrapper's clock gate is enabled by
       ``ram_ce`` alone, so the table macro is clocked and written with the
       chain's bits. Release 1.5's netlist showed 331 enabled and 167
       written edges in one shift.
     - medium
     - The table's enable is ``ram_ce & !scan_en``, as the banks' are.
     - The scan check's SRAM item (``--sram-idle``) on the build's final
       netlist, ``make check-scan-sram-selftest`` (in CI) and ``make
       lowpower-scan-sram-selftest``; run 039.
