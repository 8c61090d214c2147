Design review
=============

The specification was reviewed before design work by reviewers who had no
part in it and who worked from the requirements alone. A second review later
added the cases S1 and S2. Each row gives the failing case, its severity, the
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
   * - S1
     - A default gap limit of 14,000 cycles disables the slope for PT-RS
       symbols two or more apart at the real symbol spacing of 9,487 cycles.
       At distance 2 the gap is about 18,970 cycles.
     - high
     - Default gap limit 42,700 cycles (4.5 symbol periods), 16-bit register
       and counters.
     - ``+test=density`` at 9,487-cycle spacing, and model test
       ``test_history_distances_at_symbol_spacing``
   * - S2
     - A first symbol without PT-RS in a new slot was rotated by the stale
       phase and slope of the previous slot, because the carry-forward rule
       did not check the history.
     - high
     - The phase is carried forward only while the history is current.
       Otherwise phase and slope are zero and the history becomes invalid.
     - ``+test=density``, and model test
       ``test_history_without_ptrs_after_slot_boundary``
