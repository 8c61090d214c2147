#!/usr/bin/env python3
"""Idle and full-load power of the workload run at the slow corner"""

import argparse
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
import simulation  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
HARNESS = os.path.join(HERE, "power_window_tb.sv")
REPORT_TCL = os.path.join(HERE, "power_report.tcl")
SCOPE = ["power_window_tb", "bench", "dut"]
WINDOWS = [("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")]
IDLE_LIMIT = 0.15
PIN_COVERAGE = 0.95
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
LEAKAGE_GROUPS = ("Sequential", "Combinational", "Clock")
SPARE_PREFIX = "spare_"
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
SPARE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({SPARE_PREFIX}\S*)\s*$", re.M)


class PowerError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """Escape bus brackets alone, because the power analysis takes other escaped characters literally."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_net_activity(path):
    """Net name -> (T0, T1, TX, TC) inside the design's scope, and the window's duration."""
    stack = []
    nets = {}
    duration = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = SAIF_NET.match(stripped)
            if match:
                if stack == SCOPE + ["NET"]:
                    nets[unescape(match.group(1))] = tuple(int(value or 0) for value in match.group(2, 3, 4, 5))
            elif stripped.startswith("(DURATION"):
                duration = int(re.findall(r"\d+", stripped)[0])
            elif stripped.startswith("(INSTANCE"):
                stack.append(unescape(stripped.split(None, 1)[1]))
            elif stripped == "(NET":
                stack.append("NET")
            elif stripped == ")":
                if stack:
                    stack.pop()
    if not nets or not duration:
        raise PowerError(f"{path} holds no net activity under {'.'.join(SCOPE)}")
    return nets, duration


def write_pin_activity(design, nets, duration, path):
    """Give every pin of every cell the activity of its net, as the power analysis reads activity by pin."""
    total = 0
    covered = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in SCOPE]
    lines.append("(NET")
    for port in sorted(design.inputs | design.outputs):
        if port in nets:
            lines.append(f"({escape(port)} (T0 {nets[port][0]}) (T1 {nets[port][1]}) (TX {nets[port][2]}) "
                         f"(TC {nets[port][3]}))")
    lines.append(")")
    for name, (master, pins) in design.instances.items():
        if design.is_physical(name):
            continue
        entries = []
        for pin, connected in pins.items():
            for position, net in enumerate(connected):
                bit = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - position}]"
                net = design.resolve(net)
                constant = netlist_reader.CONSTANT.match(net)
                total += 1
                if constant:
                    level = int(constant.group(1))
                    activity = (0, duration, 0, 0) if level else (duration, 0, 0, 0)
                elif net in nets:
                    activity = nets[net]
                else:
                    continue
                covered += 1
                entries.append(f"({escape(bit)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) "
                               f"(TC {activity[3]}))")
        lines += [f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"]
    lines += [")"] * len(SCOPE) + [")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return covered, total


def report_power(options, window, saif, log_path, spares, tool=None):
    environment = dict(os.environ, PLATFORM_DIR=options.platform, POWER_DEF=options.layout, POWER_SDC=options.sdc,
                       POWER_SAIF=saif, POWER_SCOPE="/".join(SCOPE))
    if options.spef:
        environment["POWER_SPEF"] = options.spef
    if spares:
        environment["POWER_SPARE_PATTERN"] = SPARE_PREFIX + "*"
    command = simulation.words(tool or options.power_tool) + [REPORT_TCL]
    print(f"  {window}: power analysis ... (log {log_path})", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env=environment, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PowerError(f"{window}: power analysis did not finish: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    print(f"  {window}: power analysis took {time.time() - start:.0f} s", flush=True)
    rows = {group: [float(value) for value in values] for group, *values in POWER_ROW.findall(result.stdout)}
    if result.returncode != 0 or "Total" not in rows or "Macro" not in rows:
        raise PowerError(f"{window}: no power report (exit code {result.returncode}, log {log_path})")
    annotated = re.findall(r"Annotated (\d+) pin activities", result.stdout)
    parasitics = re.findall(r"^parasitics: (.*)$", result.stdout, re.M)

    # Sum the spare cells' rows, which must cover every spare cell of the netlist
    spare = None
    if spares:
        instances = {row[4]: [float(value) for value in row[:4]] for row in SPARE_ROW.findall(result.stdout)}
        if len(instances) != spares:
            raise PowerError(f"{window}: the power report lists {len(instances)} of the netlist's {spares} spare "
                             f"cells (log {log_path})")
        spare = [sum(values[kind] for values in instances.values()) for kind in range(4)]
    return rows, int(annotated[-1]) if annotated else 0, parasitics[0] if parasitics else "unknown", spare


def default_leakage(options):
    """Standard-cell leakage in mW with the analysis's default activity, the sum that the timing views take."""
    log_path = os.path.join(options.work, "leakage_power.log")
    os.makedirs(options.work, exist_ok=True)
    try:
        rows, _, _, _ = report_power(options, "leakage", "", log_path, 0, options.leakage_tool)
    except ValueError as error:
        raise PowerError(f"leakage: unreadable power report, {error} (log {log_path})")
    missing = [group for group in LEAKAGE_GROUPS if group not in rows]
    if missing:
        raise PowerError(f"leakage: the power report has no {', '.join(missing)} row (log {log_path})")
    leakage = sum(rows[group][2] for group in LEAKAGE_GROUPS) * 1e3
    if not math.isfinite(leakage) or leakage <= 0:
        raise PowerError(f"leakage: the power report gives {leakage} mW (log {log_path})")
    return leakage


def judge_leakage(leakage, limit):
    within = leakage <= limit
    print(f"{'PASS' if within else 'FAIL'}  standard-cell leakage {leakage:.4f} mW at SS with the default activity "
          f"(limit {limit:g} mW)", flush=True)
    return within


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--layout", required=True, help="DEF of the same layout")
    parser.add_argument("--spef", help="parasitics; without it they are extracted from the layout")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sram-model", help="simulation model of the SRAM macro")
    parser.add_argument("--simulator", help="simulator command line")
    parser.add_argument("--gate-options", default="", help="simulator options for a gate-level run")
    parser.add_argument("--activity-options",
                        help="simulator options that write a window's activity, with {file}, {scope} and {start_ps}")
    parser.add_argument("--power-tool", default="openroad -exit -no_init", help="command that runs the Tcl report")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.941", help="the workload run")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a step")
    parser.add_argument("--figures", help="file to write the figures into")
    parser.add_argument("--load-max-mw", type=float, help="limit of full-load standard-cell power, else not judged")
    parser.add_argument("--leakage-max-mw", type=float,
                        help="limit of standard-cell leakage with the default activity, else not judged")
    parser.add_argument("--leakage-tool", help="command that runs the Tcl report for the leakage, else --power-tool")
    parser.add_argument("--leakage-only", action="store_true",
                        help="judge the leakage alone, without the workload run")
    options = parser.parse_args()
    if options.leakage_only and options.leakage_max_mw is None:
        parser.error("--leakage-only needs --leakage-max-mw")
    if not options.leakage_only:
        for name in ("sram_model", "simulator", "activity_options"):
            if getattr(options, name) is None:
                parser.error(f"the argument --{name.replace('_', '-')} is required")

    # Judge the leakage alone
    if options.leakage_only:
        print(f"standard-cell leakage of {options.layout} with the default activity", flush=True)
        try:
            for path in (options.netlist, options.layout, options.sdc):
                if not os.path.isfile(path):
                    raise PowerError(f"leakage: missing input {path}")
            leakage = default_leakage(options)
        except (OSError, PowerError) as error:
            print(f"FAIL  {error}")
            return 1
        within = judge_leakage(leakage, options.leakage_max_mw)
        if options.figures:
            with open(options.figures, "w") as handle:
                handle.write(f"power_leakage_cells_mw {leakage:.4f}\n")
        return 0 if within else 1

    # Run the workload once for its window figures
    print(f"power of {options.netlist} in the workload's load and idle windows", flush=True)
    try:
        for path in (options.netlist, options.layout, options.sdc, options.sram_model):
            if not os.path.isfile(path):
                raise PowerError(f"missing input {path}")
        files, bench = simulation.design_files(options.design)
        package = [path for path in files if path.endswith("_pkg.sv")]
        models = simulation.kit_models(options.platform, os.path.join(options.work, "cell_models"))
        sources = package + bench + [options.netlist] + models + [options.sram_model]
        base = simulation.words(options.simulator) + simulation.words(options.gate_options)
        code, output = simulation.run(base + sources + ["--top", "pnc_tb"] + simulation.words(options.plusargs),
                                      os.path.join(options.work, "workload.log"), options.timeout)
        passed, errors = simulation.bench_verdict(output)
        figures = simulation.figures(output)
        print(f"{'PASS' if passed else 'FAIL'}  workload run on the netlist: exit code {code}, "
              f"{len(errors)} errors" + (f", first: {errors[0]}" if errors else ""), flush=True)
        missing = [name for _, start, end in WINDOWS for name in (start, end) if name not in figures]
        if missing:
            raise PowerError(f"the workload printed no {', '.join(missing)}")
        windows = [(window, float(figures[start]), float(figures[end])) for window, start, end in WINDOWS]
        for window, start, end in windows:
            print(f"  {window} window {start:.3f} to {end:.3f} ns ({end - start:.0f} ns)", flush=True)
        design = netlist_reader.Netlist(options.netlist, netlist_reader.read_lef(
            netlist_reader.kit_lefs(options.platform)))
    except (OSError, KeyError, ValueError, PowerError, simulation.SimulationError, netlist_reader.NetlistError) as error:
        print(f"FAIL  cannot run the workload: {error}")
        return 1
    if not passed:
        print("FAIL  the workload run failed, so its activity is not the workload's")
        return 1

    # Count the spare cells, whose power is reported apart
    spares = sum(name.startswith(SPARE_PREFIX) and not design.is_physical(name) and not design.is_macro(name)
                 for name in design.instances)
    if spares:
        print(f"  {spares} spare cells in the netlist", flush=True)

    # Record each window's activity in a run of its own, cut at the window's end
    def window_activity(window, start, end):
        net_file = os.path.join(options.work, f"{window}_nets.saif")
        arguments = options.activity_options.format(file=net_file, scope=".".join(SCOPE),
                                                    start_ps=int(round(start * 1000)))
        command = (base + sources + [HARNESS, "--top", "power_window_tb"] + simulation.words(options.plusargs)
                   + [f"+stop_ns={end:.3f}"] + simulation.words(arguments))
        code, output = simulation.run(command, os.path.join(options.work, f"{window}_activity.log"), options.timeout)
        if code != 0 or f"WINDOW END {end:.3f}" not in output:
            raise PowerError(f"{window}: the activity run ended with exit code {code} before the window's end")
        nets, duration = read_net_activity(net_file)
        expected = int(round((end - start) * 1000))
        if abs(duration - expected) > 2:
            raise PowerError(f"{window}: activity covers {duration} ps, the window {expected} ps")
        pin_file = os.path.join(options.work, f"{window}_pins.saif")
        covered, total = write_pin_activity(design, nets, duration, pin_file)
        print(f"  {window}: activity of {len(nets)} nets over {duration} ps, {covered} of {total} cell pins",
              flush=True)
        if covered < PIN_COVERAGE * total:
            raise PowerError(f"{window}: only {covered} of {total} pins have activity")
        rows, annotated, parasitics, spare = report_power(options, window, pin_file,
                                                          os.path.join(options.work, f"{window}_power.log"), spares)
        return rows, annotated, parasitics, covered, spare

    try:
        with ThreadPoolExecutor(max_workers=len(windows)) as pool:
            jobs = {window: pool.submit(window_activity, window, start, end) for window, start, end in windows}
            results = {window: job.result() for window, job in jobs.items()}
    except (OSError, PowerError, simulation.SimulationError) as error:
        print(f"FAIL  {error}")
        return 1

    # Compare standard-cell power of the two windows
    failures = []
    power = {}
    spare_power = {}
    for window, _, _ in windows:
        rows, annotated, parasitics, covered, spare = results[window]
        total = rows["Total"][3] * 1e3
        macro = rows["Macro"][3] * 1e3
        pad = rows["Pad"][3] * 1e3
        cells = total - macro - pad
        power[window] = (cells, macro, total, rows)

        # Report standard-cell power by kind
        internal = rows["Total"][0] * 1e3 - rows["Macro"][0] * 1e3
        switching = rows["Total"][1] * 1e3 - rows["Macro"][1] * 1e3
        leakage = rows["Total"][2] * 1e3 - rows["Macro"][2] * 1e3
        clock = rows["Clock"][3] * 1e3
        print(f"  {window}: standard cells {cells:.3f} mW (internal {internal:.3f}, switching {switching:.3f}, "
              f"leakage {leakage:.3f}, clock {clock:.3f}), macros {macro:.3f} mW from their Liberty model "
              f"({100 * macro / total:.1f}% of {total:.3f} mW); {annotated} pins annotated; parasitics {parasitics}",
              flush=True)
        if spare:
            spare_power[window] = spare[3] * 1e3
            print(f"  {window}: spare cells {spare[3] * 1e3:.3f} mW (internal {spare[0] * 1e3:.3f}, switching "
                  f"{spare[1] * 1e3:.3f}, leakage {spare[2] * 1e3:.3f}), {100 * spare[3] * 1e3 / cells:.1f}% of "
                  f"the standard cells' {cells:.3f} mW", flush=True)
        if annotated < 0.9 * covered:
            failures.append(f"{window}: the power analysis annotated {annotated} of {covered} pins")
            print(f"FAIL  {failures[-1]}")

    # Judge the idle share
    ratio = power["idle"][0] / power["load"][0] if power["load"][0] > 0 else float("inf")
    within = ratio <= IDLE_LIMIT
    print(f"{'PASS' if within else 'FAIL'}  idle standard-cell power {power['idle'][0]:.3f} mW is "
          f"{100 * ratio:.1f}% of full load {power['load'][0]:.3f} mW (limit {100 * IDLE_LIMIT:.0f}%)", flush=True)

    # Give the idle share without the spare cells, for comparison only
    if spare_power:
        idle = power["idle"][0] - spare_power["idle"]
        load = power["load"][0] - spare_power["load"]
        functional_ratio = idle / load if load > 0 else float("inf")
        print(f"  idle standard-cell power without the spare cells {idle:.3f} mW is {100 * functional_ratio:.1f}% of "
              f"full load {load:.3f} mW", flush=True)

    # Judge full-load power against the build's target
    if options.load_max_mw is not None:
        load_within = power["load"][0] <= options.load_max_mw
        print(f"{'PASS' if load_within else 'FAIL'}  full-load standard-cell power {power['load'][0]:.3f} mW "
              f"(limit {options.load_max_mw:g} mW)", flush=True)
        if not load_within:
            failures.append("full-load standard-cell power")

    # Judge the leakage with the default activity against the build's target
    leakage = None
    if options.leakage_max_mw is not None:
        try:
            leakage = default_leakage(options)
        except (OSError, PowerError) as error:
            failures.append(str(error))
            print(f"FAIL  {error}", flush=True)
        else:
            if not judge_leakage(leakage, options.leakage_max_mw):
                failures.append("standard-cell leakage")

    # Write the figures
    if options.figures:
        with open(options.figures, "w") as handle:
            for window in ("load", "idle"):
                cells, macro, total, _ = power[window]
                handle.write(f"power_{window}_cells_mw {cells:.4f}\n")
                handle.write(f"power_{window}_macros_mw {macro:.4f}\n")
                handle.write(f"power_{window}_total_mw {total:.4f}\n")
            handle.write(f"power_idle_share_pct {100 * ratio:.2f}\n")
            if spare_power:
                handle.write(f"power_load_spare_mw {spare_power['load']:.4f}\n")
                handle.write(f"power_idle_spare_mw {spare_power['idle']:.4f}\n")
                handle.write(f"power_idle_share_without_spares_pct {100 * functional_ratio:.2f}\n")
            if leakage is not None:
                handle.write(f"power_leakage_cells_mw {leakage:.4f}\n")
    return 0 if within and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
