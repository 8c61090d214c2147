# Counter clear and reset cases of revision 2 at the ports

COUNTER_RESETS_DIR := $(ECO_BUILD)/counter_resets
COUNTER_RESETS_TOP := pnc_tb_counter_resets
COUNTER_RESETS_BENCH := tb/pnc_tb_ahb_monitor.sv tb/$(COUNTER_RESETS_TOP).sv
COUNTER_RESETS_CASES := clear_at_limit core_reset_clear fabric_reset_clear fabric_release

# RTL files that a design description names
counter_resets_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call counter_resets_bench,design description,log,case): one case on that RTL, its exit code kept in the log's
# .status and its run time in the log's .seconds
counter_resets_bench = status=0; start=$$(date +%s.%N); \
  $(SIMULATE) $(SIMULATE_OPTIONS) $(RTL_CELL_MODELS) $(SRAM_MODEL) $(call counter_resets_rtl,$(1)) \
    $(COUNTER_RESETS_BENCH) --top $(COUNTER_RESETS_TOP) +case=$(3) > $(2) 2>&1 || status=$$?; \
  echo $$status > $(2).status; \
  python3 -c "import sys, time; print(f'{time.time() - float(sys.argv[1]):.1f}')" $$start > $(2).seconds

# $(call counter_resets_judge,log,case): the case must end with BENCH PASS and exit 0
counter_resets_judge = \
  grep "^ERROR" $(1) || true; \
  if [ "$$(cat $(1).status)" = 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then \
    echo "$(2): BENCH PASS in $$(cat $(1).seconds) s"; \
  else \
    echo "$(2): did not pass, see $(1)"; failed=1; \
  fi

# Failures that release 1.0's RTL must give, where a write to a counter has no effect
COUNTER_RESETS_RELEASE_DESIGN := design.json
COUNTER_RESETS_RELEASE_CASES := clear_at_limit fabric_reset_clear
COUNTER_RESETS_RELEASE_FAILURES_clear_at_limit := \
  "DROP_COUNT after a clear met by a drop at 65,535 at offset 5 reads 65535, 0 or 1 expected" \
  "DROP_COUNT after a clear met by a drop at 65,535 at offset 10 reads 65535, 0 or 1 expected" \
  "DROP_COUNT after a clear met by a drop at 65,535 at offset 14 reads 65535, 0 or 1 expected" \
  "DROP_COUNT at 65,535 after a clear is not 0s then 1s over the offsets: 5:65535 6:65535"
COUNTER_RESETS_RELEASE_FAILURES_fabric_reset_clear := \
  "fabric resets across the DROP_COUNT clear: 0 done and 8 not done, both expected" \
  "fabric resets across the SYMBOL_COUNT clear: 0 done and 8 not done, both expected"
COUNTER_RESETS_RELEASE_KINDS := at offset [0-9]+ reads 65535,|at 65,535 after a clear is not 0s then 1s|clear: 0 done

.PHONY: test-eco-counter-resets test-eco-counter-resets-on-release test-eco-symbol-wrap

# Rows C3, C11, C12 and C13 of revision 2's design review on revision 2's RTL, each of which must pass
test-eco-counter-resets: eco-source
	mkdir -p $(COUNTER_RESETS_DIR)
	failed=0; \
	for case in $(COUNTER_RESETS_CASES); do \
	  echo "running $$case"; \
	  log=$(COUNTER_RESETS_DIR)/$$case.log; \
	  $(call counter_resets_bench,$(ECO_DESIGN),$$log,$$case); \
	  $(call counter_resets_judge,$$log,$$case); \
	done; \
	exit $$failed

# The clear cases on release 1.0's RTL, where each must fail with the named failures and no other kind
test-eco-counter-resets-on-release:
	mkdir -p $(COUNTER_RESETS_DIR)
	$(foreach case,$(COUNTER_RESETS_RELEASE_CASES), \
	  echo "running $(case) on release 1.0's RTL"; \
	  log=$(COUNTER_RESETS_DIR)/release_$(case).log; \
	  $(call counter_resets_bench,$(COUNTER_RESETS_RELEASE_DESIGN),$$log,$(case)); \
	  if [ "$$(cat $$log.status)" = 0 ] || ! grep -q -x "BENCH FAIL" $$log; then \
	    echo "$@: $(case) did not fail on release 1.0's RTL"; exit 1; \
	  fi; \
	  test "$$(grep -c '^ERROR' $$log)" = "$$(grep -c -E '^ERROR.*($(COUNTER_RESETS_RELEASE_KINDS))' $$log)" || \
	    { grep "^ERROR" $$log; echo "$@: other failures in $(case) on release 1.0's RTL"; exit 1; }; \
	  for failure in $(COUNTER_RESETS_RELEASE_FAILURES_$(case)); do \
	    if grep -q -F "$$failure" $$log; then \
	      echo "$(case) fails on release 1.0's RTL as expected: $$failure"; \
	    else \
	      echo "$@: no failure '$$failure' in $(case) on release 1.0's RTL"; exit 1; \
	    fi; \
	  done;)

# Row C4: 65,535 symbols at the full rate, about 208 million clk cycles, run apart because it takes minutes
test-eco-symbol-wrap: eco-source
	mkdir -p $(COUNTER_RESETS_DIR)
	failed=0; \
	log=$(COUNTER_RESETS_DIR)/symbol_wrap.log; \
	echo "running symbol_wrap, progress in $$log"; \
	$(call counter_resets_bench,$(ECO_DESIGN),$$log,symbol_wrap); \
	$(call counter_resets_judge,$$log,symbol_wrap); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	echo "symbol_wrap: $${cycles:-no} clk cycles in $$(cat $$log.seconds) s"; \
	exit $$failed
