# Drop-in check of the grade's abstract

LEF_DROPIN_REFERENCE = $(ECO_BUILD)/views/$(DESIGN).lef
LEF_DROPIN_CANDIDATE = $(GRADE_BUILD)/views/$(DESIGN).lef
LEF_DROPIN_WORK = $(GRADE_BUILD)/lef_dropin
LEF_DROPIN_CASES := tests/cases/lef_dropin_bad
# The self-test edits a small abstract of the project's own, so that it runs without a layout; LEF_DROPIN_SELFTEST_REFERENCE
# can name release 1.1's abstract instead
LEF_DROPIN_SELFTEST_REFERENCE ?= $(LEF_DROPIN_CASES)/reference.lef

.PHONY: check-lef-dropin check-lef-dropin-selftest test-margin-wires

# Hold the grade's abstract to release 1.1's
# Both views are read as they stand, so run eco-views and grade-views first. A missing view fails the check.
check-lef-dropin:
	mkdir -p $(LEF_DROPIN_WORK)
	python3 scripts/check_lef_dropin.py --reference $(LEF_DROPIN_REFERENCE) --candidate $(LEF_DROPIN_CANDIDATE) \
	  | tee $(LEF_DROPIN_WORK)/check.txt

# $(call lef_dropin_expect,case,expected line)
# Edit the reference abstract with the case's sed file, and require the check to fail on the expected line alone.
define lef_dropin_expect
	@sed -f $(LEF_DROPIN_CASES)/$(1).sed $(LEF_DROPIN_SELFTEST_REFERENCE) > $(LEF_DROPIN_WORK)/$(1).lef
	@if cmp -s $(LEF_DROPIN_SELFTEST_REFERENCE) $(LEF_DROPIN_WORK)/$(1).lef; then \
	  echo "$(1): the sed file changed nothing in $(LEF_DROPIN_SELFTEST_REFERENCE)"; exit 1; \
	elif python3 scripts/check_lef_dropin.py --reference $(LEF_DROPIN_SELFTEST_REFERENCE) \
	    --candidate $(LEF_DROPIN_WORK)/$(1).lef > $(LEF_DROPIN_WORK)/$(1).log 2>&1; then \
	  echo "$(1): the bad abstract passed (log $(LEF_DROPIN_WORK)/$(1).log)"; exit 1; \
	elif ! grep -q "^$(2)" $(LEF_DROPIN_WORK)/$(1).log || \
	    ! grep -q "^check-lef-dropin: 1 of [0-9]* comparisons failed" $(LEF_DROPIN_WORK)/$(1).log; then \
	  echo "$(1): failed, but not on '$(2)' alone (log $(LEF_DROPIN_WORK)/$(1).log)"; exit 1; \
	else \
	  echo "$(1): the bad abstract failed as expected:"; \
	  grep -E "^(FAIL|check-lef-dropin)" $(LEF_DROPIN_WORK)/$(1).log; \
	fi
endef

# Bad abstracts, with the lines that they must fail on
LEF_DROPIN_MOVED_PIN := FAIL  pins s_axis_tdata: [0-9]* pins, 1 differ, first s_axis_tdata
LEF_DROPIN_STUB_OUTSIDE := FAIL  margin obstructions M4: .*, 1 reach .* first 0.037 101.344 0.085 101.368

check-lef-dropin-selftest:
	@mkdir -p $(LEF_DROPIN_WORK)
	$(call lef_dropin_expect,moved_pin,$(LEF_DROPIN_MOVED_PIN))
	$(call lef_dropin_expect,stub_outside,$(LEF_DROPIN_STUB_OUTSIDE))

# The list of released port wiring that the grade copies into its margin (scripts/margin_wires.py)
# A small routed DEF must give the committed list, and DEFs with a statement that is not read or a connected port
# without a wire must stop the script.
MARGIN_WIRES_CASES := tests/cases/margin_wires

test-margin-wires:
	@mkdir -p $(LEF_DROPIN_WORK)
	python3 scripts/margin_wires.py --def $(MARGIN_WIRES_CASES)/good.def --out $(LEF_DROPIN_WORK)/margin_wires_good.txt
	diff $(MARGIN_WIRES_CASES)/expected.txt $(LEF_DROPIN_WORK)/margin_wires_good.txt
	@for case in bad_statement unrouted_port; do \
	  if python3 scripts/margin_wires.py --def $(MARGIN_WIRES_CASES)/$$case.def \
	      --out $(LEF_DROPIN_WORK)/margin_wires_$$case.txt > $(LEF_DROPIN_WORK)/margin_wires_$$case.log 2>&1; then \
	    echo "$$case: the bad DEF was read"; exit 1; \
	  fi; \
	  echo "$$case: stopped as expected: $$(cat $(LEF_DROPIN_WORK)/margin_wires_$$case.log)"; \
	done
