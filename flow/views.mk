# Hand-off views of the final layout

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
MODEL_SDC_DIR := $(VIEWS_WORK)/constraints
MODEL_SDC := $(MODEL_SDC_DIR)/func.sdc $(MODEL_SDC_DIR)/$(notdir $(FLOW_SDC))
SDC_HELPER := /opt/signoff/sdc.tcl
MODEL_TIMER := sta -no_splash -exit

# The parasitics are extracted by OpenROAD, as sign-off extracts them
EXTRACT := openroad -no_splash -exit

export VIEWS_DIR VIEWS_WORK

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-model-sdc check-views \
  $(VIEW_CORNERS:%=views-lib-%) $(VIEW_MODES:%=views-sdc-%)

views: views-gds views-lef $(VIEW_CORNERS:%=views-lib-%) views-netlist views-spef views-sdc
	ls -l $(VIEWS_DIR)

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
views-gds: gds | $(VIEWS_DIR)
	$(STAGE) --name views-gds --inputs $(FINAL_GDS) --outputs $(VIEWS_DIR)/$(DESIGN).gds -- \
	  cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds

# Parasitics of both corners from one extraction
views-spef: final-layout | $(VIEWS_DIR)
	$(STAGE) --name views-spef --log $(LAYOUT_DIR)/logs/views-spef.log \
	  --inputs flow/settings.tcl flow/views_spef.tcl $(FINAL_DEF) \
	  --outputs $(VIEW_SPEF) -- \
	  $(EXTRACT) flow/views_spef.tcl

views-lef: final-layout | $(VIEWS_DIR)
	$(call view_stage,lef,views_abstract,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN).lef)

views-netlist: final-layout | $(VIEWS_DIR)
	$(call view_stage,netlist,views_netlist,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN).v)

# Constraints of each mode, resolved on the final layout
views-sdc: $(VIEW_MODES:%=views-sdc-%)

$(VIEW_MODES:%=views-sdc-%): views-sdc-%: views-spef | $(VIEWS_DIR)
	$(call view_stage,sdc-$*,views_sdc,$(CORNERS_TCL) constraints/$*.sdc $(FLOW_SDC) $(SDC_HELPER) $(FINAL_ODB) \
	  $(VIEW_SPEF),$(VIEWS_DIR)/$(DESIGN)_$*.sdc,VIEW_MODE=$*)

# Functional constraints for the timing models, without the input driving cell
# The model would count the driver's delay into every arc, and the chip brings its own drivers.
views-model-sdc: | $(VIEWS_WORK)
	$(STAGE) --name views-model-sdc --inputs constraints/func.sdc $(FLOW_SDC) --outputs $(MODEL_SDC) -- \
	  bash -c 'mkdir -p $(MODEL_SDC_DIR) && for file in constraints/func.sdc $(FLOW_SDC); do \
	    sed "/^[[:space:]]*set_driving_cell/d" $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done'

# Timing model of each corner, each written with that corner alone
$(VIEW_CORNERS:%=views-lib-%): views-lib-%: views-spef views-model-sdc | $(VIEWS_DIR)
	$(call view_stage,lib-$*,views_timing,$(CORNERS_TCL) $(MODEL_SDC) $(SDC_HELPER) $(FINAL_ODB) \
	  $(VIEWS_DIR)/$(DESIGN)_$*.spef,\
	  $(VIEWS_DIR)/$(DESIGN)_$*.lib $(VIEWS_WORK)/arcs_$*.txt,\
	  VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc VIEW_ARCS=$(VIEWS_WORK)/arcs_$*.txt)

# Abstract read back against the layout, and each model timed against the layout
check-views: views
	$(LAYOUT) flow/check_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/check_abstract.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(MODEL_TIMER) flow/check_models.tcl 2>&1 | tee $(VIEWS_WORK)/check_model_$$corner.log; \
	done
