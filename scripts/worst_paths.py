#!/usr/bin/env python3
"""Worst paths of the sign-off timing reports as a table."""

import argparse
import re
import sys

# Columns of a path row: fanout, capacitance, slew, delay, time, edge, pin and cell
ROW = re.compile(r"^\s*(?:(?P<fanout>\d+)\s+)?(?:(?P<cap>[\d.]+)\s+)?(?P<slew>[\d.]+)\s+(?P<delay>-?[\d.]+)\s+"
                 r"(?P<time>-?[\d.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>\S+)\)\s*$")
NETWORK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
PESSIMISM = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism")
CLOCK_EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")


def unit_of(name):
    name = name.split("/")[0]
    match = re.match(r"^(g_lane\[\d+\]\.u_\w+|u_\w+(?:\.g_bank\[\d+\])?|u_\w+)", name)
    if match:
        return match.group(1)
    return "port" if "/" not in name and "." not in name else name.split(".")[0]


def read_paths(path, scale=1.0):
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        record = {
            "start": re.search(r"^Startpoint: (\S+)", block, re.M).group(1),
            "end": re.search(r"^Endpoint: (\S+)", block, re.M).group(1),
            "group": re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip(),
            "type": re.search(r"^Path Type: (\S+)", block, re.M).group(1),
        }
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ValueError(f"{path}: no slack line for {record['start']} -> {record['end']}")
        record["slack"] = float(slack.group(1))

        # Split the launch and capture halves at the data arrival line
        arrival_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        launch = [ROW.match(line) for line in lines[:arrival_index]]
        launch = [match for match in launch if match]
        capture = [ROW.match(line) for line in lines[arrival_index:]]
        capture = [match for match in capture if match]

        # Find the launch point at the startpoint's clock pin or input port
        start_pin = next((i for i, m in enumerate(launch) if m.group("pin").startswith(record["start"] + "/")
                          and m.group("fanout") is None), None)
        if start_pin is None:
            start_pin = next((i for i, m in enumerate(launch) if m.group("pin") == record["start"]), None)
            launch_clock = 0.0
        else:
            launch_clock = float(launch[start_pin].group("time"))
        if start_pin is None:
            raise ValueError(f"{path}: launch point of {record['start']} not found")
        data = launch[start_pin + 1:]
        drivers = [m for m in data if m.group("fanout") is not None]
        # Rows of input pins, where a report has them, carry the wire delay
        record["wire"] = sum(float(m.group("delay")) for m in data[1:] if m.group("fanout") is None)
        record["macro"] = any("fakeram" in m.group("cell") for m in launch[start_pin:start_pin + 2] + capture[-2:])
        record["depth"] = max(len(drivers) - 1, 0)
        record["launch_clock"] = launch_clock
        record["first_stage"] = float(drivers[0].group("delay")) if drivers else 0.0
        stage_delays = [float(m.group("delay")) for m in drivers[1:]]
        record["logic"] = sum(stage_delays)
        record["largest_stage"] = max(stage_delays) if stage_delays else 0.0
        record["fanout"] = max((int(m.group("fanout")) for m in drivers), default=0)
        record["fanout_stage"] = max((float(m.group("delay")) for m in drivers
                                      if int(m.group("fanout")) == record["fanout"]), default=0.0)
        record["arrival"] = float(launch[-1].group("time")) if launch else 0.0

        # Capture clock at the endpoint's clock pin, if the endpoint is a register or a macro
        end_base = record["end"]
        capture_pin = [m for m in capture
                       if m.group("pin").startswith(end_base + "/") or m.group("pin") == end_base]
        edge = None
        for line in lines[arrival_index:]:
            edge_match = CLOCK_EDGE.match(line)
            if edge_match:
                edge = float(edge_match.group(2))
                break
        networks = [NETWORK.match(line) for line in lines[arrival_index:]]
        networks = [match for match in networks if match]
        if capture_pin and edge is not None and "/" in capture_pin[-1].group("pin"):
            record["capture_clock"] = float(capture_pin[-1].group("time")) - edge
        elif networks and "/" in record["end"] or networks and "." in record["end"]:
            # Reports without pin rows in the capture half give the clock's network delay alone
            pessimism = [PESSIMISM.match(line) for line in lines[arrival_index:]]
            pessimism = sum(float(match.group(1)) for match in pessimism if match)
            record["capture_clock"] = float(networks[0].group(1)) + pessimism
        else:
            record["capture_clock"] = None
        for key in ("slack", "launch_clock", "first_stage", "logic", "largest_stage", "fanout_stage", "arrival", "wire"):
            record[key] /= scale
        if record["capture_clock"] is not None:
            record["capture_clock"] /= scale
        paths.append(record)
    return paths


# Causes, tried in this order: a path that starts or ends at an SRAM, a driver with more than 16 loads that
# takes over 60 ps, wires that take over a quarter of the path, a capture clock that arrives earlier than the
# launch clock by more than a tenth of the logic delay, and otherwise the depth of its logic. The skew counts
# the derates and the pessimism removed, as the check sees them.
def cause_of(record):
    skew = None if record["capture_clock"] is None else record["capture_clock"] - record["launch_clock"]
    path = record["first_stage"] + record["logic"] + record["wire"]
    if record["macro"]:
        return "SRAM"
    if record["fanout"] > 16 and record["fanout_stage"] > 0.060:
        return "fanout"
    if path > 0 and record["wire"] > 0.25 * path:
        return "wire"
    if skew is not None and skew < -0.1 * record["logic"]:
        return "clock skew"
    return "logic depth"


def print_classes(paths, scale):
    print(f"classes of the {len(paths)} worst paths, by end unit and cause")
    print("end_unit\tcause\tpaths\tworst_slack_ps\tmean_depth\tmean_logic_ps\tmean_wire_ps\tmean_skew_ps")
    classes = {}
    for record in paths:
        classes.setdefault((unit_of(record["end"]), cause_of(record)), []).append(record)
    for (unit, cause), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        skews = [p["capture_clock"] - p["launch_clock"] for p in members if p["capture_clock"] is not None]
        print("\t".join([
            unit, cause, str(len(members)), f"{scale * min(p['slack'] for p in members):.1f}",
            f"{sum(p['depth'] for p in members) / len(members):.1f}",
            f"{scale * sum(p['logic'] for p in members) / len(members):.1f}",
            f"{scale * sum(p['wire'] for p in members) / len(members):.1f}",
            f"{scale * sum(skews) / len(skews):.1f}" if skews else "-"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, such as func-SS-setup=.../func/SS/setup.rpt")
    parser.add_argument("--count", type=int, default=5, help="paths to list from each report")
    parser.add_argument("--groups", default="all", help="path groups to list, comma separated, or all")
    parser.add_argument("--classes", action="store_true", help="also sum the listed paths by end unit and cause")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports")
    options = parser.parse_args()
    groups = options.groups.split(",")
    scale = 1000
    listed = []

    print("report\tgroup\tslack_ps\tdepth\tstart_unit\tend_unit\tlaunch_clock_ps\tcapture_clock_ps\t"
          "clock_to_q_ps\tlogic_ps\tlargest_stage_ps\tmax_fanout\tstartpoint\tendpoint")
    for item in options.reports:
        label, _, path = item.partition("=")
        print(f"reading {path}", file=sys.stderr, flush=True)
        paths = [p for p in read_paths(path, 1000.0 if options.unit == "ps" else 1.0)
                 if "all" in groups or p["group"] in groups]
        if not paths:
            raise SystemExit(f"{path}: no paths in groups {groups}")
        paths.sort(key=lambda p: p["slack"])
        listed += paths[:options.count]
        for record in paths[:options.count]:
            capture = "-" if record["capture_clock"] is None else f"{scale * record['capture_clock']:.1f}"
            print("\t".join([
                label, record["group"], f"{scale * record['slack']:.1f}", str(record["depth"]),
                unit_of(record["start"]), unit_of(record["end"]), f"{scale * record['launch_clock']:.1f}", capture,
                f"{scale * record['first_stage']:.1f}", f"{scale * record['logic']:.1f}",
                f"{scale * record['largest_stage']:.1f}", str(record["fanout"]), record["start"], record["end"]]))
    if options.classes:
        print_classes(listed, scale)


if __name__ == "__main__":
    main()
