# Gap limit tests of the 1.2 GHz grade

GAP_TESTS_DIR := $(GRADE_BUILD)/gap_tests
GAP_MODEL_TESTS := tests/grade
GAP_BENCH_TOP := pnc_tb_gap_limit
GAP_BENCH := tb/pnc_tb_ahb_monitor.sv tb/$(GAP_BENCH_TOP).sv
GAP_PERIOD_NS := 0.833

# RTL files that a design description names, read once its copy is made
design_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call gap_bench,design description,log): the bench on that RTL, its exit code kept in the log's .status
gap_bench = status=0; \
  $(SIMULATE) $(SIMULATE_OPTIONS) $(RTL_CELL_MODELS) $(SRAM_MODEL) $(call design_rtl_files,$(1)) $(GAP_BENCH) \
    --top $(GAP_BENCH_TOP) +period_ns=$(GAP_PERIOD_NS) > $(2) 2>&1 || status=$$?; \
  echo $$status > $(2).status; \
  cat $(2)

# Failures that revision 2's gap limit of 42,700 cycles must give
GAP_REV2_MODEL_FAILURES := \
  "symbol 4 user 0: slope 0 on a PT-RS symbol 42876 cycles after the last" \
  "symbol 8 user 7: slope 0 on a PT-RS symbol 42876 cycles after the last" \
  "slope 0 on PT-RS index 4, 42876 cycles after index 0" \
  "FAILED tests/grade/test_gap_limit.py::test_block_density_four_keeps_slope"
GAP_REV2_BENCH_FAILURES := \
  "symbol 4 (PT-RS, 42876 cycles after PT-RS symbol 0): lost slope for users 0 1 2 3 4 5 6 7" \
  "symbol 8 (PT-RS, 42876 cycles after PT-RS symbol 4): lost slope for users 0 1 2 3 4 5 6 7"

.PHONY: test-grade-gap test-grade-gap-on-rev2 grade-gap-cases

# Model case and bench on the grade's sources, both of which must pass
test-grade-gap: grade-source
	mkdir -p $(GAP_TESTS_DIR)
	python3 -m pytest -v $(GAP_MODEL_TESTS) --grade-model $(GRADE_SOURCE)/model
	$(call gap_bench,$(GRADE_DESIGN),$(GAP_TESTS_DIR)/bench_grade.log)
	test "$$(cat $(GAP_TESTS_DIR)/bench_grade.log.status)" = 0
	test "$$(tail -n 1 $(GAP_TESTS_DIR)/bench_grade.log)" = "BENCH PASS"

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
	$(call gap_bench,$(ECO_DESIGN),$(GAP_TESTS_DIR)/bench_rev2.log) > /dev/null
	if [ "$$(cat $(GAP_TESTS_DIR)/bench_rev2.log.status)" = 0 ] || \
	    ! grep -q -x "BENCH FAIL" $(GAP_TESTS_DIR)/bench_rev2.log; then \
	  echo "test-grade-gap-on-rev2: the bench did not fail on revision 2's RTL"; exit 1; \
	fi
	grep "^ERROR" $(GAP_TESTS_DIR)/bench_rev2.log
	test "$$(grep -c '^ERROR' $(GAP_TESTS_DIR)/bench_rev2.log)" = "$$(grep -c '^ERROR.*: lost slope for users' $(GAP_TESTS_DIR)/bench_rev2.log)"
	for failure in $(GAP_REV2_BENCH_FAILURES); do \
	  if grep -q -F "$$failure" $(GAP_TESTS_DIR)/bench_rev2.log; then \
	    echo "bench fails on revision 2 as expected: $$failure"; \
	  else \
	    echo "test-grade-gap-on-rev2: no bench failure '$$failure'"; exit 1; \
	  fi; \
	done

# Write the bench's case again from the grade's model
grade-gap-cases: grade-source
	python3 model/gen_gap_cases.py --model $(GRADE_SOURCE)/model
