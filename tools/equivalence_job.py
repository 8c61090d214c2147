#!/usr/bin/env python3
"""Equivalence job for a layout netlist."""

import argparse
import os
import re
import shutil


def strip_scan_outputs(source, target):
    """Copy a netlist with scan_out turned from a port into a wire."""
    text = open(source).read()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;",
                  text[header_end:], count=1)
    open(target, "w").write(header + body)


def synthesized_name(register, synthesized):
    """The name that synthesis gave an RTL register's cell in its netlist."""
    pattern = re.compile(r"\\(" + re.escape(register) + r"\$\S+)\s")
    found = set(pattern.findall(open(synthesized).read()))
    if len(found) != 1:
        raise SystemExit(f"equivalence_job: register {register} has {len(found)} cells in {synthesized}")
    return found.pop()


def rename_registers(path, names_file, synthesized):
    """Give cells of the copied netlist the names that synthesis gave the RTL registers they hold.

    The checker pairs registers by these names, and one held under another name, such as a spare flip-flop
    taken into use, is otherwise left without a partner."""
    text = open(path).read()
    for number, line in enumerate(open(names_file).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields):
            raise SystemExit(f"equivalence_job: {names_file} line {number} not read: {line}")
        cell, register = fields
        register = synthesized_name(register, synthesized)
        text, count = re.subn(rf"(\s){re.escape(cell)}(\s*\()", lambda match: f"{match.group(1)}\\{register} "
                              f"{match.group(2)}", text)
        if count != 1:
            raise SystemExit(f"equivalence_job: cell {cell} found {count} times in {path}")
        print(f"renamed {cell} to {register}")
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--names", help="cell and RTL register name a line, for cells that hold a register under "
                                        "another name, such as a spare flip-flop taken into use")
    parser.add_argument("--synthesized", help="synthesized netlist, which gives the registers' cell names for --names")
    options = parser.parse_args()

    # Copy the inputs
    # The checker refuses links and inputs in its own folder, so the inputs go one folder below the real path.
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    strip_scan_outputs(options.netlist, os.path.join(inputs, "net.v"))
    shutil.rmtree(os.path.join(inputs, "hints"), ignore_errors=True)
    shutil.copytree(os.path.realpath(options.hints), os.path.join(inputs, "hints"))
    if options.names:
        if not options.synthesized:
            parser.error("--names needs --synthesized")
        rename_registers(os.path.join(inputs, "net.v"), options.names, options.synthesized)

    # Copy the libraries beside them
    libraries = []
    for library in options.libs:
        target = os.path.join(inputs, os.path.basename(library))
        shutil.copyfile(library, target)
        libraries.append(os.path.relpath(target, folder))

    # Write the job
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'sawatch_pnc'",
        "verilog_design2_top: 'sawatch_pnc'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        # The RTL reads past the end of an array in one place, which the reference keeps as x
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "hints: ['in/hints']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
        "threads: 6",
        f"budget_wall_s: {options.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")
    print(f"wrote {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
