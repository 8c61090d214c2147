# Sawatch-PNC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ---------------------------------------------------------------------------
# Design and kit

DESIGN := sawatch_pnc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SDC := constraints/sawatch_pnc.sdc
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib

BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# A stage reruns only when the content of its inputs changes, whatever their time stamps
STAGE = python3 scripts/stage_stamp.py --stamps $(STAMPS)

export PLATFORM_DIR LAYOUT_DIR FLOW_SDC SYNTH_NETLIST

.PHONY: all synth floorplan macros pins power scan-swap global-place scan-stitch place timing image \
  ci-flow flow-checks equivalence equivalence-synth equivalence-final check-layout check-layout-selftest tool-versions clean-layout

all: timing

# ---------------------------------------------------------------------------
# Synthesis

synth:
	$(STAGE) --name synth --log $(SYNTH_DIR)/synth.log \
	  --inputs $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(SYNTH_ACTIVITY) \
	  --outputs $(SYNTH_NETLIST) -- \
	  $(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES)
	python3 scripts/cell_counts.py $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Layout stages

# A second implementation names its own settings file, read after flow/settings.tcl
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS
# Files that such settings read besides, such as a settings file that they source or a value dump that they use
LAYOUT_SETTINGS_INPUTS ?=
LAYOUT_COMMON := flow/settings.tcl $(FLOW_SDC) $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_INPUTS)
export POWER_TEST_HOOK SYNTH_ACTIVITY

# $(call layout_stage,name,script,input,output), which saves output.odb and output.def
define layout_stage
	$(STAGE) --name $(1) --log $(LAYOUT_DIR)/logs/$(1).log \
	  --inputs $(LAYOUT_COMMON) flow/$(2).tcl $(3) \
	  --outputs $(LAYOUT_DIR)/$(4).odb $(LAYOUT_DIR)/$(4).def -- \
	  $(LAYOUT) flow/$(2).tcl
endef

floorplan: synth
	$(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST),1_floorplan)

macros: floorplan
	$(call layout_stage,macros,macros,$(LAYOUT_DIR)/1_floorplan.odb,2_macros)

# A drop-in layout names the DEF whose pins it keeps, and copies them in place of placing its own
PIN_SOURCE_DEF ?=
export PIN_SOURCE_DEF

# A drop-in layout names the list of the released port wiring whose margin part it copies (flow/margin_copy.tcl)
MARGIN_WIRES ?=
export MARGIN_WIRES
MARGIN_INPUTS = $(if $(MARGIN_WIRES),$(MARGIN_WIRES) flow/margin_copy.tcl)

# A layout with spare cells names the boxes where its grid is denser (flow/spare_cells.tcl)
SPARE_REGIONS ?=
export SPARE_REGIONS
SPARE_INPUTS = $(if $(SPARE_REGIONS),$(SPARE_REGIONS) flow/spare_cells.tcl spare/mix.txt)

pins: macros
	$(call layout_stage,pins,$(if $(PIN_SOURCE_DEF),pins_copy,pins),$(LAYOUT_DIR)/2_macros.odb $(PIN_SOURCE_DEF),3_pins)

power: pins
	$(call layout_stage,power,power,$(LAYOUT_DIR)/3_pins.odb,4_power)

scan-swap: power
	$(call layout_stage,scan-swap,scan_swap,$(LAYOUT_DIR)/4_power.odb,5_scan_swap)

global-place: scan-swap
	$(call layout_stage,global-place,global_place,$(LAYOUT_DIR)/5_scan_swap.odb $(SPARE_INPUTS),6_global_place)

scan-stitch: global-place
	$(call layout_stage,scan-stitch,scan_stitch,$(LAYOUT_DIR)/6_global_place.odb $(SPARE_INPUTS),7_scan_stitch)

place: scan-stitch
	$(call layout_stage,detail-place,detail_place,$(LAYOUT_DIR)/7_scan_stitch.odb,8_detail_place)

timing: place
	$(STAGE) --name timing --log $(LAYOUT_DIR)/logs/timing.log \
	  --inputs $(LAYOUT_COMMON) flow/report.tcl $(LAYOUT_DIR)/8_detail_place.odb \
	  --outputs $(LAYOUT_DIR)/reports/summary.txt -- \
	  $(LAYOUT) flow/report.tcl
	cat $(LAYOUT_DIR)/reports/summary.txt

# Picture of the placed layout
image: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(LAYOUT_DIR)/8_detail_place.def) \
	  IMAGE_PNG=$(abspath $(LAYOUT_DIR)/placement.png) IMAGE_LAYERS="M4" IMAGE_RESOLUTION=0.2 \
	  openroad -exit scripts/layout_image.tcl

# ---------------------------------------------------------------------------
# Continuous integration flow and equivalence

EQUIV_DIR := $(BUILD)/equivalence

ci-flow: flow-checks equivalence

flow-checks: scan-stitch
	$(STAGE) --name flow-checks --log $(LAYOUT_DIR)/logs/flow-checks.log \
	  --inputs $(LAYOUT_COMMON) flow/ci_checks.tcl $(LAYOUT_DIR)/7_scan_stitch.odb \
	  --outputs $(LAYOUT_DIR)/7_scan_stitch.v -- \
	  $(LAYOUT) flow/ci_checks.tcl
	python3 scripts/check_flow_logs.py $(foreach stage,floorplan macros pins power scan-swap global-place scan-stitch \
	  flow-checks,$(LAYOUT_DIR)/logs/$(stage).log)

# $(call prove_equal,name,folder,netlist): prove a scan-inserted netlist equal to the RTL
# EQUIV_NAMES names a file of cells that hold an RTL register under another name.
EQUIV_NAMES ?=
define prove_equal
	$(STAGE) --name $(1) --log $(2)/run.log \
	  --inputs $(RTL_FILES) $(3) $(EQUIV_JOB) $(if $(EQUIV_NAMES),$(EQUIV_NAMES) $(SYNTH_NETLIST)) \
	  --outputs $(2)/job.yaml -- \
	  bash -c '$(EQUIV_PREPARE) --folder $(2) --netlist $(3) $(if $(EQUIV_NAMES),--names $(EQUIV_NAMES) --synthesized $(SYNTH_NETLIST)) \
	    --hints $(SYNTH_DIR)/hints --libs $(SLOW_LIBS) && \
	    $(EQUIV_REFERENCE) $(addprefix --lib ,$(SLOW_LIBS)) -o $(2)/in/ref.v $(RTL_FILES) && \
	    cd $$(realpath $(2)) && $(EQUIV_CHECK) job.yaml'
endef

equivalence: flow-checks
	$(call prove_equal,equivalence,$(EQUIV_DIR),$(LAYOUT_DIR)/7_scan_stitch.v)

# The synthesized netlist and the hand-off netlist of the final layout, proved the same way
equivalence-synth: synth
	$(call prove_equal,equivalence-synth,$(BUILD)/equivalence_synth,$(SYNTH_NETLIST))

equivalence-final: views-netlist
	$(call prove_equal,equivalence-final,$(BUILD)/equivalence_final,$(VIEWS_DIR)/$(DESIGN).v)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# A second implementation's own settings are read after flow/settings.tcl. One laid out anew names its own
# targets in LAYOUT_CHECK_OPTIONS, such as its outline, utilization, free macro row and largest empty region.
# The released layouts name none and are judged by the check's defaults.
LAYOUT_CHECK_OPTIONS ?=

check-layout: place
	python3 scripts/check_layout_targets.py --def $(LAYOUT_DIR)/8_detail_place.def \
	  --floorplan-def $(LAYOUT_DIR)/5_scan_swap.def --chains $(LAYOUT_DIR)/scan_chains.txt --settings flow/settings.tcl \
	  $(if $(LAYOUT_SETTINGS),--settings $(LAYOUT_SETTINGS)) $(LAYOUT_CHECK_OPTIONS)

# Bad layouts, on which the check must fail, and a compact layout on which it must pass
check-layout-selftest:
	@if python3 scripts/check_layout_targets.py --def tests/cases/layout_bad/placed.def \
	    --floorplan-def tests/cases/layout_bad/placed.def --chains tests/cases/layout_bad/scan_chains.txt \
	    --settings tests/cases/layout_bad/settings.tcl; then \
	  echo "check-layout-selftest: the bad layout passed"; exit 1; \
	else \
	  echo "check-layout-selftest: the bad layout failed as expected"; \
	fi
	python3 scripts/check_layout_targets.py --def tests/cases/outline_bad/placed.def \
	  --floorplan-def tests/cases/outline_bad/placed.def --chains tests/cases/outline_bad/scan_chains.txt \
	  --settings tests/cases/outline_bad/settings.tcl > $(BUILD)/outline_bad.log || true
	@if grep -q "^FAIL  die outline" $(BUILD)/outline_bad.log && grep -q "^PASS  die .* aspect" $(BUILD)/outline_bad.log; then \
	  echo "check-layout-selftest: the outline of the frozen area but another shape failed as expected"; \
	else \
	  echo "check-layout-selftest: the outline of another shape was not caught"; exit 1; \
	fi
	python3 scripts/check_layout_targets.py --outline 212.112 132.57 --def tests/cases/outline_compact_bad/placed.def \
	  --floorplan-def tests/cases/outline_compact_bad/placed.def --chains tests/cases/outline_compact_bad/scan_chains.txt \
	  --settings tests/cases/outline_compact_bad/settings.tcl > $(BUILD)/outline_compact_bad.log || true
	@if grep -q "^FAIL  die outline" $(BUILD)/outline_compact_bad.log \
	    && grep -q "^PASS  settings: frozen die 212.112" $(BUILD)/outline_compact_bad.log; then \
	  echo "check-layout-selftest: the released outline failed against the compact one as expected"; \
	else \
	  echo "check-layout-selftest: the released outline was not caught against the compact one"; exit 1; \
	fi
	python3 tests/cases/layout_compact/make_layout.py --out $(BUILD)/layout_compact
	for layout in good empty; do \
	  python3 scripts/check_layout_targets.py --outline 212.112 132.57 --utilization 0.69 --macro-row free \
	    --empty-region 14 --def $(BUILD)/layout_compact/$$layout.def --floorplan-def $(BUILD)/layout_compact/$$layout.def \
	    --chains tests/cases/layout_compact/scan_chains.txt --settings flow/settings.tcl \
	    --settings tests/cases/layout_compact/settings.tcl > $(BUILD)/layout_compact/$$layout.log || true; \
	done
	@if grep -q "^PASS  largest empty square" $(BUILD)/layout_compact/good.log \
	    && grep -q "^all layout targets met" $(BUILD)/layout_compact/good.log; then \
	  echo "check-layout-selftest: the compact layout passed as expected"; \
	else \
	  echo "check-layout-selftest: the compact layout failed"; exit 1; \
	fi
	@if grep -q "^FAIL  largest empty square" $(BUILD)/layout_compact/empty.log \
	    && [ "$$(grep -c '^FAIL' $(BUILD)/layout_compact/empty.log)" = 1 ]; then \
	  echo "check-layout-selftest: the compact layout with an empty square of 20 um failed on it alone as expected"; \
	else \
	  echo "check-layout-selftest: the empty square of the compact layout was not caught alone"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Continuous integration tests

SIGNOFF_CONFIG := signoff/sawatch_pnc.toml
CI_THREADS ?= 12

.PHONY: test-model test-bench early

test-model:
	python3 -m pytest -q tests/model

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/8_detail_place.def -j $(CI_THREADS)

# ---------------------------------------------------------------------------
# Housekeeping

tool-versions:
	$(TOOL_VERSIONS)

clean-layout:
	rm -rf $(LAYOUT_DIR) $(STAMPS)

# ---------------------------------------------------------------------------
# Back end, hand-off views and sign-off

include flow/backend.mk
include flow/views.mk
include flow/signoff.mk
include flow/power_breakdown.mk
include eco/eco.mk
include eco/revision2_tests.mk
include grade/grade.mk
include spare/spare.mk
include eco/eco2.mk
include compact/compact.mk
include lowpower/lowpower.mk
include eco/revision3_fixes_tests.mk
include flow/releases.mk

# Continuous integration chains
include ci.mk
