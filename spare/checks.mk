# Spare-cell check and its self-test

SPARE_CHECK_DEF ?= build/spare/layout/8_detail_place.def
SPARE_BUILD ?= build/spare
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

SPARE_SELFTEST_DIR = $(SPARE_BUILD)/selftest
SPARE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# A layout built with a least count of spare flops behind each root clock gate is judged on it too
SPARE_FLOPS_PER_GATE ?=
SPARE_CHECK = python3 scripts/check_spare_cells.py $(addprefix --lef ,$(SPARE_LEFS)) --mix spare/mix.txt \
  --eco1 spare/eco1_map.txt$(if $(SPARE_FLOPS_PER_GATE), --flops-per-root-gate $(SPARE_FLOPS_PER_GATE))
SPARE_REMOVE = python3 tests/cases/spare_cells/remove_groups.py $(addprefix --lef ,$(SPARE_LEFS)) \
  --mix spare/mix.txt --def $(SPARE_CHECK_DEF)

.PHONY: spare-cells-check spare-cells-selftest spare-cells-used-selftest spare-cells-taken-selftest \
  spare-cells-shift-selftest \
  spare-cells-gate-selftest

# Check the groups and write the spare-cell list, with the spares in use after a metal-only change if given
SPARE_LIST ?= $(SPARE_BUILD)/spare_cells.txt
SPARE_USED ?=

spare-cells-check:
	@echo "spare-cells-check: spare-cell groups of $(SPARE_CHECK_DEF)$(if $(SPARE_USED), with the spares in $(SPARE_USED))"
	mkdir -p $(dir $(SPARE_LIST))
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --list $(SPARE_LIST) $(if $(SPARE_USED),--used $(SPARE_USED))

# $(call spare_check_fails,copy,check options,quoted items that must fail)
define spare_check_fails
	@echo '$@: checking $(1), which must fail on $(3)'
	$(SPARE_CHECK) $(2) > $(SPARE_SELFTEST_DIR)/$(basename $(1)).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$@: $(1) passed (log $(SPARE_SELFTEST_DIR)/$(basename $(1)).log)"; exit 1; \
	fi; \
	for item in $(3); do \
	  if ! grep -q "^FAIL  $$item:" $(SPARE_SELFTEST_DIR)/$(basename $(1)).log; then \
	    echo "$@: $(1) failed, but not on $$item (log $(SPARE_SELFTEST_DIR)/$(basename $(1)).log)"; exit 1; \
	  fi; \
	done; \
	grep "^FAIL  " $(SPARE_SELFTEST_DIR)/$(basename $(1)).log | sed "s/^/$(1): /"
endef

# $(call spare_expect_failure,copy,quoted items that must fail)
spare_expect_failure = $(call spare_check_fails,$(1).def,--def $(SPARE_SELFTEST_DIR)/$(1).def,$(2))

# Remove groups from a good layout and see the check fail where they were needed
spare-cells-selftest:
	@echo "spare-cells-selftest: removing groups from $(SPARE_CHECK_DEF) into $(SPARE_SELFTEST_DIR)"
	mkdir -p $(SPARE_SELFTEST_DIR)
	$(SPARE_REMOVE) --remove channel --out $(SPARE_SELFTEST_DIR)/channel.def
	$(SPARE_REMOVE) --remove counters --out $(SPARE_SELFTEST_DIR)/counters.def
	$(call spare_expect_failure,channel,reach)
	$(call spare_expect_failure,counters,"dense reach" "ECO 1 mapping")
	@echo "spare-cells-selftest: both copies failed as expected"

# Leave a used spare out of a metal-only change's list, and put one listed pin back on its tie net; each copy must
# fail where the good pair passes
SPARE_USED_DEF ?= $(SPARE_CHECK_DEF)
SPARE_USED_COPY = python3 tests/cases/spare_cells/used_spares.py --used $(SPARE_USED)
SPARE_UNLISTED = $(SPARE_SELFTEST_DIR)/used_unlisted.tsv
SPARE_RETIED = $(SPARE_SELFTEST_DIR)/used_retied.def

spare-cells-used-selftest:
	@test -n "$(SPARE_USED)" || { echo "spare-cells-used-selftest: give the list of spares in use as SPARE_USED"; exit 1; }
	@echo "spare-cells-used-selftest: copies of $(SPARE_USED) and $(SPARE_USED_DEF) into $(SPARE_SELFTEST_DIR)"
	mkdir -p $(SPARE_SELFTEST_DIR)
	$(SPARE_CHECK) --def $(SPARE_USED_DEF) --used $(SPARE_USED) > $(SPARE_SELFTEST_DIR)/used.log 2>&1 || \
	  { echo "spare-cells-used-selftest: the good pair fails (log $(SPARE_SELFTEST_DIR)/used.log)"; exit 1; }
	grep "^PASS  used spares:" $(SPARE_SELFTEST_DIR)/used.log
	$(SPARE_USED_COPY) --case unlisted --out $(SPARE_UNLISTED)
	$(SPARE_USED_COPY) --case retied --def $(SPARE_USED_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --mix spare/mix.txt \
	  --out $(SPARE_RETIED)
	$(call spare_check_fails,used_unlisted.tsv,--def $(SPARE_USED_DEF) --used $(SPARE_UNLISTED),ties "used spares")
	$(call spare_check_fails,used_retied.def,--def $(SPARE_RETIED) --used $(SPARE_USED),ties "used spares")
	@echo "spare-cells-used-selftest: both copies failed as expected"

# The used-spares self-test on a copy of a base without a metal-only change, in which three spares of one group
# are taken into use
SPARE_TAKEN_DEF = $(SPARE_SELFTEST_DIR)/used_taken.def
SPARE_TAKEN_LIST = $(SPARE_SELFTEST_DIR)/used_taken.tsv

spare-cells-taken-selftest:
	mkdir -p $(SPARE_SELFTEST_DIR)
	python3 tests/cases/spare_cells/used_spares.py --case taken --def $(SPARE_CHECK_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --mix spare/mix.txt --used $(SPARE_TAKEN_LIST) --out $(SPARE_TAKEN_DEF)
	$(MAKE) --no-print-directory spare-cells-used-selftest SPARE_USED=$(SPARE_TAKEN_LIST) SPARE_USED_DEF=$(SPARE_TAKEN_DEF)

# Move the spare flops of one root clock gate onto another gate of its domain
# The copy must fail on the count at that gate, which the good layout passes, at no other gate that the good
# layout passes, and on no other item that the good layout passes. The released base is built without a least
# count, so its good layout may already fall short at other gates.
SPARE_GATE_DEF ?= $(SPARE_CHECK_DEF)
# The root gate to empty, or empty for the one with the fewest spare flops that still has enough
SPARE_GATE_SOURCE ?=
SPARE_GATE_LOG = $(SPARE_SELFTEST_DIR)/gate_moved.txt

spare-cells-gate-selftest: SPARE_FLOPS_PER_GATE := $(or $(SPARE_FLOPS_PER_GATE),2)
spare-cells-gate-selftest:
	@echo "spare-cells-gate-selftest: moving the spare flops of one root clock gate of $(SPARE_GATE_DEF)" \
	  "into $(SPARE_SELFTEST_DIR)"
	mkdir -p $(SPARE_SELFTEST_DIR)
	$(SPARE_CHECK) --def $(SPARE_GATE_DEF) > $(SPARE_SELFTEST_DIR)/gate_good.log 2>&1 || true
	grep "^[A-Z]*  spare flops per root gate:" $(SPARE_SELFTEST_DIR)/gate_good.log
	python3 tests/cases/spare_cells/gate_flops.py --def $(SPARE_GATE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --mix spare/mix.txt --flops-per-root-gate $(SPARE_FLOPS_PER_GATE) --out $(SPARE_SELFTEST_DIR)/gate_moved.def \
	  $(if $(SPARE_GATE_SOURCE),--gate $(SPARE_GATE_SOURCE)) > $(SPARE_GATE_LOG)
	cat $(SPARE_GATE_LOG)
	$(call spare_expect_failure,gate_moved,"spare flops per root gate")
	@gate=$$(sed -n 's/^emptied //p' $(SPARE_GATE_LOG)); \
	if grep -qF "      $$gate (" $(SPARE_SELFTEST_DIR)/gate_good.log; then \
	  echo "$@: $$gate is short in the good layout already"; exit 1; \
	fi; \
	if ! grep -qF "      $$gate (" $(SPARE_SELFTEST_DIR)/gate_moved.log; then \
	  echo "$@: the check names no shortage at $$gate (log $(SPARE_SELFTEST_DIR)/gate_moved.log)"; exit 1; \
	fi; \
	short='s/^      \([^ ]*\) ([a-z]*): [0-9]* spare flops*$$/\1/p'; \
	if [ "$$(sed -n "$$short" $(SPARE_SELFTEST_DIR)/gate_good.log | sort)" != \
	     "$$(sed -n "$$short" $(SPARE_SELFTEST_DIR)/gate_moved.log | grep -vxF "$$gate" | sort)" ]; then \
	  echo "$@: the copy is short at other gates than the good layout"; exit 1; \
	fi; \
	grep "^FAIL  " $(SPARE_SELFTEST_DIR)/gate_moved.log | sed -e 's/^FAIL  //' -e 's/:.*//' | while read -r item; do \
	  if [ "$$item" != "spare flops per root gate" ] && \
	     ! grep -q "^FAIL  $$item:" $(SPARE_SELFTEST_DIR)/gate_good.log; then \
	    echo "$@: the copy also fails on $$item, which the good layout passes"; exit 1; \
	  fi; \
	done || exit 1; \
	grep -F "      $$gate (" $(SPARE_SELFTEST_DIR)/gate_moved.log
	@echo "spare-cells-gate-selftest: the copy failed at the emptied gate only"

# Move the spare flops of a root gate behind a gate that is closed in scan shift, such as the table's SRAM gate;
# the copy must fail on the flops' clocks, because they could not shift
SPARE_SHIFT_TARGET ?= u_tapgen.u_table.u_cg.u_icg

spare-cells-shift-selftest: SPARE_FLOPS_PER_GATE := $(or $(SPARE_FLOPS_PER_GATE),2)
spare-cells-shift-selftest:
	mkdir -p $(SPARE_SELFTEST_DIR)
	python3 tests/cases/spare_cells/gate_flops.py --def $(SPARE_GATE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --mix spare/mix.txt --flops-per-root-gate $(SPARE_FLOPS_PER_GATE) --out $(SPARE_SELFTEST_DIR)/gate_closed.def \
	  $(if $(SPARE_GATE_SOURCE),--gate $(SPARE_GATE_SOURCE)) --target $(SPARE_SHIFT_TARGET)
	$(call spare_expect_failure,gate_closed,"spare flop clocks")
	@echo "spare-cells-shift-selftest: the copy failed on the spare flops behind $(SPARE_SHIFT_TARGET)"
