# Released layouts, rebuilt by later commits

# SHA-256 of the final DEFs of releases 1.0 to 1.5, as their release runs recorded them (runs 016, 022, 025, 029
# and 033)
RELEASE_DEF_HASHES := runs/release-1.5-defs.sha256

# A build of the commit that release 1.1 was cut from, whose GDS files the rebuilt ones must equal
RELEASE_GDS_REFERENCE ?=
GDS_COMPARE_WORK := $(BUILD)/gds_compare

.PHONY: check-release-defs check-release-gds check-release-12-gds check-release-13-gds check-release-14-gds \
  check-release-15-gds check-release-gds-selftest

check-release-defs: final-layout eco-final grade-final spare-final eco2-final compact-final
	sha256sum -c $(RELEASE_DEF_HASHES)

# GDS files equal apart from the write time that the GDS writer stamps
check-release-gds: gds eco-final
	test -n "$(RELEASE_GDS_REFERENCE)" || { echo "check-release-gds: RELEASE_GDS_REFERENCE names no build"; exit 1; }
	python3 scripts/gds_compare.py $(RELEASE_GDS_REFERENCE)/final/$(DESIGN).gds $(FINAL_GDS)
	python3 scripts/gds_compare.py $(RELEASE_GDS_REFERENCE)/eco1/final/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).gds

# The 1.2 GHz grade's GDS against a build of the commit that release 1.2 was cut from
RELEASE_12_GDS_REFERENCE ?=

check-release-12-gds: grade-final
	test -n "$(RELEASE_12_GDS_REFERENCE)" || { echo "check-release-12-gds: RELEASE_12_GDS_REFERENCE names no build"; exit 1; }
	python3 scripts/gds_compare.py $(RELEASE_12_GDS_REFERENCE)/g1200/final/$(DESIGN).gds $(GRADE_FINAL_DIR)/$(DESIGN).gds

# The spare-cell base's GDS against a build of the commit that release 1.3 was cut from
RELEASE_13_GDS_REFERENCE ?=

check-release-13-gds: spare-final
	test -n "$(RELEASE_13_GDS_REFERENCE)" || { echo "check-release-13-gds: RELEASE_13_GDS_REFERENCE names no build"; exit 1; }
	python3 scripts/gds_compare.py $(RELEASE_13_GDS_REFERENCE)/spare/final/$(DESIGN).gds $(SPARE_FINAL_DIR)/$(DESIGN).gds

# ECO 2's GDS against a build of the commit that release 1.4 was cut from
RELEASE_14_GDS_REFERENCE ?=

check-release-14-gds: eco2-final
	test -n "$(RELEASE_14_GDS_REFERENCE)" || { echo "check-release-14-gds: RELEASE_14_GDS_REFERENCE names no build"; exit 1; }
	python3 scripts/gds_compare.py $(RELEASE_14_GDS_REFERENCE)/eco2/final/$(DESIGN).gds $(ECO2_FINAL_GDS)

# The compact derivative's GDS against a build of the commit that release 1.5 was cut from
RELEASE_15_GDS_REFERENCE ?=

check-release-15-gds: compact-final
	test -n "$(RELEASE_15_GDS_REFERENCE)" || { echo "check-release-15-gds: RELEASE_15_GDS_REFERENCE names no build"; exit 1; }
	python3 scripts/gds_compare.py $(RELEASE_15_GDS_REFERENCE)/compact/final/$(DESIGN).gds $(COMPACT_FINAL_DIR)/$(DESIGN).gds

# Two files a second apart must compare equal, and a box moved by one unit must not
check-release-gds-selftest:
	klayout -b -r tests/cases/gds_compare/make_cases.py -rd out_dir=$(GDS_COMPARE_WORK)
	python3 scripts/gds_compare.py $(GDS_COMPARE_WORK)/first.gds $(GDS_COMPARE_WORK)/second.gds
	@if cmp -s $(GDS_COMPARE_WORK)/first.gds $(GDS_COMPARE_WORK)/second.gds; then \
	  echo "check-release-gds-selftest: the two writes have equal bytes, so the write times were not tried"; exit 1; \
	fi
	@if python3 scripts/gds_compare.py $(GDS_COMPARE_WORK)/first.gds $(GDS_COMPARE_WORK)/moved.gds \
	    > $(GDS_COMPARE_WORK)/moved.log; then \
	  echo "check-release-gds-selftest: the moved box passed"; exit 1; \
	fi
	@echo "check-release-gds-selftest: the moved box failed as expected: $$(grep FAIL $(GDS_COMPARE_WORK)/moved.log)"
