#!/usr/bin/env python3
"""Standard-cell power by group, unit and kind of cell, and the clock network's capacitance"""

import argparse
import collections
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
BREAKDOWN_TCL = os.path.join(HERE, "power_breakdown.tcl")
WINDOWS = ("load", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POWER_ROW = re.compile(rf"^({'|'.join(GROUPS)})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", re.M)
KINDS = ("clock buffers", "clock gates", "flip-flops", "hold buffers", "repair buffers", "spare cells", "datapath")
REPAIR = re.compile(r"^(rebuffer|input|output|load_slew|split|wire)\d")
# Cells that the layout tool added carry no unit, so they are summed by the prefix of their name
ADDED = re.compile(r"^(clkbuf_|clkload|hold|rebuffer|remap|input|output|load_slew|split|wire|spare_|place|fanout|"
                   r"max_cap|max_length|TAP_|FILLER|PHY_)")
# Rounding of report_power's six digits over all instances stays far below this
TOLERANCE_MW = 0.002
TOLERANCE_SHARE = 1e-4
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


class BreakdownError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    """First level of the instance name, or the added cell's prefix."""
    plain = unescape(name)
    match = re.match(r"^([^./]+)[./]", plain)
    if match:
        return match.group(1)
    added = ADDED.match(plain)
    if added:
        return added.group(1).rstrip("_") + "*"
    return "top level"


def kind_of(name, master, clock_buffers):
    plain = unescape(name)
    if plain.startswith("spare_"):
        return "spare cells"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(DFF|SDF)", master):
        return "flip-flops"
    if name in clock_buffers or plain.startswith("clkbuf_"):
        return "clock buffers"
    if plain.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(plain):
        return "repair buffers"
    return "datapath"


def run_window(options, window, saif, work):
    """Run the Tcl breakdown on one window; the load window traces the clock networks."""
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=options.platform, BREAKDOWN_DEF=options.def_file,
                       BREAKDOWN_SDC=options.sdc, BREAKDOWN_SPEF=options.spef, BREAKDOWN_SAIF=saif,
                       BREAKDOWN_SCOPE=options.scope, BREAKDOWN_OUT=work)
    if window == WINDOWS[0]:
        environment["BREAKDOWN_CLOCK_PORTS"] = " ".join(options.clock_ports)
    log_path = os.path.join(work, "power.log")
    for stale in ("instances.json", "masters.tsv", "clock_nets.tsv"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    print(f"  {window}: power analysis of {saif} ... (log {log_path})", flush=True)
    start = time.time()
    try:
        result = subprocess.run(shlex.split(options.tool) + [BREAKDOWN_TCL], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, env=environment, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BreakdownError(f"{window}: power analysis did not finish: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    print(f"  {window}: power analysis took {time.time() - start:.0f} s, exit code {result.returncode}", flush=True)
    if result.returncode != 0:
        raise BreakdownError(f"{window}: power analysis failed with exit code {result.returncode} (log {log_path})")
    return result.stdout, log_path


def read_groups(text, window, log_path):
    """Groups in mW, as internal, switching, leakage and total."""
    rows = {group: [float(value) * 1e3 for value in values] for group, *values in POWER_ROW.findall(text)}
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise BreakdownError(f"{window}: the power report has no row for {', '.join(missing)} (log {log_path})")
    if rows["Total"][3] <= 0:
        raise BreakdownError(f"{window}: the power report gives a total of {rows['Total'][3]} mW (log {log_path})")
    annotated = re.findall(r"Annotated (\d+) pin activities", text)
    if not annotated or int(annotated[-1]) == 0:
        raise BreakdownError(f"{window}: no pin activity was annotated from the SAIF (log {log_path})")
    return rows, int(annotated[-1])


def read_instances(work, window):
    """Instance name -> (master, area, internal, switching, leakage, total), power in mW."""
    masters = {}
    path = os.path.join(work, "masters.tsv")
    try:
        with open(path) as handle:
            for line in handle:
                name, master, master_type, area = line.rstrip("\n").split("\t")
                masters[name] = (master, master_type, float(area))
        # The report escapes bus brackets as the layout does, which JSON does not allow, so the backslashes are doubled
        with open(os.path.join(work, "instances.json")) as handle:
            report = json.loads(re.sub(r'\\(?!")', r"\\\\", handle.read()))
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{window}: cannot read the instance report: {error}")
    entries = report if isinstance(report, list) else report.get("instances", report.get("Instances"))
    if not entries:
        raise BreakdownError(f"{window}: the instance report lists no instances")
    instances = {}
    for entry in entries:
        try:
            name = entry["name"]
            values = [float(entry[key]) * 1e3 for key in ("internal", "switching", "leakage", "total")]
        except (KeyError, TypeError, ValueError) as error:
            raise BreakdownError(f"{window}: cannot read the instance report's entry {entry}: {error}")
        if name not in masters:
            raise BreakdownError(f"{window}: instance {name} of the power report is not in the layout")
        master, master_type, area = masters[name]
        instances[name] = (master, master_type, area, *values)

    # Drop fillers and taps, which have no power model
    physical = [name for name, values in instances.items() if values[1] in PHYSICAL]
    drawing = [name for name in physical if any(instances[name][3:])]
    if drawing:
        raise BreakdownError(f"{window}: {len(drawing)} fillers or taps draw power, first {drawing[0]}")
    for name in physical:
        del instances[name]
    return instances, len(physical)


def check_sums(window, instances, groups):
    """The instances must add up to report_power's total and macro rows, column by column."""
    macros = [values for values in instances.values() if values[1] == "BLOCK"]
    for label, members, row in (("all instances", instances.values(), "Total"), ("macros", macros, "Macro")):
        for column, title in enumerate(("internal", "switching", "leakage", "total")):
            summed = sum(values[3 + column] for values in members)
            reported = groups[row][column]
            if abs(summed - reported) > max(TOLERANCE_MW, TOLERANCE_SHARE * abs(reported)):
                raise BreakdownError(f"{window}: {label} sum to {summed:.5f} mW {title}, report_power's {row} row "
                                     f"gives {reported:.5f} mW")
    cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    summed = sum(values[6] for values in instances.values() if values[1] != "BLOCK")
    if abs(summed - cells) > max(TOLERANCE_MW, TOLERANCE_SHARE * cells):
        raise BreakdownError(f"{window}: standard cells sum to {summed:.5f} mW, report_power gives {cells:.5f} mW")
    return cells, summed


def read_clock_trace(work):
    path = os.path.join(work, "clock_nets.tsv")
    ports, nets, sinks = {}, [], []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    ports[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "net":
                    nets.append((fields[1], fields[2], fields[3], float(fields[4]) * 1e15, float(fields[5]) * 1e15))
                elif fields[0] == "sink":
                    sinks.append((fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
                                  float(fields[7]), float(fields[8]), float(fields[9]) * 1e15,
                                  float(fields[10]) * 1e15, float(fields[11]) * 1e15))
                else:
                    raise ValueError(f"unknown row {fields[0]}")
    except (OSError, ValueError, IndexError) as error:
        raise BreakdownError(f"cannot read the clock trace {path}: {error}")
    if not ports or not nets:
        raise BreakdownError(f"the clock trace {path} holds no clock net")
    return ports, nets, sinks


def aligned(title, header, rows):
    table = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = [title, "-" * len(title)]
    for index, row in enumerate(table):
        cells = [row[0].ljust(widths[0])] + [value.rjust(widths[column + 1]) for column, value in enumerate(row[1:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def power_row(values):
    return [f"{values[0]:.4f}", f"{values[1]:.4f}", f"{values[2]:.4f}", f"{values[3]:.4f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--spef", required=True, help="parasitics at the slow corner")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--saif-dir", required=True, help="folder with load_pins.saif and idle_pins.saif")
    parser.add_argument("--scope", default="power_window_tb/bench/dut", help="the design's scope in the SAIF files")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--reference", help="the power check's figures, which the totals must reproduce")
    parser.add_argument("--tool", default="openroad -exit -no_init", help="command that runs the Tcl script")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a window")
    parser.add_argument("--out", required=True, help="folder for the tables")
    options = parser.parse_args()

    # Check the inputs
    print(f"power breakdown of {options.def_file}", flush=True)
    saifs = {window: os.path.join(options.saif_dir, f"{window}_pins.saif") for window in WINDOWS}
    missing = [path for path in [options.def_file, options.spef, options.sdc, BREAKDOWN_TCL] + list(saifs.values())
               + ([options.reference] if options.reference else []) if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  missing input {', '.join(missing)}")
        return 1
    os.makedirs(options.out, exist_ok=True)

    # Run both windows side by side
    work = {window: os.path.join(options.out, window) for window in WINDOWS}
    try:
        with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
            jobs = {window: pool.submit(run_window, options, window, saifs[window], work[window])
                    for window in WINDOWS}
            outputs = {window: job.result() for window, job in jobs.items()}
    except BreakdownError as error:
        print(f"FAIL  {error}")
        return 1

    # Read the groups and instances, and check that they add up
    groups, instances, cells = {}, {}, {}
    try:
        for window in WINDOWS:
            text, log_path = outputs[window]
            groups[window], annotated = read_groups(text, window, log_path)
            instances[window], physical = read_instances(work[window], window)
            cells[window], summed = check_sums(window, instances[window], groups[window])
            print(f"PASS  {window}: {len(instances[window])} instances sum to {summed:.4f} mW of standard cells and "
                  f"{groups[window]['Macro'][3]:.4f} mW of macros, report_power gives {cells[window]:.4f} and "
                  f"{groups[window]['Macro'][3]:.4f} mW ({annotated} pins annotated, {physical} fillers and taps "
                  f"left out)", flush=True)
        if set(instances["load"]) != set(instances["idle"]):
            raise BreakdownError("the two windows' reports list different instances")
        ports, nets, sinks = read_clock_trace(work[WINDOWS[0]])
    except BreakdownError as error:
        print(f"FAIL  {error}")
        return 1

    # Compare with the power check
    failures = []
    if not options.reference:
        print("  no figures of the power check given, so the totals are compared with report_power alone", flush=True)
    else:
        with open(options.reference) as handle:
            figures = dict(line.split() for line in handle if len(line.split()) == 2)
        for window in WINDOWS:
            key = f"power_{window}_cells_mw"
            if key not in figures:
                failures.append(f"the power check's figures have no {key}")
                continue
            expected = float(figures[key])
            verdict = abs(expected - cells[window]) <= 0.0015
            if not verdict:
                failures.append(f"{window}: {cells[window]:.4f} mW against the power check's {expected:.4f} mW")
            print(f"{'PASS' if verdict else 'FAIL'}  {window}: standard cells {cells[window]:.3f} mW, the power "
                  f"check gave {expected:.3f} mW", flush=True)

    # Sum by unit and by kind
    clock_buffers = {sink[3] for sink in sinks if sink[2] == "buffer"}
    text_tables = []
    csv_rows = []
    text_tables.append(aligned(
        "Groups (mW)", ["window", "group", "internal", "switching", "leakage", "total"],
        [[window, group] + power_row(groups[window][group]) for window in WINDOWS for group in GROUPS]
        + [[window, "Standard cells", *power_row([groups[window]["Total"][column] - groups[window]["Macro"][column]
                                                   - groups[window]["Pad"][column] for column in range(4)])]
           for window in WINDOWS]))
    for window in WINDOWS:
        for group in GROUPS:
            csv_rows.append(["group", window, group, "", ""] + power_row(groups[window][group]))

    for table, key in (("unit", lambda name, master: unit_of(name)),
                       ("kind", lambda name, master: kind_of(name, master, clock_buffers))):
        rows = []
        for window in WINDOWS:
            sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            for name, (master, master_type, area, *values) in instances[window].items():
                label = "macros" if master_type == "BLOCK" else key(name, master)
                entry = sums[label]
                entry[0] += 1
                entry[1] += area
                for column in range(4):
                    entry[2 + column] += values[column]
            order = sorted(sums, key=lambda label: (label == "macros", -sums[label][5]))
            if table == "kind":
                order = [kind for kind in KINDS if kind in sums] + (["macros"] if "macros" in sums else [])
            standard = sum(sums[label][5] for label in sums if label != "macros")
            for label in order:
                count, area, *values = sums[label]
                share = "" if label == "macros" else f"{100 * values[3] / standard:.1f}"
                rows.append([window, label, count, f"{area:.1f}"] + power_row(values) + [share])
                csv_rows.append([table, window, label, count, f"{area:.3f}"] + power_row(values))
        text_tables.append(aligned(f"Instance power by {table} (mW, area in um2, share of the standard cells in %)",
                                   ["window", table, "count", "area", "internal", "switching", "leakage", "total",
                                    "share"], rows))

    # Clock capacitance, free-running and gated, per port
    clock_rows = []
    capacitance = []
    for port in ports:
        for state in ("free", "gated"):
            members = [net for net in nets if net[0] == port and net[1] == state]
            wire = sum(net[3] for net in members)
            pins = sum(net[4] for net in members)
            ends = collections.Counter(sink[2] for sink in sinks if sink[0] == port and sink[1] == state)
            capacitance.append([port, state, len(members), f"{wire:.1f}", f"{pins:.1f}", f"{wire + pins:.1f}",
                                ends["buffer"], ends["gate"], ends["register"], ends["macro"], ends["other"]])
            clock_rows.append(["capacitance", port, state, len(members), f"{wire:.3f}", f"{pins:.3f}",
                               f"{wire + pins:.3f}", "", ""])
    text_tables.append(aligned("Clock capacitance (fF); free-running nets end at the root gates' CLK pins",
                               ["port", "tree", "nets", "wire", "pin", "total", "buffers", "gates", "registers",
                                "macros", "other"], capacitance))

    # Registers, macros and other cells clocked ungated, by unit
    ungated = collections.Counter((sink[0], unit_of(sink[3]), sink[2]) for sink in sinks
                                  if sink[1] == "free" and sink[2] in ("register", "macro", "other"))
    ungated_rows = [[port, unit, kind, count] for (port, unit, kind), count in sorted(ungated.items())]
    for port, unit, kind, count in ungated_rows:
        clock_rows.append(["ungated", port, f"{unit} {kind}", count, "", "", "", "", ""])
    text_tables.append(aligned("Cells on the free-running clock nets other than buffers and gates, by unit",
                               ["port", "unit", "kind", "count"], ungated_rows))

    # Root gates and their distance from the clock pin
    roots = []
    for sink in sinks:
        port, state, kind, name, master = sink[:5]
        if state == "free" and kind == "gate":
            distance = abs(sink[6] - ports[port][0]) + abs(sink[7] - ports[port][1])
            roots.append([port, unescape(name), master, f"{sink[6]:.2f}", f"{sink[7]:.2f}", f"{distance:.1f}"])
            clock_rows.append(["root gate", port, unescape(name), master, "", "", "", f"{distance:.2f}", ""])
    roots.sort(key=lambda row: (row[0], -float(row[5])))
    text_tables.append(aligned("Root clock gates (Manhattan distance of the CLK pin from the port, um)",
                               ["port", "gate", "master", "x", "y", "distance"], roots))

    # Clock buffers by master
    by_master = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for sink in sinks:
        if sink[2] == "buffer":
            entry = by_master[sink[4]]
            entry[0] += 1
            entry[1] += sink[1] == "free"
            entry[2] += sink[8]
            entry[3] += sink[9] + sink[10]
    buffer_rows = [[master, count, free, f"{input_cap:.1f}", f"{load:.1f}"]
                   for master, (count, free, input_cap, load) in sorted(by_master.items(), key=lambda item: -item[1][0])]
    totals = [sum(entry[index] for entry in by_master.values()) for index in range(4)]
    buffer_rows.append(["all", totals[0], totals[1], f"{totals[2]:.1f}", f"{totals[3]:.1f}"])
    for master, count, free, input_cap, load in buffer_rows:
        clock_rows.append(["buffer", master, "", count, "", "", "", input_cap, load])
    text_tables.append(aligned("Clock buffers and inverters by master (input pin and output load capacitance, fF)",
                               ["master", "count", "free-running", "input", "load"], buffer_rows))

    # Clock buffers' power ahead of and behind the root gates
    tree_rows = []
    for window in WINDOWS:
        for state in ("free", "gated"):
            names = {sink[3] for sink in sinks if sink[2] == "buffer" and sink[1] == state}
            values = [sum(instances[window][name][3 + column] for name in names) for column in range(4)]
            tree_rows.append([window, state, len(names)] + power_row(values))
            csv_rows.append(["clock buffers", window, state, len(names), ""] + power_row(values))
    text_tables.append(aligned("Clock buffers' power by tree (mW)",
                               ["window", "tree", "count", "internal", "switching", "leakage", "total"], tree_rows))

    # Write the tables
    text_path = os.path.join(options.out, "power_breakdown.txt")
    with open(text_path, "w") as handle:
        handle.write(f"Power breakdown of {options.def_file} at SS\nparasitics {options.spef}\nactivity "
                     f"{', '.join(saifs.values())}\n\n" + "\n".join(text_tables))
    with open(os.path.join(options.out, "power_breakdown.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "window", "name", "count", "area_um2", "internal_mw", "switching_mw",
                         "leakage_mw", "total_mw"])
        writer.writerows(csv_rows)
    with open(os.path.join(options.out, "clock_network.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "port_or_master", "name_or_tree", "count", "wire_ff", "pin_ff", "total_ff",
                         "distance_um_or_input_ff", "load_ff"])
        writer.writerows(clock_rows)
    print("\n".join(text_tables), flush=True)
    print(f"tables in {text_path}, {options.out}/power_breakdown.csv and {options.out}/clock_network.csv")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
