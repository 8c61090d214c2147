# ECO 2: revision 3 on the spare-cell base's routed database, in the metal layers alone

ECO2_NAME := $(DESIGN)_eco2
ECO2_BUILD := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCH := eco/revision3.patch
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_LAYOUT_DIR := $(ECO2_BUILD)/layout
ECO2_FINAL_DIR := $(ECO2_BUILD)/final
ECO2_REPORTS_DIR := $(ECO2_BUILD)/reports
ECO2_SIGNOFF_DIR := $(BUILD)/signoff/$(ECO2_NAME)
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/$(DESIGN).def
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/$(DESIGN).gds
SPARE_FINAL_ODB := $(SPARE_FINAL_DIR)/$(DESIGN).odb
SPARE_FINAL_DEF := $(SPARE_FINAL_DIR)/$(DESIGN).def
SPARE_FINAL_GDS := $(SPARE_FINAL_DIR)/$(DESIGN).gds

# The spare cells that the ECO takes into use, pin by pin, as its script lists them
ECO2_USED := $(ECO2_LAYOUT_DIR)/used_spares.txt
ECO2_CELL_LIST := $(ECO2_BUILD)/views/$(DESIGN)_spare_cells.txt
ECO2_CELL_LIST_CHECK := $(ECO2_BUILD)/views_work/spare_cells_check.txt

# Make in the ECO's build folder, on its own layout, with the base's settings and its spare-cell check given the
# list of spare cells in use
ECO2_MAKE = $(SUBMAKE) BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) LAYOUT_SETTINGS=$(SPARE_SETTINGS) \
  VIEW_LAYOUT_TARGET= VIEW_GDS_TARGET= SIGNOFF_REPORT=$(ECO2_SIGNOFF_DIR)/report.json \
  SPARE_CHECK_DEF=$(ECO2_FINAL_DEF) SPARE_LIST=$(ECO2_BUILD)/spare_cells.txt SPARE_USED=$(abspath $(ECO2_USED))

.PHONY: eco2-source eco2-synth eco2-start eco2-plan eco2-layout eco2-final eco2-views eco2-check-views signoff-eco2 \
  eco2-own-checks test-eco2 eco2-path-report eco2-image eco2-layer-report eco2-drc-windows eco2-equivalence \
  eco2-spare-check eco2-tests-on-rev2 eco2-reset-x-selftest

# Copy revision 2's sources and apply revision 3
eco2-source: eco-source
	mkdir -p $(ECO2_BUILD)
	rm -rf $(ECO2_SOURCE).new
	cp -a $(ECO_SOURCE) $(ECO2_SOURCE).new
	patch -p1 -s -d $(ECO2_SOURCE).new < $(ECO2_PATCH)
	if diff -r -q $(ECO2_SOURCE) $(ECO2_SOURCE).new > /dev/null 2>&1; then \
	  rm -rf $(ECO2_SOURCE).new; \
	else \
	  rm -rf $(ECO2_SOURCE) && mv $(ECO2_SOURCE).new $(ECO2_SOURCE); \
	fi
	python3 eco/design_paths.py $(ECO2_SOURCE)/design.json $(ECO2_SOURCE) > $(ECO2_DESIGN).new
	if cmp -s $(ECO2_DESIGN) $(ECO2_DESIGN).new; then rm $(ECO2_DESIGN).new; else mv $(ECO2_DESIGN).new $(ECO2_DESIGN); fi

# Revision 3 synthesized as the base was, for the equivalence of the ECO's netlist
eco2-synth: eco2-source
	$(SUBMAKE) synth BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN)

# The base's routed database, scan chains and floorplan, which the ECO keeps
eco2-start: spare-final
	mkdir -p $(ECO2_LAYOUT_DIR)
	$(STAGE) --name eco2-start --inputs $(SPARE_FINAL_ODB) $(SPARE_LAYOUT_DIR)/scan_chains.txt \
	  $(SPARE_LAYOUT_DIR)/5_scan_swap.def \
	  --outputs $(ECO2_LAYOUT_DIR)/start.odb $(ECO2_LAYOUT_DIR)/scan_chains.txt $(ECO2_LAYOUT_DIR)/5_scan_swap.def -- \
	  bash -c 'cp $(SPARE_FINAL_ODB) $(ECO2_LAYOUT_DIR)/start.odb && \
	    cp $(SPARE_LAYOUT_DIR)/scan_chains.txt $(SPARE_LAYOUT_DIR)/5_scan_swap.def $(ECO2_LAYOUT_DIR)/'

# The plan alone: the spare flip-flops behind the core side's root clock gate and each gate's spare, with the
# database left as it is
eco2-plan: eco2-start
	mkdir -p $(ECO2_BUILD)/plan
	cp $(ECO2_LAYOUT_DIR)/start.odb $(ECO2_BUILD)/plan/start.odb
	env ECO2_PLAN_ONLY=1 LAYOUT_DIR=$(ECO2_BUILD)/plan NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) \
	  $(LAYOUT) eco/eco2.tcl > $(ECO2_BUILD)/plan/plan.log 2>&1 || { tail -n 20 $(ECO2_BUILD)/plan/plan.log; exit 1; }
	grep -E "^(revision 2 nets|COUNT_WRAP takes)" $(ECO2_BUILD)/plan/plan.log
	cat $(ECO2_BUILD)/plan/reports/eco2_flag_flops.txt
	column -t -s "$$(printf '\t')" $(ECO2_BUILD)/plan/reports/eco2_plan.txt

# Change the base's routed database
eco2-layout: eco2-start
	$(STAGE) --name eco2 --log $(ECO2_LAYOUT_DIR)/logs/eco2.log \
	  --inputs $(LAYOUT_COMMON) $(CORNERS_TCL) eco/eco2.tcl $(NET_LAYERS_HOOK) $(ECO2_LAYOUT_DIR)/start.odb \
	  --outputs $(ECO2_LAYOUT_DIR)/12_eco.odb $(ECO2_LAYOUT_DIR)/12_eco.def $(ECO2_USED) \
	    $(ECO2_LAYOUT_DIR)/register_names.txt -- \
	  env LAYOUT_DIR=$(ECO2_LAYOUT_DIR) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) $(LAYOUT) eco/eco2.tcl

# Final database, DEF and GDS of the ECO, made as the base's were
eco2-final: eco2-layout
	$(STAGE) --name eco2-final --log $(ECO2_LAYOUT_DIR)/logs/final.log \
	  --inputs $(LAYOUT_COMMON) $(CORNERS_TCL) flow/final.tcl $(ECO2_LAYOUT_DIR)/12_eco.odb \
	  --outputs $(ECO2_FINAL_DIR)/$(DESIGN).odb $(ECO2_FINAL_DEF) $(ECO2_LAYOUT_DIR)/reports/final.txt -- \
	  env LAYOUT_DIR=$(ECO2_LAYOUT_DIR) FINAL_DIR=$(ECO2_FINAL_DIR) $(LAYOUT) flow/final.tcl
	$(STAGE) --name eco2-gds --log $(ECO2_LAYOUT_DIR)/logs/gds.log \
	  --inputs scripts/stream_gds.py $(ECO2_FINAL_DEF) \
	  --outputs $(ECO2_FINAL_GDS) -- \
	  klayout -b -r scripts/stream_gds.py -rd def_file=$(ECO2_FINAL_DEF) \
	    -rd gds_file=$(ECO2_FINAL_GDS) -rd platform_dir=$(PLATFORM_DIR)
	cat $(ECO2_LAYOUT_DIR)/reports/final.txt

# Hand-off views of revision 3, with the spare-cell list marking each cell used or free
eco2-views: eco2-final eco2-synth
	$(ECO2_MAKE) build-views
	rm -f $(ECO2_CELL_LIST)
	$(SUBMAKE) spare-cells-check SPARE_CHECK_DEF=$(ECO2_FINAL_DEF) SPARE_LIST=$(ECO2_CELL_LIST) \
	  SPARE_USED=$(ECO2_USED) > $(ECO2_BUILD)/views_work/spare_cells_check.log
	wc -l $(ECO2_CELL_LIST)

# The views against the layout, the spare-cell list against one written anew, and the abstract, which must be
# release 1.3's
# The abstract closes M1 to M7 over the whole core, and the merged wiring rectangles that it also lists inside the
# core differ where the change drew wires, so it is compared with release 1.3's as a drop-in both ways: header,
# size, pins, the core's obstructions, the straps and the margin's obstructions each contained in the other's.
eco2-check-views: eco2-views spare-views
	$(ECO2_MAKE) build-check-views
	rm -f $(ECO2_CELL_LIST_CHECK)
	$(SUBMAKE) spare-cells-check SPARE_CHECK_DEF=$(ECO2_FINAL_DEF) SPARE_LIST=$(ECO2_CELL_LIST_CHECK) \
	  SPARE_USED=$(ECO2_USED)
	cmp $(ECO2_CELL_LIST_CHECK) $(ECO2_CELL_LIST)
	echo "PASS  spare-cell list: $$(grep -c -P '\tused$$' $(ECO2_CELL_LIST)) used and" \
	  "$$(grep -c -P '\tfree$$' $(ECO2_CELL_LIST)) free cells, equal to the final layout's"
	$(SUBMAKE) check-lef-dropin LEF_DROPIN_REFERENCE=$(SPARE_BUILD)/views/$(DESIGN).lef \
	  LEF_DROPIN_CANDIDATE=$(ECO2_BUILD)/views/$(DESIGN).lef LEF_DROPIN_WORK=$(ECO2_BUILD)/lef_dropin
	$(SUBMAKE) check-lef-dropin LEF_DROPIN_REFERENCE=$(ECO2_BUILD)/views/$(DESIGN).lef \
	  LEF_DROPIN_CANDIDATE=$(SPARE_BUILD)/views/$(DESIGN).lef LEF_DROPIN_WORK=$(ECO2_BUILD)/lef_dropin_back

# Sign-off of the ECO and its own checks, the spare-cell check with the list of spare cells in use among them
signoff-eco2: eco2-synth eco2-final
	$(ECO2_MAKE) views-netlist
	mkdir -p $(ECO2_REPORTS_DIR)
	status=0; \
	signoff run signoff/$(ECO2_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO2_REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) eco2-own-checks || status=1; \
	exit $$status

# The ECO keeps the base's floorplan, which its utilization is measured from
eco2-own-checks:
	$(ECO2_MAKE) own-checks OWN_CHECKS="$(SPARE_OWN_CHECKS)" UTILIZATION_SYNTH=$(SPARE_BUILD)/synth/$(DESIGN).v \
	  $$(test -f $(ECO2_SIGNOFF_DIR)/parasitics/SS.spef && echo POWER_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef)

# The spare-cell check with the list of spare cells in use, and its self-test on the ECO's layout
eco2-spare-check: eco2-final
	$(ECO2_MAKE) spare-cells-check spare-cells-used-selftest SPARE_USED_DEF=$(ECO2_FINAL_DEF)

# Revision 3's model tests and bench
test-eco2: eco2-source
	python3 -m pytest -q $(ECO2_SOURCE)/tests/model
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench,mutants -j $(CI_THREADS) --out $(ECO2_BUILD)/bench_signoff

# Every netlist of the ECO proved equal to revision 3's RTL: the resynthesized one and the final one, in which the
# flag's spare flip-flop takes the name of its RTL register
eco2-equivalence: eco2-final eco2-synth
	$(ECO2_MAKE) equivalence-synth
	$(ECO2_MAKE) equivalence-final EQUIV_NAMES=$(ECO2_LAYOUT_DIR)/register_names.txt

# Worst paths through the spare cells taken into use, at SS and FF, on sign-off's parasitics
eco2-path-report:
	mkdir -p $(ECO2_REPORTS_DIR)/paths
	for corner in SS FF; do \
	  LAYOUT_SETTINGS=$(SPARE_SETTINGS) FINAL_DIR=$(ECO2_FINAL_DIR) PATH_CORNER=$$corner \
	    PATH_REPORT=$(ECO2_REPORTS_DIR)/paths/eco2_paths_$$corner.txt PATH_USED=$(ECO2_USED) \
	    PATH_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/$$corner.spef $(LAYOUT) eco/eco2_paths.tcl \
	    > $(ECO2_REPORTS_DIR)/paths/eco2_paths_$$corner.log; \
	  grep -P "^$$corner\t" $(ECO2_REPORTS_DIR)/paths/eco2_paths_$$corner.log; \
	done

# The nets that the ECO changed, with the layers of the wires each lost and gained, and a picture of them over the
# cells of the counters and the AHB slave, the spare cells in use in yellow
ECO2_PICTURE_WINDOW := 195,100,235,148

eco2-image: eco2-final
	mkdir -p $(ECO2_REPORTS_DIR)
	python3 eco/changed_nets.py --before $(SPARE_FINAL_DEF) --after $(ECO2_FINAL_DEF) \
	  > $(ECO2_REPORTS_DIR)/changed_nets.txt
	python3 scripts/spare_picture.py --def $(ECO2_FINAL_DEF) \
	  $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128,\
	  --lef $(PLATFORM_DIR)/lef/$(lef).lef) --used $(ECO2_USED) --nets $(ECO2_REPORTS_DIR)/changed_nets.txt \
	  --window $(ECO2_PICTURE_WINDOW) --um-per-pixel 0.05 --png $(ECO2_FINAL_DIR)/eco2_nets.png

# Layers that the ECO changed, from the GDS of the base and of the ECO
eco2-layer-report: eco2-final
	mkdir -p $(ECO2_REPORTS_DIR)
	klayout -b -r eco/layer_changes.py -rd before=$(SPARE_FINAL_GDS) -rd after=$(ECO2_FINAL_GDS) \
	  | tee $(ECO2_REPORTS_DIR)/layer_changes.txt

# Which of the windows that the ECO changed the sampled DRC runs checked
ECO2_DRC_DRAWS ?= $(ECO2_SIGNOFF_DIR)/drc
eco2-drc-windows: eco2-final
	mkdir -p $(ECO2_REPORTS_DIR)
	klayout -b -r eco/drc_windows.py -rd before=$(SPARE_FINAL_GDS) -rd after=$(ECO2_FINAL_GDS) \
	  -rd draws=$(ECO2_DRC_DRAWS) | tee $(ECO2_REPORTS_DIR)/drc_windows.txt

# Revision 3's bench on revision 2's RTL, where the new ID, the wrap and the flag must fail and all else pass
ECO2_REV2_RTL_DIR := $(ECO2_BUILD)/bench_rev2_rtl
ECO2_EXPECTED_FAILURES_ahb := "read of ID at 0x0000 gave 0x504e4302, 0x504e4303 expected"
ECO2_EXPECTED_FAILURES_counters := \
  "read of DROP_COUNT after 65,540 drops at 0x0014 gave 0x0000ffff, 0x00000004 expected" \
  "read of DROP_FLAGS after 65,540 drops at 0x0010 gave 0x00000001, 0x00000011 expected"
ECO2_EXPECTED_FAILURES_wrap := \
  "read of DROP_COUNT after 65,536 drops at 0x0014 gave 0x0000ffff, 0x00000000 expected" \
  "read of DROP_FLAGS after 65,536 drops at 0x0010 gave 0x00000001, 0x00000011 expected" \
  "read of DROP_FLAGS with the wrap at offset 9, before its cycle, at 0x0010 gave 0x00000009, 0x00000019 expected" \
  "read of DROP_COUNT with the wrap at offset 9, before its cycle, at 0x0014 gave 0x0000ffff, 0x00000000 expected"

eco2-tests-on-rev2: eco2-source
	python3 eco/design_paths.py $(ECO2_SOURCE)/design.json $(ECO2_SOURCE) --rtl-from $(ECO_SOURCE) \
	  > $(ECO2_BUILD)/design_rev2_rtl.json
	if signoff run signoff/$(ECO2_NAME).toml -D design_json=$(ECO2_BUILD)/design_rev2_rtl.json --only design,bench \
	    -j $(CI_THREADS) -v --out $(ECO2_REV2_RTL_DIR) > $(ECO2_REV2_RTL_DIR).log 2>&1; then \
	  echo "eco2-tests-on-rev2: the bench passed on revision 2's RTL"; exit 1; \
	fi
	grep -E "^ +(pass|fail) run/" $(ECO2_REV2_RTL_DIR).log | cut -c1-120
	test "$$(grep -c -E '^ +fail run/' $(ECO2_REV2_RTL_DIR).log)" = 3
	$(foreach run,ahb counters wrap, \
	  grep -q -E "^ +fail run/test=$(run)" $(ECO2_REV2_RTL_DIR).log || \
	    { echo "eco2-tests-on-rev2: test=$(run) did not fail"; exit 1; }; \
	  for failure in $(ECO2_EXPECTED_FAILURES_$(run)); do \
	    if grep -q -F "$$failure" $(ECO2_REV2_RTL_DIR)/bench/run.test=$(run).log; then \
	      echo "test=$(run) fails on revision 2's RTL as expected: $$failure"; \
	    else \
	      echo "eco2-tests-on-rev2: no failure '$$failure' in test=$(run)"; exit 1; \
	    fi; \
	  done;)

# The reset X check on a copy of the ECO's netlist whose flag loses its core reset, where the drop flags must read
# unknown after the reset
ECO2_RESET_X_BAD := $(ECO2_BUILD)/reset_x_bad
eco2-reset-x-selftest:
	mkdir -p $(ECO2_RESET_X_BAD)
	perl -0pe 's/(\(\.A\(eco2_flag_kept\),\s*\.B\()[^)]*\)/$${1}eco2_flag_kept)/' $(ECO2_BUILD)/views/$(DESIGN).v \
	  > $(ECO2_RESET_X_BAD)/$(DESIGN).v
	test "$$(grep -c -F '.B(eco2_flag_kept)' $(ECO2_RESET_X_BAD)/$(DESIGN).v)" = 1
	if python3 scripts/reset_x.py --netlist $(ECO2_RESET_X_BAD)/$(DESIGN).v $(SIMULATOR_ARGS) \
	    --gate-options="$(SIMULATE_GATES)" --work $(ECO2_RESET_X_BAD)/run > $(ECO2_RESET_X_BAD)/run.log 2>&1; then \
	  echo "eco2-reset-x-selftest: the netlist whose flag has no reset passed"; exit 1; \
	fi
	grep -E "^(PASS|FAIL)" $(ECO2_RESET_X_BAD)/run.log
	grep -q -i "^FAIL  $(DESIGN): DROP_FLAGS after the core reset reads 000000x0" $(ECO2_RESET_X_BAD)/run.log || \
	  { echo "eco2-reset-x-selftest: the check did not fail on the flag"; exit 1; }
	echo "eco2-reset-x-selftest: the flag without its reset failed as expected"
