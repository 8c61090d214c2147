# Low-power build: release 1.5 laid out again with less standard-cell power, as a drop-in for it

LOWPOWER_NAME := $(DESIGN)_lowpower
LOWPOWER_BUILD := $(BUILD)/lowpower
LOWPOWER_SETTINGS := lowpower/settings.tcl
LOWPOWER_LAYOUT_DIR := $(LOWPOWER_BUILD)/layout
LOWPOWER_FINAL_DIR := $(LOWPOWER_BUILD)/final
LOWPOWER_REPORTS_DIR := $(LOWPOWER_BUILD)/reports
LOWPOWER_SIGNOFF_DIR := $(BUILD)/signoff/$(LOWPOWER_NAME)

# Revision 3's sources, ECO 2's patched copy, with the fixes of the waiting write's data and the table's enable in
# shift
LOWPOWER_SOURCE := $(LOWPOWER_BUILD)/source
LOWPOWER_PATCH := eco/revision3_fixes.patch
LOWPOWER_DESIGN := $(LOWPOWER_BUILD)/design.json

# Boxes of the register file, counters and AHB slave, and of the estimator chain, in a placement with the build's
# own settings and without dense regions (make lowpower-regions writes the file again)
LOWPOWER_REGIONS_FILE := lowpower/regions.txt

# Targets of the floorplan, utilization and power checks
# The floorplan check reads settings files as text, so it is given the compact derivative's, which the build's own
# settings file sources.
LOWPOWER_LAYOUT_CHECK := --settings $(COMPACT_SETTINGS) $(COMPACT_LAYOUT_CHECK)
# The power-weighted netlist (54,985 cells, 8,624 um2 after scan replacement) and its 182 spare groups fill the
# locked outline to 69.8% without the spare cells and 71.1% with them, where release 1.5's filled it to 70.0%.
LOWPOWER_UTILIZATION := --target 0.71 --count-spares
# The power targets are this build's alone: full load at most 8% under release 1.5's 15.309 mW, and leakage at
# most release 1.5's.
LOWPOWER_LOAD_MAX_MW := 14.08
LOWPOWER_LEAKAGE_MAX_MW := 0.394
LOWPOWER_POWER_TARGETS := --load-max-mw $(LOWPOWER_LOAD_MAX_MW) --leakage-max-mw $(LOWPOWER_LEAKAGE_MAX_MW)

# Synthesis weighs power against area, 1% of power for 2% of area, by the switching of the workload's ports
LOWPOWER_POWER_WEIGHT := 2
LOWPOWER_ACTIVITY_DIR := $(LOWPOWER_BUILD)/activity
LOWPOWER_ACTIVITY := $(LOWPOWER_ACTIVITY_DIR)/workload.vcd

# Release 1.5's pins, which the build keeps as a drop-in, and its port wiring in the die margin
LOWPOWER_PINS := $(COMPACT_LAYOUT_DIR)/3_pins.def
LOWPOWER_MARGIN_WIRES := $(LOWPOWER_BUILD)/margin_wires.txt

# Make in the build's folder, with its own settings after the base's
LOWPOWER_MAKE = $(SUBMAKE) BUILD=$(LOWPOWER_BUILD) DESIGN_JSON=$(LOWPOWER_DESIGN) LAYOUT_SETTINGS=$(LOWPOWER_SETTINGS) \
  SIGNOFF_REPORT=$(LOWPOWER_SIGNOFF_DIR)/report.json SPARE_REGIONS=$(LOWPOWER_REGIONS_FILE) \
  SPARE_CHECK_DEF=$(LOWPOWER_FINAL_DIR)/$(DESIGN).def SPARE_LIST=$(LOWPOWER_BUILD)/spare_cells.txt \
  SPARE_FLOPS_PER_GATE=2 LAYOUT_CHECK_OPTIONS="$(LOWPOWER_LAYOUT_CHECK)" UTILIZATION_OPTIONS="$(LOWPOWER_UTILIZATION)" \
  POWER_TARGET_OPTIONS="$(LOWPOWER_POWER_TARGETS)" SCAN_CHECK_OPTIONS=--sram-idle SYNTH_POWER_WEIGHT=$(LOWPOWER_POWER_WEIGHT) \
  SYNTH_ACTIVITY=$(LOWPOWER_ACTIVITY) PIN_SOURCE_DEF=$(LOWPOWER_PINS) MARGIN_WIRES=$(LOWPOWER_MARGIN_WIRES) \
  LAYOUT_SETTINGS_INPUTS="$(COMPACT_SETTINGS) $(POWER_TEST_HOOK) $(LOWPOWER_ACTIVITY)"

.PHONY: lowpower-source lowpower-scan-sram-selftest lowpower-pins-check lowpower-pins-selftest lowpower-activity lowpower-pin-source lowpower-margin-wires lowpower-synth lowpower-place lowpower-final lowpower-image lowpower-regions lowpower-picture \
  lowpower-wiring-check lowpower-ci-flow lowpower-early lowpower-placed-check test-lowpower lowpower-equivalence \
  signoff-lowpower lowpower-own-checks lowpower-path-report lowpower-views lowpower-check-views lowpower-ir-map \
  lowpower-ci lowpower-power-breakdown

# Copy revision 3's sources and apply the fixes
lowpower-source: eco2-source
	mkdir -p $(LOWPOWER_BUILD)
	rm -rf $(LOWPOWER_SOURCE).new
	cp -a $(ECO2_SOURCE) $(LOWPOWER_SOURCE).new
	patch -p1 -s -d $(LOWPOWER_SOURCE).new < $(LOWPOWER_PATCH)
	if diff -r -q $(LOWPOWER_SOURCE) $(LOWPOWER_SOURCE).new > /dev/null 2>&1; then \
	  rm -rf $(LOWPOWER_SOURCE).new; \
	else \
	  rm -rf $(LOWPOWER_SOURCE) && mv $(LOWPOWER_SOURCE).new $(LOWPOWER_SOURCE); \
	fi
	python3 eco/design_paths.py $(LOWPOWER_SOURCE)/design.json $(LOWPOWER_SOURCE) > $(LOWPOWER_DESIGN).new
	if cmp -s $(LOWPOWER_DESIGN) $(LOWPOWER_DESIGN).new; then rm $(LOWPOWER_DESIGN).new; else mv $(LOWPOWER_DESIGN).new $(LOWPOWER_DESIGN); fi

lowpower-synth: lowpower-activity lowpower-pin-source
	$(LOWPOWER_MAKE) synth

# Release 1.5's pins, from the compact derivative's pin stage
lowpower-pin-source: compact-synth
	$(COMPACT_MAKE) pins

# Release 1.5's port wiring, one path element a line
lowpower-margin-wires: compact-final
	mkdir -p $(LOWPOWER_BUILD)
	$(STAGE) --name lowpower-margin-wires --inputs scripts/margin_wires.py $(COMPACT_FINAL_DIR)/$(DESIGN).def \
	  --outputs $(LOWPOWER_MARGIN_WIRES) -- \
	  python3 scripts/margin_wires.py --def $(COMPACT_FINAL_DIR)/$(DESIGN).def --out $(LOWPOWER_MARGIN_WIRES)

# Placed layout and its timing summary
lowpower-place: lowpower-synth
	$(LOWPOWER_MAKE) timing

# Routed database, DEF and GDS
lowpower-final: lowpower-synth lowpower-margin-wires
	$(LOWPOWER_MAKE) final

lowpower-image: lowpower-final
	$(LOWPOWER_MAKE) final-image

# Dense regions of the spare grid, from a placement with the build's settings and the base grid alone
LOWPOWER_REGIONS_DIR := $(LOWPOWER_BUILD)/regions

lowpower-regions: lowpower-activity lowpower-pin-source
	mkdir -p $(LOWPOWER_REGIONS_DIR)
	: > $(LOWPOWER_REGIONS_DIR)/no_regions.txt
	$(LOWPOWER_MAKE) timing BUILD=$(LOWPOWER_REGIONS_DIR) SPARE_REGIONS=$(LOWPOWER_REGIONS_DIR)/no_regions.txt
	python3 scripts/spare_regions.py --def $(LOWPOWER_REGIONS_DIR)/layout/8_detail_place.def $(SPARE_REGION_UNITS) \
	  --out $(LOWPOWER_REGIONS_FILE)

# Picture of the final layout's cells with the spare-cell groups in red
lowpower-picture: lowpower-final
	python3 scripts/spare_picture.py --def $(LOWPOWER_FINAL_DIR)/$(DESIGN).def \
	  $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128,\
	  --lef $(PLATFORM_DIR)/lef/$(lef).lef) --png $(LOWPOWER_FINAL_DIR)/spare_groups.png

# Wiring of the final layout, with no open, dead end or overlapping joint
lowpower-wiring-check: lowpower-final
	$(LOWPOWER_MAKE) wiring-check

# Flow checks through scan stitching, and equivalence of the scan-stitched netlist with revision 3's RTL
lowpower-ci-flow: lowpower-synth
	$(LOWPOWER_MAKE) ci-flow

# Early sign-off of the placed layout
lowpower-early: lowpower-synth
	$(LOWPOWER_MAKE) place
	signoff run signoff/$(LOWPOWER_NAME).toml --early $(LOWPOWER_LAYOUT_DIR)/8_detail_place.def -j $(CI_THREADS) \
	  --out $(LOWPOWER_BUILD)/early

# Floorplan check of the placed layout, its pins against release 1.5's, and the spare-cell check with the
# root-gate item
lowpower-placed-check: lowpower-synth
	$(LOWPOWER_MAKE) check-layout
	$(SUBMAKE) lowpower-pins-check lowpower-pins-selftest
	$(LOWPOWER_MAKE) spare-cells-check SPARE_CHECK_DEF=$(LOWPOWER_LAYOUT_DIR)/8_detail_place.def

# Signal pins of a DEF, a line each and sorted
define signal_pins
awk '/^PINS/ { inside = 1; next } /^END PINS/ { inside = 0 } inside { pin = pin $$0 } \
  inside && /;[ ]*$$/ { if (pin ~ /USE SIGNAL/) { gsub(/[ ]+/, " ", pin); print pin } pin = "" }' $(1) | sort
endef

# Every signal pin of a layout equal to release 1.5's, with a self-test on release 1.0's pins, which must differ
LOWPOWER_PINS_DEF ?= $(LOWPOWER_LAYOUT_DIR)/8_detail_place.def

lowpower-pins-check:
	$(call signal_pins,$(LOWPOWER_PINS)) > $(LOWPOWER_BUILD)/pins_release15.txt
	$(call signal_pins,$(LOWPOWER_PINS_DEF)) > $(LOWPOWER_BUILD)/pins_layout.txt
	test -s $(LOWPOWER_BUILD)/pins_release15.txt
	cmp $(LOWPOWER_BUILD)/pins_release15.txt $(LOWPOWER_BUILD)/pins_layout.txt
	echo "PASS  pins: $$(wc -l < $(LOWPOWER_BUILD)/pins_layout.txt) signal pins of $(LOWPOWER_PINS_DEF) equal to release 1.5's"

lowpower-pins-selftest: pins
	$(call signal_pins,$(LAYOUT_DIR)/3_pins.def) > $(LOWPOWER_BUILD)/pins_release10.txt
	@if cmp -s $(LOWPOWER_BUILD)/pins_release15.txt $(LOWPOWER_BUILD)/pins_release10.txt; then \
	  echo "lowpower-pins-selftest: release 1.0's pins passed as release 1.5's"; exit 1; \
	fi
	@echo "lowpower-pins-selftest: release 1.0's pins differ from release 1.5's as expected"

# Revision 3's bench and mutants under the build's configuration
test-lowpower: lowpower-source
	signoff run signoff/$(LOWPOWER_NAME).toml --only lock,design,bench,mutants -j $(CI_THREADS) \
	  --out $(LOWPOWER_BUILD)/bench_signoff

# The build's chain in continuous integration, with the fixes' tests on revision 3 with and without them
lowpower-ci: test-lowpower test-waiting-write test-waiting-write-on-revision3 check-scan-sram-selftest lowpower-ci-flow \
  lowpower-early lowpower-placed-check

# Every netlist of the build proved equal to revision 3's RTL: synthesized, scan-stitched and final
lowpower-equivalence: lowpower-final
	$(LOWPOWER_MAKE) equivalence-synth equivalence equivalence-final

# Sign-off of the build and its own checks, the power targets among them, with the power targets' self-test on
# release 1.5's layout
signoff-lowpower: lowpower-final
	$(LOWPOWER_MAKE) views-netlist
	mkdir -p $(LOWPOWER_REPORTS_DIR)
	status=0; \
	signoff run signoff/$(LOWPOWER_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(LOWPOWER_REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) lowpower-own-checks || status=1; \
	$(SUBMAKE) lowpower-pins-check LOWPOWER_PINS_DEF=$(LOWPOWER_FINAL_DIR)/$(DESIGN).def || status=1; \
	$(SUBMAKE) check-power-target-selftest || status=1; \
	$(SUBMAKE) lowpower-scan-sram-selftest || status=1; \
	exit $$status

# The scan check's SRAM item on release 1.5's netlist, whose table macro is enabled in shift
lowpower-scan-sram-selftest: compact-final
	$(COMPACT_MAKE) views-netlist
	$(SUBMAKE) check-scan-sram-selftest SCAN_SRAM_SELFTEST_NETLIST=$(COMPACT_BUILD)/views/$(DESIGN).v \
	  SCAN_SRAM_SELFTEST_CHAINS=$(COMPACT_LAYOUT_DIR)/scan_chains.txt SELFTEST_DIR=$(LOWPOWER_BUILD)/selftests

lowpower-own-checks:
	$(LOWPOWER_MAKE) own-checks OWN_CHECKS="$(COMPACT_OWN_CHECKS)" $$(test -f $(LOWPOWER_SIGNOFF_DIR)/parasitics/SS.spef && \
	  echo POWER_SPEF=$(LOWPOWER_SIGNOFF_DIR)/parasitics/SS.spef)

# Worst paths of the build's sign-off
lowpower-path-report:
	$(SUBMAKE) spare-path-report SPARE_PATHS_DIR=$(LOWPOWER_REPORTS_DIR)/paths SPARE_TIMING=$(LOWPOWER_SIGNOFF_DIR)/timing \
	  SPARE_LAYOUT_DIR=$(LOWPOWER_LAYOUT_DIR) SPARE_FINAL_DIR=$(LOWPOWER_FINAL_DIR) SPARE_SETTINGS=$(LOWPOWER_SETTINGS) \
	  SPARE_SIGNOFF_DIR=$(LOWPOWER_SIGNOFF_DIR)

# Power of the final layout by group, unit and kind of cell, from the power check's activity and sign-off's
# parasitics
lowpower-power-breakdown:
	$(SUBMAKE) power-breakdown BREAKDOWN_BUILD=$(LOWPOWER_BUILD) BREAKDOWN_CONFIG=$(LOWPOWER_NAME)

# Map of the static drop on each rail from the sign-off command's voltages
lowpower-ir-map:
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py --voltages $(LOWPOWER_SIGNOFF_DIR)/ir/$$net.voltage.csv --net $$net \
	    --png $(LOWPOWER_REPORTS_DIR)/ir_$$net.png; \
	done

# Hand-off views of the build, with the list of every spare cell
LOWPOWER_CELL_LIST := $(LOWPOWER_BUILD)/views/$(DESIGN)_spare_cells.txt
LOWPOWER_CELL_LIST_CHECK := $(LOWPOWER_BUILD)/views_work/spare_cells_check.txt

lowpower-views: lowpower-final
	$(LOWPOWER_MAKE) build-views
	rm -f $(LOWPOWER_CELL_LIST)
	$(LOWPOWER_MAKE) spare-cells-check SPARE_LIST=$(abspath $(LOWPOWER_CELL_LIST)) \
	  > $(LOWPOWER_BUILD)/views_work/spare_cells_check.log
	wc -l $(LOWPOWER_CELL_LIST)

# The build's views against its layout, its spare-cell list against one written anew, and release 1.5's abstract
# and feed points against the build's, since the chip keeps release 1.5's floorplan and grid
lowpower-check-views: lowpower-views compact-views
	$(LOWPOWER_MAKE) build-check-views
	rm -f $(LOWPOWER_CELL_LIST_CHECK)
	$(LOWPOWER_MAKE) spare-cells-check SPARE_LIST=$(abspath $(LOWPOWER_CELL_LIST_CHECK))
	cmp $(LOWPOWER_CELL_LIST_CHECK) $(LOWPOWER_CELL_LIST)
	echo "PASS  spare-cell list: $$(($$(wc -l < $(LOWPOWER_CELL_LIST)) - 1)) cells, equal to the final layout's"
	$(SUBMAKE) check-lef-dropin LEF_DROPIN_REFERENCE=$(COMPACT_BUILD)/views/$(DESIGN).lef \
	  LEF_DROPIN_CANDIDATE=$(LOWPOWER_BUILD)/views/$(DESIGN).lef LEF_DROPIN_WORK=$(LOWPOWER_BUILD)/lef_dropin
	$(SUBMAKE) check-lef-dropin LEF_DROPIN_REFERENCE=$(LOWPOWER_BUILD)/views/$(DESIGN).lef \
	  LEF_DROPIN_CANDIDATE=$(COMPACT_BUILD)/views/$(DESIGN).lef LEF_DROPIN_WORK=$(LOWPOWER_BUILD)/lef_dropin_back
	python3 scripts/feed_points.py --def $(LOWPOWER_FINAL_DIR)/$(DESIGN).def --pitch $(COMPACT_FEED_PITCH) \
	  --out $(LOWPOWER_BUILD)/views_work/feed_check.toml
	cmp $(LOWPOWER_BUILD)/views_work/feed_check.toml $(COMPACT_FEED)
	echo "PASS  feed points: release 1.5's $(COMPACT_FEED) equal to those of the final layout's supply pins"

# Trial figures of the routed layout: sign-off's timing at every corner with its parasitics, then the power check
# on those parasitics, in a folder of the trial's own
LOWPOWER_TRIAL_DIR := $(LOWPOWER_BUILD)/trial

lowpower-trial: lowpower-final
	$(LOWPOWER_MAKE) views-netlist
	signoff run signoff/$(LOWPOWER_NAME).toml -D build=$(LOWPOWER_BUILD) -D design_json=$(LOWPOWER_DESIGN) --only slack,clocks -j 6 \
	  --out $(LOWPOWER_TRIAL_DIR)/signoff
	$(LOWPOWER_MAKE) check-power POWER_SPEF=$(LOWPOWER_TRIAL_DIR)/signoff/parasitics/SS.spef \
	  OWN_DIR=$(LOWPOWER_TRIAL_DIR)/own_checks OWN_FIGURES=$(LOWPOWER_TRIAL_DIR)/figures

# Value dump of the ports in revision 3's workload run, for synthesis to weigh power by

lowpower-activity: lowpower-source
	mkdir -p $(LOWPOWER_ACTIVITY_DIR)
	python3 -c 'import json; d = json.load(open("$(LOWPOWER_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(LOWPOWER_ACTIVITY_DIR)/files.txt
	$(STAGE) --name activity --log $(LOWPOWER_ACTIVITY_DIR)/workload.log \
	  --inputs $$(cat $(LOWPOWER_ACTIVITY_DIR)/files.txt) $(SRAM_MODEL) $(RTL_CELL_MODELS) \
	  --outputs $(LOWPOWER_ACTIVITY) -- \
	  $(SIMULATE) $(SIMULATE_OPTIONS) $$(cat $(LOWPOWER_ACTIVITY_DIR)/files.txt) $(SRAM_MODEL) $(RTL_CELL_MODELS) \
	  --top pnc_tb +test=workload +period_ns=0.941 $(subst {file},$(LOWPOWER_ACTIVITY),$(SIMULATE_PORT_DUMP))
	grep -q "^BENCH PASS" $(LOWPOWER_ACTIVITY_DIR)/workload.log
