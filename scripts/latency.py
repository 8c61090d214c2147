#!/usr/bin/env python3
"""Workload latency in the RTL and in every netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

LATENCY_LIMIT = 40


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default="rtl/pnc_pkg.sv", help="RTL package that states LATENCY")
    parser.add_argument("--rtl", action="store_true", help="run the RTL named by the design description too")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="models of kit cells that the RTL instantiates")
    parser.add_argument("--netlist", action="append", default=[], help="NAME=PATH of a netlist (repeatable)")
    parser.add_argument("--sram-model", required=True, help="simulation model of the SRAM macro")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--gate-options", default="", help="simulator options for a gate-level run")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.941", help="the workload run")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--figures", help="file to write the figures into")
    options = parser.parse_args()

    # Read the stated latency and collect the runs
    runs = []
    try:
        text = open(options.package).read()
        stated = re.findall(r"localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;", text)
        if len(stated) != 1:
            raise ValueError(f"{options.package} states LATENCY {len(stated)} times")
        latency = int(stated[0])
        files, bench = simulation.design_files(options.design)
        package_name = os.path.basename(options.package)
        design_files = [path for path in files if os.path.basename(path) != package_name]
        if options.rtl:
            runs.append(("rtl", [options.package] + options.rtl_models + [options.sram_model] + design_files + bench,
                         []))
        if options.netlist:
            models = simulation.kit_models(options.platform, os.path.join(options.work, "cell_models"))
        for entry in options.netlist:
            name, _, path = entry.partition("=")
            if not path or not os.path.isfile(path):
                raise ValueError(f"missing netlist in '{entry}'")
            runs.append((name, [options.package] + bench + [path] + models + [options.sram_model],
                         simulation.words(options.gate_options)))
    except (OSError, KeyError, ValueError, simulation.SimulationError) as error:
        print(f"FAIL  cannot prepare the runs: {error}")
        return 1
    if not runs:
        print("FAIL  nothing to simulate")
        return 1
    print(f"LATENCY is {latency} cycles in {options.package} (requirement: at most {LATENCY_LIMIT})", flush=True)

    # Run the workload on each and compare its figure
    failures = 0
    measured = {}
    for name, sources, gate_options in runs:
        print(f"{name}: workload run", flush=True)
        command = (simulation.words(options.simulator) + gate_options + sources + ["--top", "pnc_tb"]
                   + simulation.words(options.plusargs))
        try:
            code, output = simulation.run(command, os.path.join(options.work, f"{name}.log"), options.timeout)
        except simulation.SimulationError as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        passed, errors = simulation.bench_verdict(output)
        figure = simulation.figures(output).get("latency_cycles")
        measured[name] = figure
        for line in output.splitlines():
            if "latency" in line:
                print(f"  {line}")
        good = (code == 0 and passed and figure is not None and int(figure) == latency
                and latency <= LATENCY_LIMIT)
        print(f"{'PASS' if good else 'FAIL'}  {name}: latency {figure} cycles, LATENCY {latency}; bench "
              f"{'passed' if passed else 'failed'} with exit code {code}"
              + (f", first error: {errors[0]}" if errors else ""), flush=True)
        failures += not good

    # Write the figures
    if options.figures:
        with open(options.figures, "w") as handle:
            handle.write(f"latency_stated_cycles {latency}\n")
            for name, figure in measured.items():
                handle.write(f"latency_{name}_cycles {figure}\n")
    print(f"latency: {failures} runs failed" if failures else "latency: equal to LATENCY in every run")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
