#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import os
import re
import sys

UTILIZATION = (0.54, 0.02)
ASPECT_RATIO = (1.6, 0.01)
FROZEN_DIE_UM = (238.896, 149.310)
BANK_CHANNEL_UM = 12.0
ROW_HEIGHT_UM = 0.27
SLVT_SHARE = 0.35
UPRIGHT = {"N", "FN"}
TOP_SIGNAL_LAYER = "M7"
PIN_LAYERS = {"M4", "M5"}
CORE_CHAINS = 7
FABRIC_CHAINS = 1
PIN_SIDES = [
    (re.compile(r"^s_axis_"), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(ahb_|clk$|hclk$|rst_n$|hresetn$|scan_|test_mode$)"), "north"),
]
SYNCHRONIZER_STAGE = re.compile(r"(sync|reset)[^.]*\.stage\[")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            self.failures += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path):
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not statement and stripped.startswith("END "):
            yield stripped.split()
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)[:-1].split()
            statement = []


def read_def(path):
    design = {"components": [], "pins": {}, "rows": [], "blockages": [], "units": 1000.0, "nets": {}}
    section = None
    for words in def_statements(path):
        statement = " ".join(words)
        units = design["units"]
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(value) / units for value in re.findall(r"-?\d+", statement)[:4]]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x / units, y / units, (x + count * step) / units))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
        elif words[0] == "END":
            section = None
        elif words[0] != "-":
            continue
        elif section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            entry = {"name": words[1].replace("\\", ""), "master": words[2]}
            if placed:
                entry.update(x=int(placed.group(2)) / units, y=int(placed.group(3)) / units,
                             orient=placed.group(4), status=placed.group(1))
            design["components"].append(entry)
        elif section == "PINS":
            name = words[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\w+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if layer and placed and "USE POWER" not in statement and "USE GROUND" not in statement:
                design["pins"][name] = {"layer": layer.group(1), "x": int(placed.group(2)) / units,
                                        "y": int(placed.group(3)) / units}
        elif section == "NETS":
            design["nets"][words[1].replace("\\", "")] = [
                (component.replace("\\", ""), pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect and "PLACEMENT" in statement:
                design["blockages"].append({"box": [int(value) / units for value in rect.groups()],
                                            "soft": "SOFT" in statement})
    rows = design["rows"]
    if rows:
        design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows),
                          max(r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT_UM]
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+|\{[^{}]*\})\s*$", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def same_outline(width, height):
    return abs(width - FROZEN_DIE_UM[0]) < 0.0005 and abs(height - FROZEN_DIE_UM[1]) < 0.0005


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def buses_out_of_order(pins, names, axis):
    bits = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits.append((match.group(1), int(match.group(2)), pins[name][axis]))
    buses = {}
    for base, bit, place in bits:
        buses.setdefault(base, []).append((bit, place))
    broken = []
    for base, members in buses.items():
        places = [place for bit, place in sorted(members)]
        rising = all(a < b for a, b in zip(places, places[1:]))
        falling = all(a > b for a, b in zip(places, places[1:]))
        if not (rising or falling):
            broken.append(base)
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--chains", required=True, help="scan chain table of the stitching stage")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    options = parser.parse_args()
    report = Report()

    lefs = [os.path.join(options.platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
    sizes = read_lef_sizes(lefs)
    settings = read_settings(options.settings)
    print(f"reading {options.floorplan_def} and {options.placed}", flush=True)
    floorplan = read_def(options.floorplan_def)
    placed = read_def(options.placed)

    # Flow settings
    report.check(float(settings.get("target_utilization", 0)) == UTILIZATION[0],
                 f"settings: target utilization {settings.get('target_utilization')} (want {UTILIZATION[0]})")
    report.check(float(settings.get("aspect_ratio", 0)) == ASPECT_RATIO[0],
                 f"settings: aspect ratio {settings.get('aspect_ratio')} (want {ASPECT_RATIO[0]})")
    values = settings.get("frozen_die", [])
    numeric = len(values) == 2 and all(re.fullmatch(r"[\d.]+", value) for value in values)
    frozen = tuple(float(value) for value in values) if numeric else (0.0, 0.0)
    report.check(same_outline(*frozen), f"settings: frozen die {frozen[0]:.3f} x {frozen[1]:.3f} um "
                 f"(want {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f})")
    top_layer = settings.get("signal_layers", "-").split("-")[-1]
    report.check(top_layer == TOP_SIGNAL_LAYER, f"settings: top signal layer {top_layer} (want {TOP_SIGNAL_LAYER})")
    pin_layers = {settings.get("pin_layer_horizontal"), settings.get("pin_layer_vertical")}
    report.check(pin_layers == PIN_LAYERS, f"settings: pin layers {sorted(filter(None, pin_layers))} (want M4 and M5)")
    chain_counts = (int(settings.get("scan_chains_core", 0)), int(settings.get("scan_chains_fabric", 0)))
    report.check(chain_counts == (CORE_CHAINS, FABRIC_CHAINS),
                 f"settings: scan chains {chain_counts[0]} on clk and {chain_counts[1]} on hclk")

    # Floorplan utilization and scan replacement
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"] if c["master"] in sizes)
    utilization = used / core_area
    report.check(abs(utilization - UTILIZATION[0]) <= UTILIZATION[1],
                 f"floorplan utilization {100 * utilization:.1f}% (want {100 * UTILIZATION[0]:.0f} +- "
                 f"{100 * UTILIZATION[1]:.0f}%)")
    plain_flops = [c["name"] for c in floorplan["components"] if c["master"].startswith("DFF")]
    report.check(not plain_flops, f"scan replacement: {len(plain_flops)} plain flip-flops left")

    # Outline and threshold voltages
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width / height - ASPECT_RATIO[0]) <= ASPECT_RATIO[1] * ASPECT_RATIO[0],
                 f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f} (want {ASPECT_RATIO[0]})")
    report.check(same_outline(width, height), f"die outline {width:.3f} x {height:.3f} um, {width * height:.1f} um2 "
                 f"(want the frozen {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f})")
    core = placed["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed["components"] if c["master"] in sizes)
    print(f"info  placed utilization {100 * used / core_area:.1f}% of a {core_area:.0f} um2 core")
    cells = [c for c in placed["components"] if re.search(r"_ASAP7_75t_(R|L|SL)$", c["master"])
             and not c["master"].startswith("TAPCELL")]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    report.check(cells and slvt <= SLVT_SHARE * len(cells),
                 f"SLVT cells {slvt} of {len(cells)} ({100 * slvt / max(len(cells), 1):.1f}%, at most "
                 f"{100 * SLVT_SHARE:.0f}%)")

    # Macros upright on the south edge
    macros = [c for c in placed["components"] if c["master"].startswith("fakeram")]
    report.check(len(macros) == 7, f"{len(macros)} SRAM macros (want 7)")
    for macro in macros:
        report.check(macro.get("orient") in UPRIGHT, f"{macro['name']} orientation {macro.get('orient')} (want N or FN)")
        report.check(macro.get("status") in ("FIXED", "FIRM"), f"{macro['name']} is {macro.get('status')}")
        report.check(abs(macro["y"] - core[1]) < 0.01, f"{macro['name']} at y {macro['y']:.3f} on the south core edge")

    # Bank pairs face to face, table east of them
    banks = []
    for macro in macros:
        match = re.match(r"^u_symbuf\D*(\d+)", macro["name"])
        if match:
            banks.append((int(match.group(1)), macro))
    banks.sort(key=lambda item: item[0])
    tables = [m for m in macros if m["name"].startswith("u_tapgen")]
    report.check(len(banks) == 6 and len(tables) == 1, f"{len(banks)} banks and {len(tables)} table")
    if len(banks) == 6:
        xs = [macro["x"] for _, macro in banks]
        report.check(xs == sorted(xs), "banks 0 to 5 stand west to east")
        for pair in range(3):
            west, east = banks[2 * pair][1], banks[2 * pair + 1][1]
            channel = box_of(east, sizes)[0] - box_of(west, sizes)[2]
            report.check(west.get("orient") == "FN" and east.get("orient") == "N",
                         f"pair {pair}: {west.get('orient')} and {east.get('orient')} face each other (want FN and N)")
            report.check(BANK_CHANNEL_UM <= channel < BANK_CHANNEL_UM + 0.5,
                         f"pair {pair}: channel {channel:.3f} um (want {BANK_CHANNEL_UM})")
    if len(banks) == 6 and tables:
        table = tables[0]
        last_bank = box_of(banks[5][1], sizes)
        table_box = box_of(table, sizes)
        pin_side_gap = table_box[0] - last_bank[2] if table.get("orient") == "N" else core[2] - table_box[2]
        report.check(table_box[0] > last_bank[2], "table stands east of the banks")
        report.check(pin_side_gap >= BANK_CHANNEL_UM - 0.01, f"table channel {pin_side_gap:.3f} um on its pin side")

    # Soft blockages over the pin channels
    if len(banks) == 6:
        for pair in range(3):
            west, east = box_of(banks[2 * pair][1], sizes), box_of(banks[2 * pair + 1][1], sizes)
            covered = any(b["soft"] and b["box"][0] <= west[2] + 0.01 and b["box"][2] >= east[0] - 0.01
                          for b in placed["blockages"])
            report.check(covered, f"pair {pair}: channel under a soft placement blockage")

    # No row within 1 um of a macro
    overlapping = 0
    for x0, y0, x1 in placed["rows"]:
        for macro in macros:
            box = box_of(macro, sizes)
            if x0 < box[2] + 1.0 and x1 > box[0] - 1.0 and y0 < box[3] + 1.0 and y0 + ROW_HEIGHT_UM > box[1] - 1.0:
                overlapping += 1
    report.check(overlapping == 0, f"{overlapping} rows within 1 um of a macro")

    # Pin sides, layers and bit order
    pins = placed["pins"]
    for pattern, side in PIN_SIDES:
        names = [name for name in pins if pattern.search(name)]
        if side == "west":
            wrong = [n for n in names if pins[n]["x"] > die[0] + 0.5]
        elif side == "east":
            wrong = [n for n in names if pins[n]["x"] < die[2] - 0.5]
        else:
            wrong = [n for n in names if pins[n]["y"] < die[3] - 0.5]
        report.check(names and not wrong, f"{len(names)} pins of {pattern.pattern} on the {side} edge"
                     + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
        layers = {pins[n]["layer"] for n in names}
        report.check(layers <= PIN_LAYERS, f"pins of {pattern.pattern} on {sorted(layers)}")
        broken = buses_out_of_order(pins, names, "y" if side in ("west", "east") else "x")
        report.check(not broken, f"pins of {pattern.pattern} in bit order" + (f", not {broken}" if broken else ""))
    sided = [name for name in pins if any(pattern.search(name) for pattern, _ in PIN_SIDES)]
    report.check(len(sided) == len(pins), f"{len(pins) - len(sided)} pins without a side")

    # Index the placed nets by pin
    pin_net = {}
    for net, members in placed["nets"].items():
        for member in members:
            pin_net[member] = net
    masters = {c["name"]: c["master"] for c in placed["components"]}

    def source(net):
        """Follow a net back through buffers, inverters and clock gates to a port or a flip-flop output."""
        for _ in range(64):
            members = placed["nets"].get(net, [])
            ports = [pin for component, pin in members if component == "PIN"]
            drivers = [(component, pin) for component, pin in members if pin in ("Y", "GCLK", "QN")]
            if not drivers:
                return ("port", ports[0]) if ports else ("none", net)
            component, pin = drivers[0]
            if pin == "QN":
                return ("flop", component)
            net = pin_net.get((component, "CLK" if pin == "GCLK" else "A"))
            if net is None:
                return ("none", component)
        return ("none", net)

    # Scan chain count and clock order
    chains = {}
    for line in open(options.chains).read().splitlines()[1:]:
        index, position, domain, name = line.split("\t")
        chains.setdefault(int(index), []).append((int(position), domain, name.replace("\\", "")))
    order = [chains[index][0][1] for index in sorted(chains)]
    report.check(order == ["clk"] * CORE_CHAINS + ["hclk"] * FABRIC_CHAINS,
                 f"{len(chains)} chains on {', '.join(order)} (want {CORE_CHAINS} on clk, then {FABRIC_CHAINS} on hclk)")
    scan_flops = sum(1 for c in placed["components"] if c["master"].startswith("SDFH"))
    stitched = sum(len(members) for members in chains.values())
    report.check(stitched == scan_flops, f"{stitched} flip-flops in chains of {scan_flops} scan flip-flops")

    # Clock, order and ends of each chain
    for index in sorted(chains):
        members = [name for _, _, name in sorted(chains[index])]
        domain = chains[index][0][1]
        crossing = [name for name in members if masters.get(name, "").startswith("SDFH")
                    and source(pin_net.get((name, "CLK"))) != ("port", domain)]
        broken = sum(1 for previous, name in zip(members, members[1:])
                     if source(pin_net.get((name, "SI"))) != ("flop", previous))
        head = source(pin_net.get((members[0], "SI")))
        tail_net = pin_net.get((members[-1], "QN"))
        tail_ports = [pin for component, pin in placed["nets"].get(tail_net, []) if component == "PIN"]
        drives_out = any(source(net) == ("flop", members[-1]) for net, items in placed["nets"].items()
                         if ("PIN", f"scan_out[{index}]") in items)
        report.check(not crossing, f"chain {index}: {len(members)} flip-flops, all clocked from {domain}"
                     + (f", not {crossing[0]}" if crossing else ""))
        report.check(broken == 0 and head == ("port", f"scan_in[{index}]") and (drives_out or tail_ports),
                     f"chain {index}: runs from scan_in[{index}] to scan_out[{index}] with {broken} breaks")
        report.check(not SYNCHRONIZER_STAGE.search(members[-1]), f"chain {index} ends on {members[-1]}")

    print(f"{report.failures} targets missed" if report.failures else "all layout targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
