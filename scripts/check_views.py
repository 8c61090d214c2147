#!/usr/bin/env python3
"""Compare the hand-off views' timing with the final layout's."""

import argparse
import hashlib
import json
import os
import sys

INPUT_KINDS = ("setup", "hold")
OUTPUT_KINDS = ("clock_to_output_max", "clock_to_output_min")
INTERFACES = {"detector": INPUT_KINDS, "ready": OUTPUT_KINDS, "demapper": OUTPUT_KINDS,
              "ahb_request": INPUT_KINDS, "ahb_response": OUTPUT_KINDS}
LEAKAGE_KEYS = ("standard_cells_mw", "macros_mw", "total_mw")


class Comparison:
    """Count of passed and failed comparisons."""

    def __init__(self):
        self.failed = 0
        self.passed = 0

    def verdict(self, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(("PASS  " if good else "FAIL  ") + text, flush=True)

    def fail(self, text):
        self.verdict(False, text)

    def summary(self, name):
        """Print the count under the check's name and return its exit code."""
        if self.failed:
            print(f"{name}: {self.failed} of {self.passed + self.failed} comparisons failed")
            return 1
        print(f"{name}: all {self.passed} comparisons passed")
        return 0


def read_records(path):
    """Tab-separated lines of a figures file, or None when it is missing or empty."""
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        records = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    return records or None


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_slacks(path, check, label):
    """{kind: (slack, start, end)} and the parasitics counts of one timing session."""
    records = read_records(path)
    if records is None:
        check.fail(f"{label}: no figures in {path}")
        return None, {}
    slacks = {}
    counts = {}
    for record in records:
        if record[0] in ("setup", "hold") and len(record) == 4 and number(record[1]) is not None:
            slacks[record[0]] = (number(record[1]), record[2], record[3])
        elif record[0] in ("unannotated", "unresolved") and len(record) == 2 and number(record[1]) is not None:
            counts[record[0]] = int(number(record[1]))
        else:
            check.fail(f"{label}: unreadable line in {path}: {' '.join(record)}")
            return None, {}
    return slacks, counts


def read_signoff(path, layout_def):
    """Sign-off's figures, or None when the report is missing or of another layout."""
    if not path:
        return None
    if not os.path.isfile(path):
        print(f"sign-off report {path} not found, its figures are not shown")
        return None
    with open(path) as stream:
        report = json.load(stream)
    if layout_def:
        hasher = hashlib.sha256()
        with open(layout_def, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        signed = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
        if hasher.hexdigest() not in signed:
            print(f"sign-off report {path} is of another layout than {layout_def}, its figures are not shown")
            return None
    print(f"sign-off report {path} is of this layout, its slacks are shown for information")
    return report.get("figures", {})


def compare_timing(work, sessions, tolerance, signoff, check):
    print(f"Worst slacks, views against the layout (tolerance {tolerance:.1f} ps)")
    for session in sessions:
        mode, corner = session.split(":")
        label = f"{mode} {corner}"
        layout, _ = read_slacks(os.path.join(work, f"timing_layout_{mode}_{corner}.txt"), check, f"{label} layout")
        views, counts = read_slacks(os.path.join(work, f"timing_views_{mode}_{corner}.txt"), check, f"{label} views")
        if layout is None or views is None:
            continue
        if set(counts) != {"unannotated", "unresolved"}:
            check.fail(f"{label} views: no count of nets without parasitics")
        else:
            check.verdict(counts["unannotated"] == 0 and counts["unresolved"] == 0,
                          f"{label} parasitics: {counts['unannotated']} loaded drivers without parasitics, "
                          f"{counts['unresolved']} not found")
        for kind in ("setup", "hold"):
            if kind not in layout or kind not in views:
                check.fail(f"{label} {kind}: missing from the layout or the views figures")
                continue
            layout_slack, start, end = layout[kind]
            views_slack = views[kind][0]
            difference = views_slack - layout_slack
            note = ""
            if signoff is not None:
                key = f"{kind}_slack_{mode}_{corner}_ns"
                note = f", sign-off {signoff[key] * 1e3:.2f} ps" if key in signoff else ", sign-off has no figure"
            check.verdict(abs(difference) <= tolerance,
                          f"{label} {kind}: views {views_slack:.2f} ps, layout {layout_slack:.2f} ps, "
                          f"difference {difference:+.2f} ps{note}")
            if views[kind][1:] != layout[kind][1:]:
                print(f"      views path {views[kind][1]} to {views[kind][2]}, layout path {start} to {end}")


def read_arcs(path, check, label):
    """Clock periods, area, input capacitances and arcs of one figures file."""
    records = read_records(path)
    if records is None:
        check.fail(f"{label}: no figures in {path}")
        return None
    figures = {"clock": {}, "area": None, "capacitance": {}, "arc": {}}
    for record in records:
        kind = record[0]
        if kind == "clock" and len(record) == 3 and number(record[2]) is not None:
            figures["clock"][record[1]] = number(record[2])
        elif kind == "area" and len(record) == 2 and number(record[1]) is not None:
            figures["area"] = number(record[1])
        elif kind == "capacitance" and len(record) == 3 and number(record[2]) is not None:
            figures["capacitance"][record[1]] = number(record[2])
        elif kind == "arc" and len(record) == 7 and number(record[5]) is not None:
            figures["arc"][(record[1], record[2])] = (record[4], number(record[5]))
        else:
            check.fail(f"{label}: unreadable line in {path}: {' '.join(record)}")
            return None
    return figures


def compare_models(work, corners, tolerance, capacitance_tolerance, capacitance_share, area_tolerance, check):
    print(f"Timing models against the layout (tolerance {tolerance:.1f} ps, "
          f"{capacitance_tolerance:.3f} fF or {100 * capacitance_share:.0f}% of a pin's capacitance)")
    for corner in corners:
        layout = read_arcs(os.path.join(work, f"arcs_{corner}.txt"), check, f"{corner} layout arcs")
        model = read_arcs(os.path.join(work, f"model_arcs_{corner}.txt"), check, f"{corner} model arcs")
        if layout is None or model is None:
            continue

        # Area
        if layout["area"] is None or model["area"] is None:
            check.fail(f"{corner} area: missing")
        else:
            check.verdict(abs(model["area"] - layout["area"]) <= area_tolerance,
                          f"{corner} area: model {model['area']:.2f} um2, die {layout['area']:.2f} um2")

        # Input capacitances
        # A clock port's rise and fall capacitance differ by up to 1%, and the net report and the model's pin do
        # not give the same one, so each pin may differ by that share.
        if not layout["capacitance"]:
            check.fail(f"{corner} input capacitance: no layout figures")
        else:
            missing = sorted(set(layout["capacitance"]) - set(model["capacitance"]))
            outside = []
            worst = (0.0, "")
            for port, capacitance in sorted(layout["capacitance"].items()):
                if port in missing:
                    continue
                difference = abs(model["capacitance"][port] - capacitance)
                if difference > max(capacitance_tolerance, capacitance_share * capacitance):
                    outside.append(port)
                worst = max(worst, (difference, port))
            check.verdict(not missing and not outside,
                          f"{corner} input capacitance: {len(layout['capacitance'])} inputs, "
                          f"{len(missing)} without a model pin, {len(outside)} outside the tolerance, "
                          f"largest difference {worst[0]:.4f} fF at {worst[1]}")

        # Arcs of each interface
        for interface, kinds in INTERFACES.items():
            for kind in kinds:
                key = (interface, kind)
                if key not in layout["arc"]:
                    check.fail(f"{corner} {interface} {kind}: no layout figure")
                    continue
                port, layout_value = layout["arc"][key]
                if key not in model["arc"]:
                    check.fail(f"{corner} {interface} {kind} {port}: no path through the model")
                    continue
                model_port, model_value = model["arc"][key]
                if model_port != port:
                    check.fail(f"{corner} {interface} {kind}: model timed {model_port}, layout {port}")
                    continue
                difference = model_value - layout_value
                check.verdict(abs(difference) <= tolerance,
                              f"{corner} {interface} {kind} {port}: model {model_value:.1f} ps, "
                              f"layout {layout_value:.1f} ps, difference {difference:+.1f} ps")


def report_leakage(work, corners, check):
    print("Leakage of the final layout")
    for corner in corners:
        path = os.path.join(work, f"leakage_{corner}.txt")
        records = read_records(path)
        values = {record[0]: number(record[1]) for record in records or [] if len(record) == 2}
        if any(values.get(key) is None for key in LEAKAGE_KEYS):
            check.fail(f"{corner} leakage: no figures in {path}")
            continue
        print(f"      {corner}: {values['total_mw']:.4f} mW, standard cells {values['standard_cells_mw']:.4f} mW, "
              f"macros {values['macros_mw']:.4f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the figures files")
    parser.add_argument("--require", nargs="*", default=[], help="view files that must exist")
    parser.add_argument("--timing", nargs="*", default=[], help="sessions as MODE:CORNER")
    parser.add_argument("--models", nargs="*", default=[], help="corners of the timing models")
    parser.add_argument("--signoff", help="sign-off report, whose slacks are shown beside")
    parser.add_argument("--layout-def", help="the layout's DEF, which the sign-off report must be of")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.01, help="fF")
    parser.add_argument("--capacitance-share", type=float, default=0.01, help="share of a pin's capacitance")
    parser.add_argument("--area-tolerance", type=float, default=0.1, help="um2")
    options = parser.parse_args()
    check = Comparison()

    # Views present
    for path in options.require:
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        check.verdict(present, f"view {path}" + ("" if present else " is missing or empty"))

    # Slacks, arcs and leakage
    signoff = read_signoff(options.signoff, options.layout_def)
    if options.timing:
        compare_timing(options.work, options.timing, options.tolerance, signoff, check)
    if options.models:
        compare_models(options.work, options.models, options.tolerance, options.capacitance_tolerance,
                       options.capacitance_share, options.area_tolerance, check)
        report_leakage(options.work, options.models, check)

    # Verdict
    if check.passed + check.failed == 0:
        print("FAIL  nothing was compared")
        return 1
    return check.summary("check-views")


if __name__ == "__main__":
    sys.exit(main())
