# Gap limit and crossing tests of the 1.2 GHz grade

GAP_TESTS_DIR := $(GRADE_BUILD)/gap_tests
GAP_MODEL_TESTS := tests/grade
GAP_BENCH_TOP := pnc_tb_gap_limit
GAP_BENCH := tb/pnc_tb_ahb_monitor.sv tb/$(GAP_BENCH_TOP).sv
GAP_PERIOD_NS := 0.833
GAP_CASES := gap_limit_1200 gap_boundary_1200 gap_fabric_reset_1200

# RTL files that a design description names, read once its copy is made
design_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call gap_bench,design description,log,case): the bench on that RTL, its exit code kept in the log's .status
gap_bench = $(call gap_bench_on_files,$(call design_rtl_files,$(1)),$(2),$(3))
gap_bench_on_files = status=0; \
  $(SIMULATE) $(SIMULATE_OPTIONS) $(RTL_CELL_MODELS) $(SRAM_MODEL) $(1) $(GAP_BENCH) \
    --top $(GAP_BENCH_TOP) +period_ns=$(GAP_PERIOD_NS) +case=$(3) > $(2) 2>&1 || status=$$?; \
  echo $$status > $(2).status; \
  cat $(2)

# Failures that revision 2's gap limit of 42,700 cycles must give
GAP_REV2_MODEL_FAILURES := \
  "symbol 4 user 0: slope 0 on a PT-RS symbol 42876 cycles after the last" \
  "symbol 8 user 7: slope 0 on a PT-RS symbol 42876 cycles after the last" \
  "slope 0 on PT-RS index 4, 42876 cycles after index 0" \
  "FAILED tests/grade/test_gap_limit.py::test_block_density_four_keeps_slope" \
  "phase 0 without PT-RS 48236 cycles after the last PT-RS" \
  "index 6 user 3: phase 0 without PT-RS 48236 cycles after its last PT-RS" \
  "index 8 user 0: slope 0 on a PT-RS symbol 42876 cycles after the last, after a fabric reset to GAP_LIMIT 42700" \
  "FAILED tests/grade/test_gap_boundary.py::test_block_boundary" \
  "FAILED tests/grade/test_gap_boundary.py::test_block_fabric_reset_restores_limit"
GAP_REV2_BENCH_FAILURES_gap_limit_1200 := \
  "symbol 4 (PT-RS, 42876 cycles after PT-RS symbol 0): lost slope for users 0 1 2 3 4 5 6 7" \
  "symbol 8 (PT-RS, 42876 cycles after PT-RS symbol 4): lost slope for users 0 1 2 3 4 5 6 7"
GAP_REV2_BENCH_FAILURES_gap_boundary_1200 := \
  "symbol 3 (48236 cycles after PT-RS symbol 1): history expired for users 0 1 2 3,"
GAP_REV2_BENCH_FAILURES_gap_fabric_reset_1200 := \
  "GAP_LIMIT 42700 and SLOPE_SHIFT 4 after the fabric reset, the case's 48236 and 4 expected" \
  "symbol 3 (PT-RS, 42876 cycles after PT-RS symbol 1): history expired for users 0 1 2 3 4 5 6 7," \
  "symbol 5 (PT-RS, 42876 cycles after PT-RS symbol 3): history expired for users 0 1 2 3 4 5 6 7,"

# Failures that the boundary case must give at a reset value one below and one above the grade's
GAP_OFF_BY_ONE_DIR := $(GAP_TESTS_DIR)/off_by_one
GAP_OFF_BY_ONE_FAILURES_48235 := "symbol 3 (48236 cycles after PT-RS symbol 1): history expired for users 0 1 2 3,"
GAP_OFF_BY_ONE_FAILURES_48237 := \
  "symbol 4 (48237 cycles after PT-RS symbol 2): history kept past the limit for users 4 5 6 7,"

# $(call gap_expect_failures,log,name,failures): the bench must fail with each named failure and no other kind
gap_expect_failures = \
  if [ "$$(cat $(1).status)" = 0 ] || ! grep -q -x "BENCH FAIL" $(1); then \
    echo "$@: the bench did not fail on $(2)"; exit 1; \
  fi; \
  grep "^ERROR" $(1); \
  test "$$(grep -c '^ERROR' $(1))" = "$$(grep -c -E '^ERROR.*(: lost slope for users|: history (expired|kept past the limit) for users|after the fabric reset, the case)' $(1))" || \
    { echo "$@: other failures on $(2)"; exit 1; }; \
  for failure in $(3); do \
    if grep -q -F "$$failure" $(1); then \
      echo "bench fails on $(2) as expected: $$failure"; \
    else \
      echo "$@: no bench failure '$$failure' on $(2)"; exit 1; \
    fi; \
  done

.PHONY: test-grade-gap test-grade-gap-on-rev2 test-grade-gap-off-by-one grade-gap-cases test-grade-phase-sweep

# Model case and bench on the grade's sources, both of which must pass
test-grade-gap: grade-source
	mkdir -p $(GAP_TESTS_DIR)
	python3 -m pytest -v $(GAP_MODEL_TESTS) --grade-model $(GRADE_SOURCE)/model
	for case in $(GAP_CASES); do \
	  log=$(GAP_TESTS_DIR)/bench_grade_$$case.log; \
	  $(call gap_bench,$(GRADE_DESIGN),$$log,$$case); \
	  test "$$(cat $$log.status)" = 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" || \
	    { echo "test-grade-gap: case $$case did not pass"; exit 1; }; \
	done

# Both on revision 2's sources, where each must fail with the lost slope and nothing else
test-grade-gap-on-rev2: eco-source
	mkdir -p $(GAP_TESTS_DIR)
	if python3 -m pytest -v $(GAP_MODEL_TESTS) --grade-model $(ECO_SOURCE)/model \
	    > $(GAP_TESTS_DIR)/model_rev2.log 2>&1; then \
	  echo "test-grade-gap-on-rev2: the model tests passed on revision 2's model"; exit 1; \
	fi
	grep -E "^(PASSED|FAILED|ERROR) |^tests/grade/.*(PASSED|FAILED|ERROR)" $(GAP_TESTS_DIR)/model_rev2.log
	for failure in $(GAP_REV2_MODEL_FAILURES); do \
	  if grep -q -F "$$failure" $(GAP_TESTS_DIR)/model_rev2.log; then \
	    echo "model fails on revision 2 as expected: $$failure"; \
	  else \
	    echo "test-grade-gap-on-rev2: no model failure '$$failure'"; exit 1; \
	  fi; \
	done
	$(foreach case,$(GAP_CASES), \
	  $(call gap_bench,$(ECO_DESIGN),$(GAP_TESTS_DIR)/bench_rev2_$(case).log,$(case)) > /dev/null; \
	  $(call gap_expect_failures,$(GAP_TESTS_DIR)/bench_rev2_$(case).log,revision 2 in $(case),$(GAP_REV2_BENCH_FAILURES_$(case)));)

# The boundary case on the grade's RTL with the reset value one cycle short and one long
test-grade-gap-off-by-one: grade-source
	$(foreach limit,48235 48237, \
	  mkdir -p $(GAP_OFF_BY_ONE_DIR)/$(limit) && \
	  sed "s/GAP_LIMIT_RESET = 16'd48236;/GAP_LIMIT_RESET = 16'd$(limit);/" $(GRADE_SOURCE)/rtl/pnc_pkg.sv \
	    > $(GAP_OFF_BY_ONE_DIR)/$(limit)/pnc_pkg.sv && \
	  grep -q "GAP_LIMIT_RESET = 16'd$(limit);" $(GAP_OFF_BY_ONE_DIR)/$(limit)/pnc_pkg.sv || exit 1; \
	  $(call gap_bench_on_files,$(patsubst %/pnc_pkg.sv,$(GAP_OFF_BY_ONE_DIR)/$(limit)/pnc_pkg.sv, \
	    $(call design_rtl_files,$(GRADE_DESIGN))),$(GAP_OFF_BY_ONE_DIR)/bench_$(limit).log,gap_boundary_1200) > /dev/null; \
	  $(call gap_expect_failures,$(GAP_OFF_BY_ONE_DIR)/bench_$(limit).log,reset value $(limit),$(GAP_OFF_BY_ONE_FAILURES_$(limit)));)

# Write the bench's case again from the grade's model
grade-gap-cases: grade-source
	python3 model/gen_gap_cases.py --model $(GRADE_SOURCE)/model
	python3 model/gen_gap_boundary_cases.py --model $(GRADE_SOURCE)/model

# Crossing and reset runs of the released bench at clk periods just off 3:1, so that the hclk edges sweep the clk
# period over each run
PHASE_SWEEP_DIR := $(GRADE_BUILD)/phase_sweep
PHASE_SWEEP_BENCH := $(GRADE_SOURCE)/tb/pnc_tb_ahb_monitor.sv $(GRADE_SOURCE)/tb/pnc_tb.sv tb/pnc_tb_clock_phase.sv
PHASE_SWEEP_RUNS := reset_core reset_fabric reset_both reset_sweep ahb workload
PHASE_SWEEP_PERIODS := 0.8327 0.8337

# The counters run times its clears from the clk period in whole picoseconds, so it runs at periods that have one
PHASE_SWEEP_COUNTER_PERIODS := 0.832 0.834

# Every 10 ps bin of the clk period must see an hclk edge
PHASE_SWEEP_MIN_BINS := 84

# The reset_both run starts with both resets high and unknown registers, so the writer's queue assertion fires
# in its first eight cycles and the simulator exits with 1 at any period. The runs are judged by BENCH PASS
# instead, and assertions that fail later than this, in ps, fail the run.
PHASE_SWEEP_ASSERT_AFTER_PS := 10000

# $(call phase_sweep_run,test,period): one run, which must pass and sweep the phase
phase_sweep_run = log=$(PHASE_SWEEP_DIR)/$(1)_$(2).log; \
  start=$$(date +%s.%N); \
  $(SIMULATE) $(SIMULATE_OPTIONS) $(RTL_CELL_MODELS) $(SRAM_MODEL) $(call design_rtl_files,$(GRADE_DESIGN)) \
    $(PHASE_SWEEP_BENCH) --top pnc_tb --top pnc_tb_clock_phase +test=$(1) +period_ns=$(2) > $$log 2>&1 || true; \
  seconds=$$(python3 -c "import sys, time; print(f'{time.time() - float(sys.argv[1]):.1f}')" $$start); \
  grep -q -x "BENCH PASS" $$log || { grep "^ERROR" $$log | head -5; echo "$@: $(1) at $(2) ns did not pass"; exit 1; }; \
  late=$$(awk '/ProcAssertFail/ { getline; if ($$2 + 0 >= $(PHASE_SWEEP_ASSERT_AFTER_PS)) print }' $$log | wc -l); \
  test "$$late" = 0 || { echo "$@: $(1) at $(2) ns failed $$late assertions"; exit 1; }; \
  bins=$$(sed -n 's/^PHASE .* distinct_10ps_bins \([0-9]*\) of .*/\1/p' $$log); \
  test "$${bins:-0}" -ge $(PHASE_SWEEP_MIN_BINS) || \
    { echo "$@: $(1) at $(2) ns put hclk edges in $${bins:-no} 10 ps bins, $(PHASE_SWEEP_MIN_BINS) required"; exit 1; }; \
  echo "$(1) at $(2) ns: BENCH PASS in $$seconds s, hclk edges in $$bins bins of 10 ps, \
    $$(sed -n 's/^PHASE hclk_periods_with_clk_edges /hclk periods holding 2, 3 or 4 clk edges /p' $$log)";

test-grade-phase-sweep: grade-source
	mkdir -p $(PHASE_SWEEP_DIR)
	$(foreach period,$(PHASE_SWEEP_PERIODS),$(foreach test,$(PHASE_SWEEP_RUNS),$(call phase_sweep_run,$(test),$(period))))
	$(foreach period,$(PHASE_SWEEP_COUNTER_PERIODS),$(call phase_sweep_run,counters,$(period)))
