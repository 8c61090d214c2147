# Tool command lines

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Synthesis: output folder, flow SDC, then the RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one script a stage
LAYOUT = laypnr -exit

# Equivalence of a layout netlist with the RTL
# The reference drops scan_out, which the RTL ties low and the chains drive; scan_en is held low.
EQUIV_PREPARE = python3 tools/eqcheck_job.py
EQUIV_REFERENCE = gatesyn ref --top sawatch_pnc --remove-port scan_out
EQUIV_CHECK = eqcheck --config

# Simulation
SIMULATE = poppy sim
