# Compact derivative: revision 3 laid out anew at 941 ps with spare cells in a smaller outline

COMPACT_NAME := $(DESIGN)_compact
COMPACT_BUILD := $(BUILD)/compact
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_LAYOUT_DIR := $(COMPACT_BUILD)/layout
COMPACT_FINAL_DIR := $(COMPACT_BUILD)/final
COMPACT_REPORTS_DIR := $(COMPACT_BUILD)/reports
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/$(COMPACT_NAME)

# Revision 3's sources are ECO 2's patched copy
COMPACT_DESIGN := $(ECO2_DESIGN)

# Boxes of the register file, counters and AHB slave, and of the estimator chain, in the derivative's own placement
# without dense regions (make compact-regions writes the file again)
COMPACT_REGIONS_FILE := compact/regions.txt

# The derivative's own targets for the floorplan check, the utilization check and the spare-cell check
COMPACT_LAYOUT_CHECK := --outline 212.112 132.57 --utilization 0.69 --macro-row free --empty-region 14
COMPACT_UTILIZATION := --target 0.70 --count-spares

# Make in the derivative's build folder, with its own settings after the base's
COMPACT_MAKE = $(SUBMAKE) BUILD=$(COMPACT_BUILD) DESIGN_JSON=$(COMPACT_DESIGN) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
  SIGNOFF_REPORT=$(COMPACT_SIGNOFF_DIR)/report.json SPARE_REGIONS=$(COMPACT_REGIONS_FILE) \
  SPARE_CHECK_DEF=$(COMPACT_FINAL_DIR)/$(DESIGN).def SPARE_LIST=$(COMPACT_BUILD)/spare_cells.txt \
  SPARE_FLOPS_PER_GATE=2 LAYOUT_CHECK_OPTIONS="$(COMPACT_LAYOUT_CHECK)" UTILIZATION_OPTIONS="$(COMPACT_UTILIZATION)"

.PHONY: compact-synth compact-place compact-final compact-image compact-options compact-regions compact-picture \
  compact-wiring-check compact-ci-flow compact-early compact-placed-check test-compact compact-equivalence \
  signoff-compact compact-own-checks compact-path-report compact-views compact-check-views compact-ir-map compact-ci \
  compact-feed-points

compact-synth: eco2-source
	$(COMPACT_MAKE) synth

# Placed layout and its timing summary
compact-place: compact-synth
	$(COMPACT_MAKE) timing

# Routed database, DEF and GDS
compact-final: compact-synth
	$(COMPACT_MAKE) final

compact-image: compact-final
	$(COMPACT_MAKE) final-image

# Arrangements of the macro row, each placed and routed globally in a folder of its own with the base grid of
# spare groups alone, for their density and congestion maps, worst paths and pictures
COMPACT_ROWS := spread west east
COMPACT_OPTIONS_DIR := $(COMPACT_BUILD)/options

compact-options: eco2-source
	mkdir -p $(COMPACT_OPTIONS_DIR)
	: > $(COMPACT_OPTIONS_DIR)/no_regions.txt
	for row in $(COMPACT_ROWS); do \
	  $(COMPACT_MAKE) timing image congestion-map BUILD=$(COMPACT_OPTIONS_DIR)/$$row MACRO_ROW=$$row \
	    SPARE_REGIONS=$(COMPACT_OPTIONS_DIR)/no_regions.txt > $(COMPACT_OPTIONS_DIR)/$$row.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# Dense regions of the spare grid, from the chosen arrangement's placement without them
compact-regions: compact-options
	python3 scripts/spare_regions.py --def $(COMPACT_OPTIONS_DIR)/$(firstword $(COMPACT_ROWS))/layout/8_detail_place.def \
	  $(SPARE_REGION_UNITS) --out $(COMPACT_REGIONS_FILE)

# Picture of the final layout's cells with the spare-cell groups in red
compact-picture: compact-final
	python3 scripts/spare_picture.py --def $(COMPACT_FINAL_DIR)/$(DESIGN).def \
	  $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128,\
	  --lef $(PLATFORM_DIR)/lef/$(lef).lef) --png $(COMPACT_FINAL_DIR)/spare_groups.png

# Wiring of the final layout, with no open, dead end or overlapping joint
compact-wiring-check: compact-final
	$(COMPACT_MAKE) wiring-check

# Flow checks through scan stitching, and equivalence of the scan-stitched netlist with revision 3's RTL
compact-ci-flow: compact-synth
	$(COMPACT_MAKE) ci-flow

# Early sign-off of the placed layout
compact-early: compact-synth
	$(COMPACT_MAKE) place
	signoff run signoff/$(COMPACT_NAME).toml --early $(COMPACT_LAYOUT_DIR)/8_detail_place.def -j $(CI_THREADS) \
	  --out $(COMPACT_BUILD)/early

# Floorplan check of the placed layout with its self-test, and the spare-cell check with the root-gate item and
# its self-tests
compact-placed-check: compact-synth
	$(COMPACT_MAKE) check-layout check-layout-selftest
	$(COMPACT_MAKE) spare-cells-check spare-cells-selftest spare-cells-gate-selftest spare-cells-shift-selftest \
	  SPARE_CHECK_DEF=$(COMPACT_LAYOUT_DIR)/8_detail_place.def SPARE_GATE_SOURCE=u_cdc.u_core.u_cg.u_icg

# Revision 3's bench and mutants under the derivative's configuration
test-compact: eco2-source
	signoff run signoff/$(COMPACT_NAME).toml --only lock,design,bench,mutants -j $(CI_THREADS) \
	  --out $(COMPACT_BUILD)/bench_signoff

# The derivative's chain in continuous integration, run without -j as the other chains are
compact-ci: test-compact compact-ci-flow compact-early compact-placed-check

# Every netlist of the derivative proved equal to revision 3's RTL: synthesized, scan-stitched and final
compact-equivalence: compact-final
	$(COMPACT_MAKE) equivalence-synth equivalence equivalence-final

# Sign-off of the derivative and its own checks, the floorplan check and the spare-cell check among them
COMPACT_OWN_CHECKS := $(OWN_CHECKS) spare-cells-check wiring-check check-layout

signoff-compact: compact-final
	$(COMPACT_MAKE) views-netlist
	mkdir -p $(COMPACT_REPORTS_DIR)
	status=0; \
	signoff run signoff/$(COMPACT_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(COMPACT_REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) compact-own-checks || status=1; \
	exit $$status

compact-own-checks:
	$(COMPACT_MAKE) own-checks OWN_CHECKS="$(COMPACT_OWN_CHECKS)" $$(test -f $(COMPACT_SIGNOFF_DIR)/parasitics/SS.spef && \
	  echo POWER_SPEF=$(COMPACT_SIGNOFF_DIR)/parasitics/SS.spef)

# Worst paths of the derivative's sign-off, made as the spare-cell base's
compact-path-report:
	$(SUBMAKE) spare-path-report SPARE_PATHS_DIR=$(COMPACT_REPORTS_DIR)/paths SPARE_TIMING=$(COMPACT_SIGNOFF_DIR)/timing \
	  SPARE_LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SPARE_FINAL_DIR=$(COMPACT_FINAL_DIR) SPARE_SETTINGS=$(COMPACT_SETTINGS) \
	  SPARE_SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR)

# Feed points of the drop analysis, at most 25.6 um apart along each M9 supply strap of the final layout
COMPACT_FEED := signoff/$(COMPACT_NAME).feed.toml
COMPACT_FEED_PITCH := 25.6

compact-feed-points: compact-final
	python3 scripts/feed_points.py --def $(COMPACT_FINAL_DIR)/$(DESIGN).def --pitch $(COMPACT_FEED_PITCH) \
	  --out $(COMPACT_FEED)

# Map of the static drop on each rail from the sign-off command's voltages
compact-ir-map:
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py --voltages $(COMPACT_SIGNOFF_DIR)/ir/$$net.voltage.csv --net $$net \
	    --png $(COMPACT_REPORTS_DIR)/ir_$$net.png; \
	done

# Hand-off views of the derivative, with the list of every spare cell
COMPACT_CELL_LIST := $(COMPACT_BUILD)/views/$(DESIGN)_spare_cells.txt
COMPACT_CELL_LIST_CHECK := $(COMPACT_BUILD)/views_work/spare_cells_check.txt

compact-views: compact-final
	$(COMPACT_MAKE) build-views
	rm -f $(COMPACT_CELL_LIST)
	$(COMPACT_MAKE) spare-cells-check SPARE_LIST=$(abspath $(COMPACT_CELL_LIST)) \
	  > $(COMPACT_BUILD)/views_work/spare_cells_check.log
	wc -l $(COMPACT_CELL_LIST)

# The derivative's views against its layout, and its spare-cell list against one written anew from the final layout
compact-check-views: compact-views
	$(COMPACT_MAKE) build-check-views
	rm -f $(COMPACT_CELL_LIST_CHECK)
	$(COMPACT_MAKE) spare-cells-check SPARE_LIST=$(abspath $(COMPACT_CELL_LIST_CHECK))
	cmp $(COMPACT_CELL_LIST_CHECK) $(COMPACT_CELL_LIST)
	echo "PASS  spare-cell list: $$(($$(wc -l < $(COMPACT_CELL_LIST)) - 1)) cells, equal to the final layout's"
	python3 scripts/feed_points.py --def $(COMPACT_FINAL_DIR)/$(DESIGN).def --pitch $(COMPACT_FEED_PITCH) \
	  --out $(COMPACT_BUILD)/views_work/feed_check.toml
	cmp $(COMPACT_BUILD)/views_work/feed_check.toml $(COMPACT_FEED)
	echo "PASS  feed points: $(COMPACT_FEED) equal to those of the final layout's supply pins"
