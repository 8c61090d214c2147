# Spare-cell check and its self-test

SPARE_CHECK_DEF ?= build/spare/layout/8_detail_place.def
SPARE_BUILD ?= build/spare
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

SPARE_SELFTEST_DIR = $(SPARE_BUILD)/selftest
SPARE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARE_CHECK = python3 scripts/check_spare_cells.py $(addprefix --lef ,$(SPARE_LEFS)) --mix spare/mix.txt \
  --eco1 spare/eco1_map.txt
SPARE_REMOVE = python3 tests/cases/spare_cells/remove_groups.py $(addprefix --lef ,$(SPARE_LEFS)) \
  --mix spare/mix.txt --def $(SPARE_CHECK_DEF)

.PHONY: spare-cells-check spare-cells-selftest

# Check the groups and write the spare-cell list
SPARE_LIST ?= $(SPARE_BUILD)/spare_cells.txt

spare-cells-check:
	@echo "spare-cells-check: spare-cell groups of $(SPARE_CHECK_DEF)"
	mkdir -p $(dir $(SPARE_LIST))
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --list $(SPARE_LIST)

# $(call spare_expect_failure,copy,quoted items that must fail)
define spare_expect_failure
	@echo 'spare-cells-selftest: checking $(1).def, which must fail on $(2)'
	$(SPARE_CHECK) --def $(SPARE_SELFTEST_DIR)/$(1).def > $(SPARE_SELFTEST_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "spare-cells-selftest: $(1).def passed (log $(SPARE_SELFTEST_DIR)/$(1).log)"; exit 1; \
	fi; \
	for item in $(2); do \
	  if ! grep -q "^FAIL  $$item:" $(SPARE_SELFTEST_DIR)/$(1).log; then \
	    echo "spare-cells-selftest: $(1).def failed, but not on $$item (log $(SPARE_SELFTEST_DIR)/$(1).log)"; exit 1; \
	  fi; \
	done; \
	grep "^FAIL  " $(SPARE_SELFTEST_DIR)/$(1).log | sed "s/^/$(1).def: /"
endef

# Remove groups from a good layout and see the check fail where they were needed
spare-cells-selftest:
	@echo "spare-cells-selftest: removing groups from $(SPARE_CHECK_DEF) into $(SPARE_SELFTEST_DIR)"
	mkdir -p $(SPARE_SELFTEST_DIR)
	$(SPARE_REMOVE) --remove channel --out $(SPARE_SELFTEST_DIR)/channel.def
	$(SPARE_REMOVE) --remove counters --out $(SPARE_SELFTEST_DIR)/counters.def
	$(call spare_expect_failure,channel,reach)
	$(call spare_expect_failure,counters,"dense reach" "ECO 1 mapping")
	@echo "spare-cells-selftest: both copies failed as expected"
