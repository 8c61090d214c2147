# Sign-off

OWN_DIR := $(BUILD)/own_checks
REPORTS_DIR := $(BUILD)/reports
OWN_REPORT := $(REPORTS_DIR)/own_checks.txt
OWN_FIGURES := $(REPORTS_DIR)/own_checks
FINAL_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
SRAM_MODEL := sim/fakeram_256x128.sv
RTL_CELL_MODELS := sim/ICGx2_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv
POWER_ANALYSIS := openroad -exit -no_init

# Checked layout and netlist
# They are the final layout and its hand-off netlist unless set to an earlier stage. The checks read these files
# as they are, and only make signoff builds them first.
CHECK_LAYOUT ?= $(FINAL_DEF)
CHECK_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?=

# A dry run must not start the sign-off command or the checks, so the recipes call make through a variable
SUBMAKE = $(MAKE) --no-print-directory

SIMULATOR_ARGS = --simulator "$(SIMULATE) $(SIMULATE_OPTIONS)" --sram-model $(SRAM_MODEL)
OWN_CHECKS := check-scan check-reset-x check-cell-mix check-utilization check-power check-latency

.PHONY: signoff signoff-release own-checks check-selftests path-report $(OWN_CHECKS)

# Parasitics for the power check
# The power check reads the parasitics that the sign-off command extracted, where it got that far.
SIGNOFF_SPEF := $(BUILD)/signoff/$(DESIGN)/parasitics/SS.spef

# Extra options of the sign-off command, such as --record or -j
SIGNOFF_FLAGS ?=

# Release 1.0, its ECO, the 1.2 GHz grade, the spare-cell base, ECO 2, the compact derivative and the low-power
# build, each with the sign-off command and the own checks
signoff:
	status=0; \
	$(SUBMAKE) signoff-release || status=1; \
	$(SUBMAKE) signoff-eco1 || status=1; \
	$(SUBMAKE) signoff-grade || status=1; \
	$(SUBMAKE) signoff-spare || status=1; \
	$(SUBMAKE) signoff-eco2 || status=1; \
	$(SUBMAKE) signoff-compact || status=1; \
	$(SUBMAKE) signoff-lowpower || status=1; \
	exit $$status

# Run every check even when one fails, and fail when any did
signoff-release: final views-netlist
	mkdir -p $(REPORTS_DIR)
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(REPORTS_DIR)/signoff.log || status=1; \
	$(SUBMAKE) own-checks $$(test -f $(SIGNOFF_SPEF) && echo POWER_SPEF=$(SIGNOFF_SPEF)) || status=1; \
	exit $$status

$(OWN_FIGURES):
	mkdir -p $@

# Own checks, each with its log and figures in build/reports/own_checks
own-checks:
	mkdir -p $(OWN_FIGURES)
	failed=""; \
	echo "Own sign-off checks of $(CHECK_LAYOUT)" > $(OWN_REPORT); \
	for check in $(OWN_CHECKS); do \
	  rm -f $(OWN_FIGURES)/$$check.txt; \
	  if $(SUBMAKE) $$check > $(OWN_FIGURES)/$$check.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed="$$failed $$check"; \
	  fi; \
	  echo "$$verdict  $$check"; \
	  echo "$$verdict  $$check (log $(OWN_FIGURES)/$$check.log)" >> $(OWN_REPORT); \
	  if [ -f $(OWN_FIGURES)/$$check.txt ]; then sed 's/^/    /' $(OWN_FIGURES)/$$check.txt >> $(OWN_REPORT); fi; \
	done; \
	echo "figures in $(OWN_REPORT)"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Scan shift through every chain
# A build whose SRAM enables are held low in shift names --sram-idle, so that the check fails when a macro is
# enabled or written at an edge of its clock during the shift.
SCAN_CHECK_OPTIONS ?=

check-scan: | $(OWN_FIGURES)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(LAYOUT_DIR)/scan_chains.txt \
	  $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES)" --work $(OWN_DIR)/scan \
	  --figures $(OWN_FIGURES)/$@.txt $(SCAN_CHECK_OPTIONS)

# Control outputs known after reset, RTL and netlist
check-reset-x: | $(OWN_FIGURES)
	python3 scripts/reset_x.py --rtl --design $(DESIGN_JSON) --rtl-models $(RTL_CELL_MODELS) --netlist $(CHECK_NETLIST) \
	  $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES)" --work $(OWN_DIR)/reset_x \
	  --figures $(OWN_FIGURES)/$@.txt

# SLVT share and clock gating
check-cell-mix: | $(OWN_FIGURES)
	python3 scripts/cell_mix.py --netlist $(CHECK_NETLIST) --figures $(OWN_FIGURES)/$@.txt

# Utilization as specified, at the floorplan and on the checked layout
# The netlist is the one that the floorplan was made from, which an ECO build names.
UTILIZATION_SYNTH ?= $(SYNTH_NETLIST)
# A layout with its own target names it, such as --target 0.70 --count-spares
UTILIZATION_OPTIONS ?=

check-utilization: | $(OWN_FIGURES)
	python3 scripts/utilization.py --synth $(UTILIZATION_SYNTH) --floorplan $(LAYOUT_DIR)/5_scan_swap.def \
	  --final $(CHECK_LAYOUT) --figures $(OWN_FIGURES)/$@.txt $(UTILIZATION_OPTIONS)

# The workload run and the functional constraints of the checked design
# Empty, the scripts take release 1.0's: the workload at 941 ps, timed with constraints/func.sdc.
WORKLOAD_PLUSARGS ?=
POWER_MODE_SDC ?=

# Power targets of a build that sets them, such as --load-max-mw 14.08 --leakage-max-mw 0.394
# The leakage target is judged on the standard cells' leakage with the default activity, as the timing views give
# it, because the load window's leakage depends on its states (0.441 mW on release 1.5 against 0.394 mW).
POWER_TARGET_OPTIONS ?=

# Leakage analysis
# The leakage is taken with the layout tool, which measures it for the timing views. OpenROAD's power analysis
# gives the combinational cells of the same layout more leakage (0.408 mW for the standard cells of release 1.5).
LEAKAGE_ANALYSIS = $(LAYOUT)
POWER_TARGET_ARGS = $(if $(POWER_TARGET_OPTIONS),$(POWER_TARGET_OPTIONS) --leakage-tool "$(LEAKAGE_ANALYSIS)")

# Idle and full-load power of the workload
check-power: | $(OWN_FIGURES)
	python3 scripts/power_windows.py --netlist $(CHECK_NETLIST) --layout $(CHECK_LAYOUT) --design $(DESIGN_JSON) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(if $(WORKLOAD_PLUSARGS),--plusargs "$(WORKLOAD_PLUSARGS)") \
	  $(if $(POWER_MODE_SDC),--sdc $(POWER_MODE_SDC)) $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES_SEEDED)" \
	  --activity-options="$(SIMULATE_ACTIVITY)" --power-tool "$(POWER_ANALYSIS)" --work $(OWN_DIR)/power \
	  --figures $(OWN_FIGURES)/$@.txt $(POWER_TARGET_ARGS)

# Workload latency in the RTL and both netlists
check-latency: | $(OWN_FIGURES)
	python3 scripts/latency.py --rtl --design $(DESIGN_JSON) --package $(filter %/pnc_pkg.sv,$(RTL_FILES)) \
	  --rtl-models $(RTL_CELL_MODELS) --netlist synth=$(SYNTH_NETLIST) \
	  --netlist final=$(CHECK_NETLIST) $(if $(WORKLOAD_PLUSARGS),--plusargs "$(WORKLOAD_PLUSARGS)") \
	  $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES_SEEDED)" --work $(OWN_DIR)/latency --figures $(OWN_FIGURES)/$@.txt

# Comma inside a call argument
COMMA := ,

# Each check must fail on its bad input, with the failure that the input was made for
SELFTEST_DIR := $(OWN_DIR)/selftests

# $(call expect_failure,name,expected text,command)
define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the bad input passed (log $(SELFTEST_DIR)/$(1).log)"; exit 1; \
	elif ! grep -q "$(2)" $(SELFTEST_DIR)/$(1).log; then \
	  echo "$(1): failed, but not with '$(2)' (log $(SELFTEST_DIR)/$(1).log)"; exit 1; \
	else \
	  echo "$(1): the bad input failed as expected: $$(grep -m1 "$(2)" $(SELFTEST_DIR)/$(1).log)"; \
	fi
endef

check-selftests:
	$(call expect_failure,scan,FAIL  chain 3: pattern emerged after 2 cycles,\
	  python3 scripts/scan_shift.py --netlist tests/cases/scan_bad/netlist.v \
	  --chains tests/cases/scan_bad/scan_chains.txt $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES)" \
	  --work $(SELFTEST_DIR)/scan)
	$(call expect_failure,reset-x,FAIL  netlist: [1-9][0-9]* unknown values,\
	  python3 scripts/reset_x.py --netlist tests/cases/reset_x_bad/netlist.v $(SIMULATOR_ARGS) \
	  --gate-options="$(SIMULATE_GATES)" --work $(SELFTEST_DIR)/reset_x)
	$(call expect_failure,cell-mix,FAIL  SLVT share,\
	  python3 scripts/cell_mix.py --netlist tests/cases/cell_mix_bad/netlist.v)
	$(call expect_failure,cell-mix-gating,FAIL  25.0% of flip-flops behind clock gates,\
	  python3 scripts/cell_mix.py --netlist tests/cases/cell_mix_bad/netlist.v)
	$(call expect_failure,utilization,FAIL  floorplan utilization 30.00%,\
	  python3 scripts/utilization.py --synth tests/cases/utilization_bad/synth.v \
	  --floorplan tests/cases/utilization_bad/floorplan.def --final tests/cases/utilization_bad/final.def)
	$(call expect_failure,latency,FAIL  synth: latency 32 cycles$(COMMA) LATENCY 34,\
	  python3 scripts/latency.py --package tests/cases/latency_stale/pnc_pkg.sv --netlist synth=$(SYNTH_NETLIST) \
	  $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES_SEEDED)" --work $(SELFTEST_DIR)/latency)
	$(call expect_failure,power,FAIL  idle standard-cell power,\
	  sed -f tests/cases/power_gates_open/open_root_gates.sed $(CHECK_NETLIST) > $(SELFTEST_DIR)/gates_open.v && \
	  python3 scripts/power_windows.py --netlist $(SELFTEST_DIR)/gates_open.v --layout $(CHECK_LAYOUT) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES_SEEDED)" \
	  --activity-options="$(SIMULATE_ACTIVITY)" --power-tool "$(POWER_ANALYSIS)" --work $(SELFTEST_DIR)/power)

# Each power target of the low-power build must fail on its bad input
# Release 1.5's final layout draws more than the full-load target. Its copy with the RVT buffers swapped to SLVT
# leaks more than release 1.5, and its leakage is taken alone, without the workload run.
SELFTEST_LOAD_MAX_MW = $(LOWPOWER_LOAD_MAX_MW)
SELFTEST_LEAKAGE_MAX_MW = $(LOWPOWER_LEAKAGE_MAX_MW)
TARGET_SELFTEST_NETLIST = $(COMPACT_BUILD)/views/$(DESIGN).v
TARGET_SELFTEST_LAYOUT = $(COMPACT_FINAL_DIR)/$(DESIGN).def
TARGET_SELFTEST_SPEF = $(COMPACT_SIGNOFF_DIR)/parasitics/SS.spef
LEAKY_SWAP := tests/cases/power_leakage_slvt/swap_to_slvt.sed

.PHONY: check-power-target-selftest

check-power-target-selftest:
	$(call expect_failure,power-load-target,FAIL  full-load standard-cell power [0-9],\
	  python3 scripts/power_windows.py --netlist $(TARGET_SELFTEST_NETLIST) --layout $(TARGET_SELFTEST_LAYOUT) \
	  --design $(COMPACT_DESIGN) --spef $(TARGET_SELFTEST_SPEF) $(SIMULATOR_ARGS) \
	  --gate-options="$(SIMULATE_GATES_SEEDED)" --activity-options="$(SIMULATE_ACTIVITY)" \
	  --power-tool "$(POWER_ANALYSIS)" --work $(SELFTEST_DIR)/power_load --load-max-mw $(SELFTEST_LOAD_MAX_MW))
	$(call expect_failure,power-leakage-target,FAIL  standard-cell leakage [0-9],\
	  sed -f $(LEAKY_SWAP) $(TARGET_SELFTEST_NETLIST) > $(SELFTEST_DIR)/leaky.v && \
	  sed -f $(LEAKY_SWAP) $(TARGET_SELFTEST_LAYOUT) > $(SELFTEST_DIR)/leaky.def && \
	  python3 scripts/power_windows.py --netlist $(SELFTEST_DIR)/leaky.v --layout $(SELFTEST_DIR)/leaky.def \
	  --spef $(TARGET_SELFTEST_SPEF) --leakage-tool "$(LEAKAGE_ANALYSIS)" --work $(SELFTEST_DIR)/power_leakage \
	  --leakage-only --leakage-max-mw $(SELFTEST_LEAKAGE_MAX_MW))

# The SRAM item of the scan check must fail on a netlist whose table macro is enabled in shift
# The small case needs no layout. The compact derivative's netlist and chains can be named instead, as revision 3
# takes the table's enable straight from its register.
SCAN_SRAM_SELFTEST_NETLIST ?= tests/cases/scan_sram_bad/netlist.v
SCAN_SRAM_SELFTEST_CHAINS ?= tests/cases/scan_sram_bad/scan_chains.txt

.PHONY: check-scan-sram-selftest

check-scan-sram-selftest:
	$(call expect_failure,scan-sram,FAIL  SRAM u_tapgen.u_table.u_ram: [1-9][0-9]* enabled,\
	  python3 scripts/scan_shift.py --netlist $(SCAN_SRAM_SELFTEST_NETLIST) --chains $(SCAN_SRAM_SELFTEST_CHAINS) \
	  $(SIMULATOR_ARGS) --gate-options="$(SIMULATE_GATES)" --work $(SELFTEST_DIR)/scan_sram --sram-idle)

# Worst paths of the sign-off timing reports, and the worst path into and out of each SRAM at SS and FF
SIGNOFF_TIMING := $(BUILD)/signoff/$(DESIGN)/timing
PATHS_DIR := $(REPORTS_DIR)/paths

path-report:
	mkdir -p $(PATHS_DIR)
	python3 scripts/worst_paths.py func-SS-setup=$(SIGNOFF_TIMING)/func/SS/setup.rpt \
	  func-FF-hold=$(SIGNOFF_TIMING)/func/FF/hold.rpt shift-SS-setup=$(SIGNOFF_TIMING)/shift/SS/setup.rpt \
	  shift-SS-hold=$(SIGNOFF_TIMING)/shift/SS/hold.rpt shift-FF-hold=$(SIGNOFF_TIMING)/shift/FF/hold.rpt \
	  > $(PATHS_DIR)/worst_paths.tsv
	for corner in SS FF; do \
	  PATH_CORNER=$$corner PATH_REPORT=$(PATHS_DIR)/macro_paths_$$corner.txt \
	    PATH_SPEF=$(BUILD)/signoff/$(DESIGN)/parasitics/$$corner.spef $(LAYOUT) flow/macro_paths.tcl \
	    > $(PATHS_DIR)/macro_paths_$$corner.log; \
	done
	column -t -s "$$(printf '\t')" $(PATHS_DIR)/worst_paths.tsv
	grep -h -v "^#" $(PATHS_DIR)/macro_paths_SS.txt $(PATHS_DIR)/macro_paths_FF.txt | grep -P "^(SS|FF)\t"
