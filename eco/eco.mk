# ECO 1: revision 2 on release 1.0's routed database

ECO_NAME := $(DESIGN)_eco1
ECO_BUILD := $(BUILD)/eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/revision2.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_REPORTS_DIR := $(ECO_BUILD)/reports
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(ECO_NAME)

# Make in the ECO's build folder, on its own layout
ECO_MAKE = $(SUBMAKE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) VIEW_LAYOUT_TARGET= VIEW_GDS_TARGET= \
  SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json

.PHONY: eco-source eco-synth eco-layout eco-final eco-views eco-check-views signoff-eco1 eco-own-checks test-eco eco-tests-on-release eco-path-report eco-image eco-layer-report eco-drc-windows

# Copy the committed sources and apply revision 2
# The copy is replaced only when its content changes, so that a sign-off run reading it is not disturbed. Its
# design description names its files from the project's root, where the sign-off command runs.
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE).new
	patch -p1 -s -d $(ECO_SOURCE).new < $(ECO_PATCH)
	if diff -r -q $(ECO_SOURCE) $(ECO_SOURCE).new > /dev/null 2>&1; then \
	  rm -rf $(ECO_SOURCE).new; \
	else \
	  rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE); \
	fi
	python3 eco/design_paths.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $(ECO_DESIGN).new
	if cmp -s $(ECO_DESIGN) $(ECO_DESIGN).new; then rm $(ECO_DESIGN).new; else mv $(ECO_DESIGN).new $(ECO_DESIGN); fi

# Synthesize the patched RTL as release 1.0 was synthesized
eco-synth: eco-source
	$(SUBMAKE) synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

# Change the routed database of release 1.0
# The scan chains and the floorplan stay as they were, so the own checks read release 1.0's files for both.
eco-layout: final-layout
	mkdir -p $(ECO_LAYOUT_DIR)
	$(STAGE) --name eco1-start --inputs $(FINAL_ODB) $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/5_scan_swap.def \
	  --outputs $(ECO_LAYOUT_DIR)/start.odb $(ECO_LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/5_scan_swap.def -- \
	  bash -c 'cp $(FINAL_ODB) $(ECO_LAYOUT_DIR)/start.odb && \
	    cp $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/5_scan_swap.def $(ECO_LAYOUT_DIR)/'
	$(STAGE) --name eco1 --log $(ECO_LAYOUT_DIR)/logs/eco1.log \
	  --inputs $(LAYOUT_COMMON) $(CORNERS_TCL) eco/eco1.tcl $(ECO_LAYOUT_DIR)/start.odb \
	  --outputs $(ECO_LAYOUT_DIR)/12_eco.odb $(ECO_LAYOUT_DIR)/12_eco.def -- \
	  env LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT) eco/eco1.tcl

# Final database, DEF and GDS of the ECO, made as release 1.0's were
eco-final: eco-layout
	$(STAGE) --name eco1-final --log $(ECO_LAYOUT_DIR)/logs/final.log \
	  --inputs $(LAYOUT_COMMON) $(CORNERS_TCL) flow/final.tcl $(ECO_LAYOUT_DIR)/12_eco.odb \
	  --outputs $(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_LAYOUT_DIR)/reports/final.txt -- \
	  env LAYOUT_DIR=$(ECO_LAYOUT_DIR) FINAL_DIR=$(ECO_FINAL_DIR) $(LAYOUT) flow/final.tcl
	$(STAGE) --name eco1-gds --log $(ECO_LAYOUT_DIR)/logs/gds.log \
	  --inputs scripts/stream_gds.py $(ECO_FINAL_DIR)/$(DESIGN).def \
	  --outputs $(ECO_FINAL_DIR)/$(DESIGN).gds -- \
	  klayout -b -r scripts/stream_gds.py -rd def_file=$(ECO_FINAL_DIR)/$(DESIGN).def \
	    -rd gds_file=$(ECO_FINAL_DIR)/$(DESIGN).gds -rd platform_dir=$(PLATFORM_DIR)
	cat $(ECO_LAYOUT_DIR)/reports/final.txt

# Hand-off views of revision 2
eco-views: eco-final eco-synth
	$(ECO_MAKE) build-views

eco-check-views: eco-views
	$(ECO_MAKE) build-check-views

# Sign-off of the ECO and its own checks
signoff-eco1: eco-synth eco-final
	$(ECO_MAKE) views-netlist
	mkdir -p $(ECO_REPORTS_DIR)
	status=0; \
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) eco-own-checks || status=1; \
	exit $$status

# The ECO keeps release 1.0's floorplan, which its utilization is measured from
eco-own-checks:
	$(ECO_MAKE) own-checks UTILIZATION_SYNTH=$(SYNTH_NETLIST) $$(test -f $(ECO_SIGNOFF_DIR)/parasitics/SS.spef && \
	  echo POWER_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef)

# Revision 2's bench on release 1.0's RTL, where every step of the new behaviour must fail
ECO_RELEASE_RTL_DIR := $(ECO_BUILD)/bench_release_rtl
ECO_COUNTERS_LOG := $(ECO_RELEASE_RTL_DIR)/bench/run.test=counters.log
ECO_EXPECTED_FAILURES := "read of ID at 0x0000 gave 0x504e4301" \
  "read of DROP_COUNT after the DROP_COUNT clear at 0x0014 gave" \
  "read of SYMBOL_COUNT after the SYMBOL_COUNT clear at 0x0018 gave" \
  "DROP_COUNT after a clear is not 0s then 1s" \
  "SYMBOL_COUNT after a clear is not 0s then 1s" \
  "read of DROP_COUNT after the clear at the limit at 0x0014 gave 0x0000ffff" \
  "read of DROP_COUNT after the DROP_COUNT clear that follows the core reset"

eco-tests-on-release: eco-source
	python3 eco/design_paths.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) --release-rtl > $(ECO_BUILD)/design_release_rtl.json
	if signoff run signoff/$(ECO_NAME).toml -D design_json=$(ECO_BUILD)/design_release_rtl.json --only design,bench \
	    -j $(CI_THREADS) -v --out $(ECO_RELEASE_RTL_DIR) > $(ECO_RELEASE_RTL_DIR).log 2>&1; then \
	  echo "eco-tests-on-release: the bench passed on release 1.0's RTL"; exit 1; \
	fi
	grep -E "^ +(pass|fail) run/" $(ECO_RELEASE_RTL_DIR).log | cut -c1-120
	test "$$(grep -c -E '^ +fail run/' $(ECO_RELEASE_RTL_DIR).log)" = 2
	grep -q -E "^ +fail run/test=counters" $(ECO_RELEASE_RTL_DIR).log
	grep -q -E "^ +fail run/test=ahb" $(ECO_RELEASE_RTL_DIR).log
	for failure in $(ECO_EXPECTED_FAILURES); do \
	  if grep -q "$$failure" $(ECO_COUNTERS_LOG); then \
	    echo "fails on release 1.0's RTL as expected: $$failure"; \
	  else \
	    echo "eco-tests-on-release: no failure '$$failure'"; exit 1; \
	  fi; \
	done

# Revision 2's model tests and bench
test-eco: eco-source
	python3 -m pytest -q $(ECO_SOURCE)/tests/model
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench -j $(CI_THREADS) --out $(ECO_BUILD)/bench_signoff

# Worst paths through the ECO's gates at SS and FF, on sign-off's parasitics
eco-path-report:
	mkdir -p $(ECO_REPORTS_DIR)/paths
	for corner in SS FF; do \
	  FINAL_DIR=$(ECO_FINAL_DIR) PATH_CORNER=$$corner PATH_REPORT=$(ECO_REPORTS_DIR)/paths/eco1_paths_$$corner.txt \
	    PATH_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef $(LAYOUT) eco/eco1_paths.tcl \
	    > $(ECO_REPORTS_DIR)/paths/eco1_paths_$$corner.log; \
	  grep -P "^$$corner\t" $(ECO_REPORTS_DIR)/paths/eco1_paths_$$corner.log; \
	done

# Picture of the ECO layout
eco-image: eco-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(ECO_FINAL_DIR)/$(DESIGN).def) \
	  IMAGE_PNG=$(abspath $(ECO_FINAL_DIR)/$(DESIGN).png) IMAGE_LAYERS="M4 M5 M6 M7" IMAGE_RESOLUTION=0.25 \
	  openroad -exit scripts/layout_image.tcl

# Layers that the ECO changed, from the GDS of both layouts
eco-layer-report: eco-final
	mkdir -p $(ECO_REPORTS_DIR)
	klayout -b -r eco/layer_changes.py -rd before=$(FINAL_GDS) -rd after=$(ECO_FINAL_DIR)/$(DESIGN).gds \
	  | tee $(ECO_REPORTS_DIR)/layer_changes.txt

# Which of the windows that the ECO changed the sampled DRC runs checked
# ECO_DRC_DRAWS lists drc folders of sign-off runs on the ECO layout, with commas between them: the whole run's by
# default, and those of runs with --only drc --seed N --out DIR as DIR/drc.
ECO_DRC_DRAWS ?= $(ECO_SIGNOFF_DIR)/drc
eco-drc-windows: eco-final
	mkdir -p $(ECO_REPORTS_DIR)
	klayout -b -r eco/drc_windows.py -rd before=$(FINAL_GDS) -rd after=$(ECO_FINAL_DIR)/$(DESIGN).gds \
	  -rd draws=$(ECO_DRC_DRAWS) | tee $(ECO_REPORTS_DIR)/drc_windows.txt
