# Power breakdown

# Layout, parasitics and window activity of the breakdown
# The defaults are the compact derivative's final layout, its sign-off parasitics at SS and the activity that its
# power check wrote. A later layout sets its own build folder and sign-off configuration, for example
# make power-breakdown BREAKDOWN_BUILD=build/lowpower BREAKDOWN_CONFIG=sawatch_pnc_lowpower
BREAKDOWN_BUILD ?= $(BUILD)/compact
BREAKDOWN_CONFIG ?= $(DESIGN)_compact
BREAKDOWN_DEF ?= $(BREAKDOWN_BUILD)/final/$(DESIGN).def
BREAKDOWN_SPEF ?= $(BUILD)/signoff/$(BREAKDOWN_CONFIG)/parasitics/SS.spef
BREAKDOWN_SDC ?= constraints/func.sdc
BREAKDOWN_SAIF_DIR ?= $(BREAKDOWN_BUILD)/own_checks/power
BREAKDOWN_OUT ?= $(BREAKDOWN_BUILD)/power_breakdown

# The totals must reproduce the power check's, where its figures exist
BREAKDOWN_REFERENCE ?= $(BREAKDOWN_BUILD)/reports/own_checks/check-power.txt

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py --def $(BREAKDOWN_DEF) --spef $(BREAKDOWN_SPEF) --sdc $(BREAKDOWN_SDC) \
	  --saif-dir $(BREAKDOWN_SAIF_DIR) $(if $(wildcard $(BREAKDOWN_REFERENCE)),--reference $(BREAKDOWN_REFERENCE)) \
	  --tool "$(POWER_ANALYSIS)" --platform $(PLATFORM_DIR) --out $(BREAKDOWN_OUT)
