# Spare-cell base: revision 2 laid out anew at 941 ps with spare-cell groups, in release 1.1's outline and pins

SPARE_NAME := $(DESIGN)_spare
SPARE_BUILD := $(BUILD)/spare
SPARE_SETTINGS := spare/settings.tcl
SPARE_LAYOUT_DIR := $(SPARE_BUILD)/layout
SPARE_FINAL_DIR := $(SPARE_BUILD)/final
SPARE_REPORTS_DIR := $(SPARE_BUILD)/reports
SPARE_SIGNOFF_DIR := $(BUILD)/signoff/$(SPARE_NAME)

# Revision 2's sources are the ECO's patched copy
SPARE_DESIGN := $(ECO_DESIGN)

# Boxes of the register file and counters, and of the estimator chain, in release 1.1's layout
# The file is committed, so that a layout can start without release 1.1's routed layout, and make spare-regions
# writes it again.
SPARE_REGIONS_FILE := spare/regions.txt
SPARE_REGION_UNITS := --region registers=u_regs.,u_cdc.u_core.,u_ahb. --region estimator=u_angle.,u_phase.

# Make in the spare layout's build folder, with release 1.0's pins and release 1.1's margin wiring
SPARE_MAKE = $(SUBMAKE) BUILD=$(SPARE_BUILD) DESIGN_JSON=$(SPARE_DESIGN) LAYOUT_SETTINGS=$(SPARE_SETTINGS) \
  SIGNOFF_REPORT=$(SPARE_SIGNOFF_DIR)/report.json PIN_SOURCE_DEF=$(GRADE_PINS) MARGIN_WIRES=$(GRADE_MARGIN_WIRES) \
  SPARE_REGIONS=$(SPARE_REGIONS_FILE) SPARE_CHECK_DEF=$(SPARE_FINAL_DIR)/$(DESIGN).def SPARE_LIST=$(SPARE_BUILD)/spare_cells.txt

.PHONY: spare-regions spare-synth spare-place spare-final spare-image spare-picture spare-wiring-check spare-ci-flow spare-early spare-views \
  spare-check-views signoff-spare spare-own-checks test-spare spare-path-report spare-equivalence \
  spare-placed-check

# Dense regions of the spare grid, from release 1.1's final layout
spare-regions: eco-final
	python3 scripts/spare_regions.py --def $(ECO_FINAL_DIR)/$(DESIGN).def $(SPARE_REGION_UNITS) --out $(SPARE_REGIONS_FILE)

spare-synth: eco-source
	$(SPARE_MAKE) synth

# Placed layout and its timing summary
spare-place: spare-synth pins
	$(SPARE_MAKE) timing

# Routed database, DEF and GDS
spare-final: spare-synth pins grade-margin-wires
	$(SPARE_MAKE) final

spare-image: spare-final
	$(SPARE_MAKE) final-image

# Wiring of the final layout, with no open, dead end or overlapping joint, the copied margin wires' joints included
spare-wiring-check: spare-final
	$(SPARE_MAKE) wiring-check

# Picture of the final layout's cells with the spare-cell groups in red
spare-picture: spare-final
	python3 scripts/spare_picture.py --def $(SPARE_FINAL_DIR)/$(DESIGN).def \
	  $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128,\
	  --lef $(PLATFORM_DIR)/lef/$(lef).lef) --png $(SPARE_FINAL_DIR)/spare_groups.png

# Flow checks, equivalence of the scan-stitched netlist with revision 2's RTL, and the early sign-off
spare-ci-flow: spare-synth pins
	$(SPARE_MAKE) ci-flow

spare-early: spare-synth pins
	$(SPARE_MAKE) place
	signoff run signoff/$(SPARE_NAME).toml --early $(SPARE_LAYOUT_DIR)/8_detail_place.def -j $(CI_THREADS) \
	  --out $(SPARE_BUILD)/early

# Floorplan and scan targets of the placed layout, the spare-cell check on it, and the check's self-tests, which
# must fail without a channel's groups and without the counters' groups, and, on a copy with three spares taken
# into use, with one of them left out of the list or one of its pins put back on the tie net
spare-placed-check: spare-synth pins
	$(SPARE_MAKE) check-layout
	$(SPARE_MAKE) spare-cells-check spare-cells-selftest spare-cells-taken-selftest \
	  SPARE_CHECK_DEF=$(SPARE_LAYOUT_DIR)/8_detail_place.def

# Revision 2's bench under the spare layout's configuration
test-spare: eco-source
	signoff run signoff/$(SPARE_NAME).toml --only lock,design,bench -j $(CI_THREADS) --out $(SPARE_BUILD)/bench_signoff

# Every netlist of the spare layout proved equal to revision 2's RTL: synthesized, scan-stitched and final
spare-equivalence: spare-final
	$(SPARE_MAKE) equivalence-synth equivalence equivalence-final

# Sign-off of the spare layout and its own checks, the spare-cell check among them
SPARE_OWN_CHECKS := $(OWN_CHECKS) spare-cells-check wiring-check

signoff-spare: spare-final
	$(SPARE_MAKE) views-netlist
	mkdir -p $(SPARE_REPORTS_DIR)
	status=0; \
	signoff run signoff/$(SPARE_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SPARE_REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) spare-own-checks || status=1; \
	exit $$status

spare-own-checks:
	$(SPARE_MAKE) own-checks OWN_CHECKS="$(SPARE_OWN_CHECKS)" $$(test -f $(SPARE_SIGNOFF_DIR)/parasitics/SS.spef && \
	  echo POWER_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/SS.spef)

# Worst paths of the spare layout's sign-off, the 100 worst setup paths by class, and the worst paths through the
# SRAMs and into the clock gates' enables, all on sign-off's parasitics
SPARE_PATHS_DIR := $(SPARE_REPORTS_DIR)/paths
SPARE_TIMING := $(SPARE_SIGNOFF_DIR)/timing
SPARE_PATH_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) FINAL_DIR=$(SPARE_FINAL_DIR) \
  FLOW_SDC=$(FLOW_SDC) LAYOUT_SETTINGS=$(SPARE_SETTINGS)

spare-path-report:
	mkdir -p $(SPARE_PATHS_DIR)
	python3 scripts/worst_paths.py func-SS-setup=$(SPARE_TIMING)/func/SS/setup.rpt \
	  func-FF-hold=$(SPARE_TIMING)/func/FF/hold.rpt shift-SS-setup=$(SPARE_TIMING)/shift/SS/setup.rpt \
	  shift-SS-hold=$(SPARE_TIMING)/shift/SS/hold.rpt shift-FF-hold=$(SPARE_TIMING)/shift/FF/hold.rpt \
	  > $(SPARE_PATHS_DIR)/worst_paths.tsv
	$(SPARE_PATH_SESSION) PATH_STAGE=final PATH_COUNT=100 PATH_REPORT_FILE=$(SPARE_PATHS_DIR)/setup_100.rpt \
	  PATH_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/SS.spef $(LAYOUT) flow/stage_paths.tcl > $(SPARE_PATHS_DIR)/setup_100.log
	python3 scripts/worst_paths.py final=$(SPARE_PATHS_DIR)/setup_100.rpt --count 100 --unit ps --classes \
	  > $(SPARE_PATHS_DIR)/setup_100_classes.tsv
	for corner in SS FF; do \
	  $(SPARE_PATH_SESSION) PATH_CORNER=$$corner PATH_REPORT=$(SPARE_PATHS_DIR)/macro_paths_$$corner.txt \
	    PATH_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/$$corner.spef $(LAYOUT) flow/macro_paths.tcl \
	    > $(SPARE_PATHS_DIR)/macro_paths_$$corner.log; \
	done
	$(SPARE_PATH_SESSION) PATH_REPORT=$(SPARE_PATHS_DIR)/gate_paths_SS.txt \
	  PATH_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/SS.spef $(LAYOUT) flow/gate_paths.tcl > $(SPARE_PATHS_DIR)/gate_paths_SS.log
	column -t -s "$$(printf '\t')" $(SPARE_PATHS_DIR)/worst_paths.tsv
	sed -n '/^classes/,$$p' $(SPARE_PATHS_DIR)/setup_100_classes.tsv | column -t -s "$$(printf '\t')"
	grep -h -v "^#" $(SPARE_PATHS_DIR)/macro_paths_SS.txt $(SPARE_PATHS_DIR)/macro_paths_FF.txt | grep -P "^(SS|FF)\t"
	column -t -s "$$(printf '\t')" $(SPARE_PATHS_DIR)/gate_paths_SS.txt

# Hand-off views of the spare layout, with the list of every spare cell
# The check runs here, not in the spare build's own make, whose SPARE_BUILD would lie one folder deeper.
SPARE_CELL_LIST := $(SPARE_BUILD)/views/$(DESIGN)_spare_cells.txt
SPARE_CELL_LIST_CHECK := $(SPARE_BUILD)/views_work/spare_cells_check.txt

spare-views: spare-final
	$(SPARE_MAKE) build-views
	rm -f $(SPARE_CELL_LIST)
	$(SUBMAKE) spare-cells-check SPARE_CHECK_DEF=$(SPARE_FINAL_DIR)/$(DESIGN).def SPARE_LIST=$(SPARE_CELL_LIST) \
	  > $(SPARE_BUILD)/views_work/spare_cells_check.log
	wc -l $(SPARE_CELL_LIST)

# The spare layout's views against its layout, its spare-cell list against one written anew from the final
# layout, and its abstract against release 1.1's
spare-check-views: spare-views eco-views
	$(SPARE_MAKE) build-check-views
	rm -f $(SPARE_CELL_LIST_CHECK)
	$(SUBMAKE) spare-cells-check SPARE_CHECK_DEF=$(SPARE_FINAL_DIR)/$(DESIGN).def SPARE_LIST=$(SPARE_CELL_LIST_CHECK)
	cmp $(SPARE_CELL_LIST_CHECK) $(SPARE_CELL_LIST)
	echo "PASS  spare-cell list: $$(($$(wc -l < $(SPARE_CELL_LIST)) - 1)) cells, equal to the final layout's"
	$(SUBMAKE) check-lef-dropin LEF_DROPIN_CANDIDATE=$(SPARE_BUILD)/views/$(DESIGN).lef \
	  LEF_DROPIN_WORK=$(SPARE_BUILD)/lef_dropin

include spare/checks.mk
