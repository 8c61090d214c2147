# Waiting write across a fabric reset, on revision 3 with and without its fixes

WAITING_WRITE_DIR := $(LOWPOWER_BUILD)/waiting_write
WAITING_WRITE_TOP := pnc_tb_waiting_write
WAITING_WRITE_BENCH := tb/pnc_tb_ahb_monitor.sv tb/$(WAITING_WRITE_TOP).sv
WAITING_WRITE_CASES := table_zero table_pattern drop_flags

# Clock phases of the sweep, each of which must show the failure on revision 3's RTL
WAITING_WRITE_PHASES := 8

# $(call waiting_write_run,design description,log,case): one case on that RTL, its exit code kept in the log's
# .status and its run time in the log's .seconds
waiting_write_run = status=0; start=$$(date +%s.%N); \
  $(SIMULATE) $(SIMULATE_OPTIONS) $(RTL_CELL_MODELS) $(SRAM_MODEL) $(call counter_resets_rtl,$(1)) \
    $(WAITING_WRITE_BENCH) --top $(WAITING_WRITE_TOP) +case=$(3) +phases=$(WAITING_WRITE_PHASES) > $(2) 2>&1 || status=$$?; \
  echo $$status > $(2).status; \
  python3 -c "import sys, time; print(f'{time.time() - float(sys.argv[1]):.1f}')" $$start > $(2).seconds

# Failures that revision 3's RTL must give, one a clock phase, where the write takes the master's reset value
WAITING_WRITE_DEFECT_table_zero := entry 11 reads 01010101 02020202 03030303 00000000 after its write ended \
  ABANDONED, hresetn fell between W+2 and W+3 at phase
WAITING_WRITE_DEFECT_table_pattern := entry 11 reads 01010101 02020202 03030303 5a5a5a5a after its write ended \
  ABANDONED, hresetn fell between W+2 and W+3 at phase
WAITING_WRITE_DEFECT_drop_flags := DROP_FLAGS reads 0x00000000 after its write of 0 ended ABANDONED, \
  hresetn fell between W+2 and W+3 at phase

.PHONY: test-waiting-write test-waiting-write-on-revision3

# Every case on the fixed RTL, each of which must pass
test-waiting-write: lowpower-source
	mkdir -p $(WAITING_WRITE_DIR)
	failed=0; \
	for case in $(WAITING_WRITE_CASES); do \
	  echo "running $$case"; \
	  log=$(WAITING_WRITE_DIR)/$$case.log; \
	  $(call waiting_write_run,$(LOWPOWER_DESIGN),$$log,$$case); \
	  $(call counter_resets_judge,$$log,$$case); \
	done; \
	exit $$failed

# Every case on revision 3's RTL, where each must fail at every clock phase with its named failure and no other
test-waiting-write-on-revision3: eco2-source
	mkdir -p $(WAITING_WRITE_DIR)
	$(foreach case,$(WAITING_WRITE_CASES), \
	  echo "running $(case) on revision 3's RTL"; \
	  log=$(WAITING_WRITE_DIR)/revision3_$(case).log; \
	  $(call waiting_write_run,$(ECO2_DESIGN),$$log,$(case)); \
	  if [ "$$(cat $$log.status)" = 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH FAIL" ]; then \
	    echo "$@: $(case) did not fail on revision 3's RTL"; exit 1; \
	  fi; \
	  defect="$(strip $(WAITING_WRITE_DEFECT_$(case)))"; \
	  test "$$(grep -c '^ERROR' $$log)" = $(WAITING_WRITE_PHASES) && \
	    test "$$(grep '^ERROR' $$log | grep -c -F "$$defect")" = $(WAITING_WRITE_PHASES) || \
	    { grep "^ERROR" $$log; echo "$@: other failures in $(case) on revision 3's RTL"; exit 1; }; \
	  for phase in $$(seq 0 $$(( $(WAITING_WRITE_PHASES) - 1 ))); do \
	    if ! grep -q -F "$$defect $$phase," $$log; then \
	      echo "$@: no failure '$$defect $$phase,' in $(case) on revision 3's RTL"; exit 1; \
	    fi; \
	  done; \
	  echo "$(case) fails on revision 3's RTL as expected: $$defect 0 to $$(( $(WAITING_WRITE_PHASES) - 1 ))";)
