#!/usr/bin/env python3
"""Control outputs known after reset, in four states from all-X"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
CLK_PERIOD_NS = 0.941
HCLK_PERIOD_NS = 2.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL named by the design description")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="models of kit cells that the RTL instantiates")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist (repeatable)")
    parser.add_argument("--sram-model", required=True, help="simulation model of the SRAM macro")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--gate-options", default="", help="simulator options for a gate-level run")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--cycles", type=int, default=300, help="clk cycles checked after both resets end")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--figures", help="file to write the figures into")
    options = parser.parse_args()

    # Collect the designs to simulate
    runs = []
    try:
        if options.rtl:
            files, _ = simulation.design_files(options.design)
            runs.append(("rtl", options.rtl_models + [options.sram_model] + files, []))
        if options.netlist:
            models = simulation.kit_models(options.platform, os.path.join(options.work, "cell_models"))
        for path in options.netlist:
            if not os.path.isfile(path):
                raise simulation.SimulationError(f"missing netlist {path}")
            name = os.path.splitext(os.path.basename(path))[0]
            runs.append((name, [path] + models + [options.sram_model], simulation.words(options.gate_options)))
    except (OSError, KeyError, simulation.SimulationError) as error:
        print(f"FAIL  cannot prepare the runs: {error}")
        return 1
    if not runs:
        print("FAIL  nothing to simulate")
        return 1

    # Simulate each from all-X with both resets at their minimum lengths
    failures = 0
    figures = []
    minimum_clk = options.cycles - 1
    minimum_hclk = int(options.cycles * CLK_PERIOD_NS / HCLK_PERIOD_NS) - 1
    for name, files, gate_options in runs:
        print(f"{name}: resets at their minimum lengths, then {options.cycles} clk cycles of control outputs",
              flush=True)
        command = (simulation.words(options.simulator) + gate_options + files
                   + [HARNESS, "--top", "reset_x_tb", f"+cycles={options.cycles}"])
        try:
            code, output = simulation.run(command, os.path.join(options.work, f"{name}.log"), options.timeout)
        except simulation.SimulationError as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        for line in output.splitlines():
            if line.startswith(("UNKNOWN", "final", "RESETX core", "RESETX read")) or "released" in line:
                print(f"  {line}")
        summary = re.search(r"^RESETX samples clk (\d+) hclk (\d+) unknown (\d+)\s*$", output, re.M)
        if code != 0 or not summary:
            print(f"FAIL  {name}: the run ended with exit code {code}"
                  + ("" if summary else " and no summary line"))
            failures += 1
            continue
        clk_samples, hclk_samples, unknown = (int(value) for value in summary.groups())
        passed = unknown == 0 and clk_samples >= minimum_clk and hclk_samples >= minimum_hclk
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {unknown} unknown values in {clk_samples} clk and "
              f"{hclk_samples} hclk samples of s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout "
              f"and ahb_hresp", flush=True)
        failures += not passed

        # The drop flags, read once the core is active, must be known and at their reset value
        active = re.search(r"^RESETX core active after \d+ CORE_STATUS reads: (\d)\s*$", output, re.M)
        flags = re.search(r"^RESETX read DROP_FLAGS (\S+) response (\S)\s*$", output, re.M)
        flags_passed = bool(active and flags and active.group(1) == "1" and flags.group(2) == "0"
                            and re.fullmatch(r"0{8}", flags.group(1)))
        print(f"{'PASS' if flags_passed else 'FAIL'}  {name}: DROP_FLAGS after the core reset "
              + (f"reads {flags.group(1)} with response {flags.group(2)}, 00000000 and OKAY expected" if flags
                 else "was not read"), flush=True)
        failures += not flags_passed
        figures.append(f"reset_x_unknown_{name} {unknown}")

    if options.figures:
        with open(options.figures, "w") as handle:
            handle.write("\n".join(figures) + "\n")
    print(f"reset X check: {failures} runs failed" if failures else "reset X check: every control output known")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
