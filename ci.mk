# Continuous integration

# Chains
# Each chain runs its members one after the other, and no two chains build in the same folder. Run a chain alone
# without -j, because its members run make again in one build folder.
.PHONY: ci base-ci bench-ci eco2-ci grade-ci spare-ci

base-ci: ci-flow early check-layout check-layout-selftest check-views-selftest check-release-gds-selftest

bench-ci: test-model test-bench test-eco eco-tests-on-release test-eco-counter-resets test-eco-counter-resets-on-release

eco2-ci: test-eco2 eco2-tests-on-rev2

grade-ci: test-grade test-grade-gap test-grade-gap-on-rev2 test-grade-gap-off-by-one test-grade-phase-sweep \
  grade-ci-flow grade-early check-lef-dropin-selftest test-margin-wires

spare-ci: test-spare spare-ci-flow spare-early spare-placed-check

# Chains of make ci
# A chain is added by its name here, with the stages that it reads and its cores below.
CI_CHAINS := base-ci bench-ci eco2-ci grade-ci spare-ci compact-ci lowpower-ci

# Stages that several chains read
# Each is built once, before the chains that read it start, and the chains do not build it again.
CI_SHARED := pins eco-source eco2-source grade-source lowpower-source lowpower-pin-source
CI_LOGS := $(BUILD)/ci
CI_RUNS := $(CI_CHAINS:%=$(CI_LOGS)/%.log)

$(CI_LOGS)/base-ci.log: pins
$(CI_LOGS)/bench-ci.log: eco-source
$(CI_LOGS)/eco2-ci.log: eco2-source
$(CI_LOGS)/grade-ci.log: pins eco-source grade-source
$(CI_LOGS)/spare-ci.log: pins eco-source
$(CI_LOGS)/compact-ci.log: eco2-source
$(CI_LOGS)/lowpower-ci.log: lowpower-source lowpower-pin-source

# Cores of each sign-off run in a chain
# The chains run at once, so these add up to 16 on 15 cores. The chains with mutants get 3, and the base and
# grade chains, whose sign-off runs are short, 1.
CI_THREADS_base-ci := 1
CI_THREADS_bench-ci := 3
CI_THREADS_eco2-ci := 3
CI_THREADS_grade-ci := 1
CI_THREADS_spare-ci := 2
CI_THREADS_compact-ci := 3
CI_THREADS_lowpower-ci := 3

# Run the chains side by side
# A failing chain does not stop the others, so that one run reports every failure.
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/chains.txt
	@echo "ci: $(CI_CHAINS) side by side, logs in $(CI_LOGS)"
	@start=$$(date +%s); status=0; \
	$(SUBMAKE) --keep-going -j $(words $(CI_CHAINS)) --output-sync=recurse $(CI_RUNS) || status=1; \
	cat $(CI_LOGS)/chains.txt 2>/dev/null || true; \
	if [ $$status = 0 ]; then \
	  echo "ci: all chains passed in $$(($$(date +%s) - start)) s"; \
	else \
	  echo "ci: failed after $$(($$(date +%s) - start)) s"; exit 1; \
	fi

# Run one chain in a make of its own, and print its log when it ends
.PHONY: $(CI_RUNS)
$(CI_RUNS): $(CI_LOGS)/%.log:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	if $(SUBMAKE) -j1 $(addprefix -o ,$(CI_SHARED)) $* CI_THREADS=$(CI_THREADS_$*) > $@ 2>&1; then \
	  verdict=passed; \
	else \
	  verdict=failed; \
	fi; \
	cat $@; \
	echo "ci: $* $$verdict in $$(($$(date +%s) - start)) s" | tee -a $(CI_LOGS)/chains.txt; \
	test $$verdict = passed
