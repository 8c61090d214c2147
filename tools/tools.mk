# Tool command lines

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Synthesis: output folder, flow SDC, then the RTL files
# A build that weighs power sets SYNTH_POWER_WEIGHT, which then joins the command and so the stage's stamp.
SYNTH_POWER_WEIGHT ?=
SYNTH_ACTIVITY ?=
SYNTHESIZE = $(if $(SYNTH_POWER_WEIGHT)$(SYNTH_ACTIVITY),env SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) \
  SYNTH_ACTIVITY=$(SYNTH_ACTIVITY) )gatesyn tools/synth.tcl

# Value dump of the workload's ports, as synthesis reads it
SIMULATE_PORT_DUMP = -vcd {file} --public-depth 2

# Layout: one script a stage
LAYOUT = laypnr -exit

# Equivalence of a layout netlist with the RTL
# The reference drops scan_out, which the RTL ties low and the chains drive. The job holds scan_en low.
EQUIV_JOB = tools/equivalence_job.py
EQUIV_PREPARE = python3 $(EQUIV_JOB)
EQUIV_REFERENCE = gatesyn ref --top sawatch_pnc --remove-port scan_out
EQUIV_CHECK = eqcheck --config

# Simulation
SIMULATE = poppy sim
SIMULATE_OPTIONS = --timescale 1ns/1ps

# Gate-level runs without cell delays, the kit's registers starting unknown
SIMULATE_GATES = -nospecify

# Whole workload runs start the kit's registers at random values and other registers at zero, as a powered-up
# chip would, because the datapath registers are not reset.
SIMULATE_GATES_SEEDED = -nospecify -initreg random:1 --x-initial 0

# Activity of one window as SAIF, from its start in ps to the end of the run
SIMULATE_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start_ps}

# The layout tool's own check of routed wiring for opens, dead ends, rings and joints
WIRING_CHECK = laypnr -exit tools/wiring_check.tcl

# The layout tool's own command that keeps chosen nets to a range of routing layers
NET_LAYERS_HOOK = tools/net_layers.tcl

# The layout tool's own pricing of a workload's power in placement and repair
POWER_TEST_HOOK = tools/power_test.tcl
