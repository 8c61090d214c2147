# Speed grade 1.2 GHz: revision 2 laid out anew at an 833 ps core clock, in release 1.1's outline and pins

GRADE_NAME := $(DESIGN)_1200
GRADE_BUILD := $(BUILD)/g1200
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCH := grade/rtl_1200.patch
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_SDC := constraints/sawatch_pnc_1200.sdc
GRADE_SETTINGS := grade/settings.tcl
GRADE_LAYOUT_DIR := $(GRADE_BUILD)/layout
GRADE_FINAL_DIR := $(GRADE_BUILD)/final
GRADE_REPORTS_DIR := $(GRADE_BUILD)/reports
GRADE_SIGNOFF_DIR := $(BUILD)/signoff/$(GRADE_NAME)

# Release 1.0's pins, which release 1.1 keeps and the grade copies
GRADE_PINS := $(LAYOUT_DIR)/3_pins.def

# Release 1.1's routing of the port nets, whose part in the die margin the grade copies
GRADE_MARGIN_WIRES := $(GRADE_BUILD)/margin_wires.txt

# Own checks of the grade run the workload at its own clock, and time power with its functional constraints
GRADE_WORKLOAD := +test=workload +period_ns=0.833

# Make in the grade's build folder, from its sources, constraints and settings
GRADE_MAKE = $(SUBMAKE) BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) FLOW_SDC=$(GRADE_SDC) \
  LAYOUT_SETTINGS=$(GRADE_SETTINGS) SIGNOFF_REPORT=$(GRADE_SIGNOFF_DIR)/report.json \
  WORKLOAD_PLUSARGS="$(GRADE_WORKLOAD)" POWER_MODE_SDC=constraints/func_1200.sdc MODE_SDC_SUFFIX=_1200 \
  PIN_SOURCE_DEF=$(GRADE_PINS) MARGIN_WIRES=$(GRADE_MARGIN_WIRES)

.PHONY: grade-source grade-margin-wires grade-synth grade-place grade-timing grade-final grade-image grade-ci-flow grade-early \
  grade-views grade-check-views signoff-grade grade-own-checks test-grade grade-path-report grade-equivalence

# Copy the committed sources and apply revision 2, then the grade's changes
# The copy is replaced only when its content changes, so that a sign-off run reading it is not disturbed. Its
# design description names its files from the project's root, where the sign-off command runs.
grade-source:
	rm -rf $(GRADE_SOURCE).new
	mkdir -p $(GRADE_SOURCE).new
	git ls-files -z | xargs -0 cp --parents -t $(GRADE_SOURCE).new
	patch -p1 -s -d $(GRADE_SOURCE).new < $(ECO_PATCH)
	patch -p1 -s -d $(GRADE_SOURCE).new < $(GRADE_PATCH)
	if diff -r -q $(GRADE_SOURCE) $(GRADE_SOURCE).new > /dev/null 2>&1; then \
	  rm -rf $(GRADE_SOURCE).new; \
	else \
	  rm -rf $(GRADE_SOURCE) && mv $(GRADE_SOURCE).new $(GRADE_SOURCE); \
	fi
	python3 eco/design_paths.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE) > $(GRADE_DESIGN).new
	if cmp -s $(GRADE_DESIGN) $(GRADE_DESIGN).new; then rm $(GRADE_DESIGN).new; else mv $(GRADE_DESIGN).new $(GRADE_DESIGN); fi

grade-synth: grade-source
	$(GRADE_MAKE) synth

# Placed layout and its timing summary
grade-place: grade-synth pins
	$(GRADE_MAKE) timing

grade-timing: grade-place

# Release 1.1's port wiring, one path element a line
grade-margin-wires: eco-final
	mkdir -p $(GRADE_BUILD)
	$(STAGE) --name grade-margin-wires --inputs scripts/margin_wires.py $(ECO_FINAL_DIR)/$(DESIGN).def \
	  --outputs $(GRADE_MARGIN_WIRES) -- \
	  python3 scripts/margin_wires.py --def $(ECO_FINAL_DIR)/$(DESIGN).def --out $(GRADE_MARGIN_WIRES)

# Routed database, DEF and GDS
grade-final: grade-synth pins grade-margin-wires
	$(GRADE_MAKE) final

grade-image: grade-final
	$(GRADE_MAKE) final-image

# Flow checks, equivalence of the scan-stitched netlist with the grade's RTL, and the early sign-off
grade-ci-flow: grade-synth pins
	$(GRADE_MAKE) ci-flow

grade-early: grade-synth pins
	$(GRADE_MAKE) place
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_LAYOUT_DIR)/8_detail_place.def -j $(CI_THREADS) \
	  --out $(GRADE_BUILD)/early

# The grade's model tests and the locked bench on its RTL
test-grade: grade-source
	python3 -m pytest -q $(GRADE_SOURCE)/tests/model
	signoff run signoff/$(GRADE_NAME).toml --only lock,design,bench -j $(CI_THREADS) --out $(GRADE_BUILD)/bench_signoff

# Every netlist of the grade proved equal to the grade's RTL: synthesized, scan-stitched and final
grade-equivalence: grade-final
	$(GRADE_MAKE) equivalence-synth equivalence equivalence-final

# Sign-off of the grade and its own checks
signoff-grade: grade-final
	$(GRADE_MAKE) views-netlist
	mkdir -p $(GRADE_REPORTS_DIR)
	status=0; \
	signoff run signoff/$(GRADE_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(GRADE_REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) grade-own-checks || status=1; \
	exit $$status

grade-own-checks:
	$(GRADE_MAKE) own-checks $$(test -f $(GRADE_SIGNOFF_DIR)/parasitics/SS.spef && \
	  echo POWER_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef)

# Worst paths of the grade's sign-off, the 100 worst setup paths by class, and the worst paths through the SRAMs
# and into the clock gates' enables, all on sign-off's parasitics
GRADE_PATHS_DIR := $(GRADE_REPORTS_DIR)/paths
GRADE_TIMING := $(GRADE_SIGNOFF_DIR)/timing
GRADE_PATH_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) FINAL_DIR=$(GRADE_FINAL_DIR) \
  FLOW_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS)

grade-path-report:
	mkdir -p $(GRADE_PATHS_DIR)
	python3 scripts/worst_paths.py func-SS-setup=$(GRADE_TIMING)/func/SS/setup.rpt \
	  func-FF-hold=$(GRADE_TIMING)/func/FF/hold.rpt shift-SS-setup=$(GRADE_TIMING)/shift/SS/setup.rpt \
	  shift-SS-hold=$(GRADE_TIMING)/shift/SS/hold.rpt shift-FF-hold=$(GRADE_TIMING)/shift/FF/hold.rpt \
	  > $(GRADE_PATHS_DIR)/worst_paths.tsv
	$(GRADE_PATH_SESSION) PATH_STAGE=final PATH_COUNT=100 PATH_REPORT_FILE=$(GRADE_PATHS_DIR)/setup_100.rpt \
	  PATH_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef $(LAYOUT) flow/stage_paths.tcl > $(GRADE_PATHS_DIR)/setup_100.log
	python3 scripts/worst_paths.py final=$(GRADE_PATHS_DIR)/setup_100.rpt --count 100 --unit ps --classes \
	  > $(GRADE_PATHS_DIR)/setup_100_classes.tsv
	for corner in SS FF; do \
	  $(GRADE_PATH_SESSION) PATH_CORNER=$$corner PATH_REPORT=$(GRADE_PATHS_DIR)/macro_paths_$$corner.txt \
	    PATH_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/$$corner.spef $(LAYOUT) flow/macro_paths.tcl \
	    > $(GRADE_PATHS_DIR)/macro_paths_$$corner.log; \
	done
	$(GRADE_PATH_SESSION) PATH_REPORT=$(GRADE_PATHS_DIR)/gate_paths_SS.txt \
	  PATH_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef $(LAYOUT) flow/gate_paths.tcl > $(GRADE_PATHS_DIR)/gate_paths_SS.log
	column -t -s "$$(printf '\t')" $(GRADE_PATHS_DIR)/worst_paths.tsv
	sed -n '/^classes/,$$p' $(GRADE_PATHS_DIR)/setup_100_classes.tsv | column -t -s "$$(printf '\t')"
	grep -h -v "^#" $(GRADE_PATHS_DIR)/macro_paths_SS.txt $(GRADE_PATHS_DIR)/macro_paths_FF.txt | grep -P "^(SS|FF)\t"
	column -t -s "$$(printf '\t')" $(GRADE_PATHS_DIR)/gate_paths_SS.txt

# Hand-off views of the grade
grade-views: grade-final
	$(GRADE_MAKE) build-views

# The grade's views against its layout, and its abstract against release 1.1's
grade-check-views: grade-views eco-views
	$(GRADE_MAKE) build-check-views
	$(SUBMAKE) check-lef-dropin

include grade/tests.mk
include grade/lef.mk
