# Hand-off views of the final layout

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc))
MODEL_SDC_DIR := $(VIEWS_WORK)/constraints
# The mode files are constraints/MODE.sdc, or constraints/MODE_1200.sdc for the 1.2 GHz grade, and each sources
# constraints/sawatch_pnc.sdc
MODE_SDC_SUFFIX ?=
MODEL_SDC := $(MODEL_SDC_DIR)/func$(MODE_SDC_SUFFIX).sdc $(MODEL_SDC_DIR)/sawatch_pnc.sdc
PORT_BUDGETS_TCL := /opt/signoff/sdc.tcl
MODEL_TIMER := sta -no_splash -exit

# Layout targets that the views are made from
# A build whose layout comes from other stages, such as an ECO, sets them empty and makes its layout first.
VIEW_LAYOUT_TARGET ?= final-layout
VIEW_GDS_TARGET ?= gds

# The parasitics are extracted by OpenROAD, as sign-off extracts them, and the views check times the layout in it
EXTRACT := openroad -no_splash -exit
LAYOUT_TIMER := openroad -no_splash -exit

export VIEWS_DIR VIEWS_WORK

.PHONY: views build-views build-check-views views-gds views-lef views-netlist views-spef views-sdc views-model-sdc check-views check-views-selftest \
  $(VIEW_CORNERS:%=views-lib-%) $(VIEW_MODES:%=views-sdc-%)

# Views of release 1.0, of revision 2, of the 1.2 GHz grade, of the spare-cell base, of revision 3, of the
# compact derivative and of the low-power build
views: build-views eco-views grade-views spare-views eco2-views compact-views lowpower-views

check-views: build-check-views eco-check-views grade-check-views spare-check-views eco2-check-views compact-check-views \
  lowpower-check-views

# Views of the layout in this build folder
build-views: views-gds views-lef $(VIEW_CORNERS:%=views-lib-%) views-netlist views-spef views-sdc
	ls -l $(VIEWS_DIR)
	cat $(VIEW_CORNERS:%=$(VIEWS_WORK)/leakage_%.txt)

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

# $(call view_stage,name,script,inputs,outputs[,environment])
define view_stage
	$(STAGE) --name views-$(1) --log $(LAYOUT_DIR)/logs/views-$(1).log \
	  --inputs flow/settings.tcl flow/$(2).tcl $(3) \
	  --outputs $(4) -- \
	  $(if $(5),env $(5)) $(LAYOUT) flow/$(2).tcl
endef

# Layout, copied as it is
views-gds: $(VIEW_GDS_TARGET) | $(VIEWS_DIR)
	$(STAGE) --name views-gds --inputs $(FINAL_GDS) --outputs $(VIEWS_DIR)/$(DESIGN).gds -- \
	  cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds

# Parasitics of both corners from one extraction
views-spef: $(VIEW_LAYOUT_TARGET) | $(VIEWS_DIR)
	$(STAGE) --name views-spef --log $(LAYOUT_DIR)/logs/views-spef.log \
	  --inputs flow/settings.tcl flow/views_spef.tcl $(FINAL_DEF) \
	  --outputs $(VIEW_SPEF) -- \
	  $(EXTRACT) flow/views_spef.tcl

# Abstract
views-lef: $(VIEW_LAYOUT_TARGET) | $(VIEWS_DIR)
	$(call view_stage,lef,views_abstract,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN).lef)

# Netlist without physical cells
views-netlist: $(VIEW_LAYOUT_TARGET) | $(VIEWS_DIR)
	$(call view_stage,netlist,views_netlist,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN).v)

# Constraints of each mode, resolved on the final layout
views-sdc: $(VIEW_MODES:%=views-sdc-%)

$(VIEW_MODES:%=views-sdc-%): views-sdc-%: views-spef | $(VIEWS_DIR)
	$(call view_stage,sdc-$*,views_sdc,$(CORNERS_TCL) constraints/$*$(MODE_SDC_SUFFIX).sdc $(FLOW_SDC) $(PORT_BUDGETS_TCL) $(FINAL_ODB) \
	  $(VIEW_SPEF),$(VIEWS_DIR)/$(DESIGN)_$*.sdc,VIEW_MODE=$*)

# Functional constraints for the timing models, without the input driving cell
# The model would count the driver's delay into every arc, and the chip brings its own drivers.
views-model-sdc: | $(VIEWS_WORK)
	$(STAGE) --name views-model-sdc --inputs $(MODEL_SDC:$(MODEL_SDC_DIR)/%=constraints/%) --outputs $(MODEL_SDC) -- \
	  bash -c 'mkdir -p $(MODEL_SDC_DIR) && for file in $(MODEL_SDC:$(MODEL_SDC_DIR)/%=constraints/%); do \
	    sed "/^[[:space:]]*set_driving_cell/d" $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done'

# Timing model and leakage of each corner, each with that corner alone
$(VIEW_CORNERS:%=views-lib-%): views-lib-%: views-spef views-model-sdc | $(VIEWS_DIR)
	$(call view_stage,lib-$*,views_timing,$(CORNERS_TCL) flow/corner_session.tcl $(MODEL_SDC) $(PORT_BUDGETS_TCL) $(FINAL_ODB) \
	  $(VIEWS_DIR)/$(DESIGN)_$*.spef,\
	  $(VIEWS_DIR)/$(DESIGN)_$*.lib $(VIEWS_WORK)/arcs_$*.txt $(VIEWS_WORK)/leakage_$*.txt,\
	  VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC_DIR)/func$(MODE_SDC_SUFFIX).sdc VIEW_ARCS=$(VIEWS_WORK)/arcs_$*.txt)

# Every mode at both corners, in the layout and in the views
CHECK_SESSIONS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode):%))
SIGNOFF_REPORT := $(BUILD)/signoff/$(DESIGN)/report.json
VIEWS_TOLERANCE_PS := 2.0

# Views against the layout
build-check-views: build-views
	rm -f $(VIEWS_WORK)/model_arcs_*.txt $(VIEWS_WORK)/timing_*.txt
	$(LAYOUT) flow/check_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/check_abstract.log | grep -E '^(PASS|FAIL|obstructions)'
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(MODEL_TIMER) flow/check_models.tcl 2>&1 | tee $(VIEWS_WORK)/check_model_$$corner.log \
	    | grep -E '^model '; \
	done
	for session in $(CHECK_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_FIGURES=$(VIEWS_WORK)/timing_layout_$${mode}_$$corner.txt \
	    $(LAYOUT_TIMER) flow/check_views_layout.tcl 2>&1 | tee $(VIEWS_WORK)/check_layout_$${mode}_$$corner.log \
	    | grep -E '^layout '; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_FIGURES=$(VIEWS_WORK)/timing_views_$${mode}_$$corner.txt \
	    $(MODEL_TIMER) flow/check_views_netlist.tcl 2>&1 | tee $(VIEWS_WORK)/check_views_$${mode}_$$corner.log \
	    | grep -E '^views '; \
	done
	python3 scripts/check_views.py --work $(VIEWS_WORK) --require $(VIEW_FILES) --timing $(CHECK_SESSIONS) \
	  --models $(VIEW_CORNERS) --tolerance $(VIEWS_TOLERANCE_PS) --signoff $(SIGNOFF_REPORT) --layout-def $(FINAL_DEF) \
	  | tee $(VIEWS_WORK)/check_views.txt

# Bad figures, with one slack 20 ps off, on which the comparison must fail
VIEWS_SELFTEST_LOG := $(VIEWS_WORK)/selftest.log

check-views-selftest: | $(VIEWS_WORK)
	@if python3 scripts/check_views.py --work tests/cases/views_bad --timing func:SS \
	    --tolerance $(VIEWS_TOLERANCE_PS) > $(VIEWS_SELFTEST_LOG) 2>&1; then \
	  echo "check-views-selftest: the bad figures passed (log $(VIEWS_SELFTEST_LOG))"; exit 1; \
	elif ! grep -q "^FAIL  func SS setup: views 3.16 ps, layout 22.73 ps" $(VIEWS_SELFTEST_LOG) || \
	    ! grep -q "^check-views: 1 of 3 comparisons failed" $(VIEWS_SELFTEST_LOG); then \
	  echo "check-views-selftest: failed, but not on the setup slack alone (log $(VIEWS_SELFTEST_LOG))"; exit 1; \
	else \
	  echo "check-views-selftest: the bad figures failed as expected:"; \
	  grep -E "^(FAIL|check-views)" $(VIEWS_SELFTEST_LOG); \
	fi
