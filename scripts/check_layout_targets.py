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
WIDE_CHANNEL = 1.5
NO_LOGIC_MASTERS = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")

# Density map of the empty-region item
# Bins of 1 um keep the measured side within about 1 um of the true one, which matters against a limit of 14 um.
# A bin is empty below 20% logic area, so one buffer or small gate that repair left in an open area does not
# split it. Placed areas mostly fill their bins to 40 to 70%.
EMPTY_BIN_UM = 1.0
EMPTY_OCCUPANCY = 0.20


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


def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+|\{[^{}]*\})\s*$", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def same_outline(width, height, outline):
    return abs(width - outline[0]) < 0.0005 and abs(height - outline[1]) < 0.0005


def percent(value):
    return f"{round(100 * value, 3):g}"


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


def pin_channels(macros, sizes, core):
    """Gap between each upright macro's pin edge and the next macro or the core edge, west to east."""
    boxes = [(macro, box_of(macro, sizes)) for macro in macros]
    channels = []
    for macro, box in sorted(boxes, key=lambda item: item[1][0]):
        if macro.get("orient") == "N":
            west = [(other, b) for other, b in boxes if other is not macro and b[2] <= box[0] + 0.01]
            neighbour = max(west, key=lambda item: item[1][2]) if west else None
            left, right = (neighbour[1][2] if neighbour else core[0]), box[0]
            side = "west"
        elif macro.get("orient") == "FN":
            east = [(other, b) for other, b in boxes if other is not macro and b[0] >= box[2] - 0.01]
            neighbour = min(east, key=lambda item: item[1][0]) if east else None
            left, right = box[2], (neighbour[1][0] if neighbour else core[2])
            side = "east"
        else:
            continue
        top = max(box[3], neighbour[1][3]) if neighbour else box[3]
        channels.append({"macro": macro, "side": side, "neighbour": neighbour and neighbour[0],
                         "box": [left, box[1], right, top]})
    return channels


def carries_logic(component):
    return (re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"]) is not None
            and not component["master"].startswith(NO_LOGIC_MASTERS)
            and not component["name"].startswith("spare_") and "x" in component)


def largest_empty_square(placed, sizes, macros, exclusions):
    """Side in um and box of the largest square of empty bins outside the exclusions."""
    core = placed["core"]
    columns = int((core[2] - core[0]) / EMPTY_BIN_UM - 1e-6) + 1
    rows = int((core[3] - core[1]) / EMPTY_BIN_UM - 1e-6) + 1
    macro_boxes = [box_of(macro, sizes) for macro in macros]

    # Spread the logic cells over the bins
    area = [[0.0] * columns for _ in range(rows)]
    counted = 0
    for component in placed["components"]:
        if not carries_logic(component) or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"] - core[0], component["y"] - core[1]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        if any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in macro_boxes):
            continue
        counted += 1
        for row in range(max(0, int(y0 // EMPTY_BIN_UM)), min(rows, int((y0 + height) // EMPTY_BIN_UM) + 1)):
            overlap_y = min(y0 + height, (row + 1) * EMPTY_BIN_UM) - max(y0, row * EMPTY_BIN_UM)
            for column in range(max(0, int(x0 // EMPTY_BIN_UM)), min(columns, int((x0 + width) // EMPTY_BIN_UM) + 1)):
                overlap_x = min(x0 + width, (column + 1) * EMPTY_BIN_UM) - max(x0, column * EMPTY_BIN_UM)
                if overlap_x > 0 and overlap_y > 0:
                    area[row][column] += overlap_x * overlap_y

    # Grow squares of empty bins whose centres lie in the core and outside the exclusions
    limit = EMPTY_OCCUPANCY * EMPTY_BIN_UM * EMPTY_BIN_UM
    side = [[0] * (columns + 1) for _ in range(rows + 1)]
    best = (0, 0, 0)
    for row in range(rows):
        y = core[1] + (row + 0.5) * EMPTY_BIN_UM
        for column in range(columns):
            x = core[0] + (column + 0.5) * EMPTY_BIN_UM
            if area[row][column] >= limit or x > core[2] or y > core[3]:
                continue
            if any(b[0] < x < b[2] and b[1] < y < b[3] for b in exclusions):
                continue
            side[row + 1][column + 1] = 1 + min(side[row][column + 1], side[row + 1][column], side[row][column])
            if side[row + 1][column + 1] > best[0]:
                best = (side[row + 1][column + 1], row, column)
    bins, row, column = best
    box = [core[0] + (column + 1 - bins) * EMPTY_BIN_UM, core[1] + (row + 1 - bins) * EMPTY_BIN_UM,
           core[0] + (column + 1) * EMPTY_BIN_UM, core[1] + (row + 1) * EMPTY_BIN_UM]
    return bins * EMPTY_BIN_UM, box, counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--chains", required=True, help="scan chain table of the stitching stage")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings, given again for each file that overrides the ones before")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--outline", nargs=2, type=float, default=FROZEN_DIE_UM, metavar=("WIDTH", "HEIGHT"),
                        help="locked die in um")
    parser.add_argument("--utilization", type=float, default=UTILIZATION[0], help="floorplan utilization target")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION[1])
    parser.add_argument("--macro-row", choices=("pairs", "free"), default="pairs",
                        help="pairs: the released bank pairs and table; free: any order with pin channels")
    parser.add_argument("--empty-region", type=float, metavar="UM",
                        help="largest side in um of a square without logic cells")
    options = parser.parse_args()
    outline = tuple(options.outline)
    utilization_target = (options.utilization, options.utilization_tolerance)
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
    report.check(same_outline(*frozen, outline), f"settings: frozen die {frozen[0]:.3f} x {frozen[1]:.3f} um "
                 f"(want {outline[0]:.3f} x {outline[1]:.3f})")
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
    report.check(abs(utilization - utilization_target[0]) <= utilization_target[1],
                 f"floorplan utilization {100 * utilization:.1f}% (want {percent(utilization_target[0])} +- "
                 f"{percent(utilization_target[1])}%)")
    plain_flops = [c["name"] for c in floorplan["components"] if c["master"].startswith("DFF")]
    report.check(not plain_flops, f"scan replacement: {len(plain_flops)} plain flip-flops left")

    # Outline and threshold voltages
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width / height - ASPECT_RATIO[0]) <= ASPECT_RATIO[1] * ASPECT_RATIO[0],
                 f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f} (want {ASPECT_RATIO[0]})")
    report.check(same_outline(width, height, outline), f"die outline {width:.3f} x {height:.3f} um, "
                 f"{width * height:.1f} um2 (want the frozen {outline[0]:.3f} x {outline[1]:.3f})")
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

    # Banks and table
    banks = []
    for macro in macros:
        match = re.match(r"^u_symbuf\D*(\d+)", macro["name"])
        if match:
            banks.append((int(match.group(1)), macro))
    banks.sort(key=lambda item: item[0])
    tables = [m for m in macros if m["name"].startswith("u_tapgen")]
    report.check(len(banks) == 6 and len(tables) == 1, f"{len(banks)} banks and {len(tables)} table")
    channel_width = float(settings.get("bank_channel", BANK_CHANNEL_UM))
    channels = pin_channels(macros, sizes, core)

    # Bank pairs face to face, table east of them
    if options.macro_row == "pairs" and len(banks) == 6:
        xs = [macro["x"] for _, macro in banks]
        report.check(xs == sorted(xs), "banks 0 to 5 stand west to east")
        for pair in range(3):
            west, east = banks[2 * pair][1], banks[2 * pair + 1][1]
            channel = box_of(east, sizes)[0] - box_of(west, sizes)[2]
            report.check(west.get("orient") == "FN" and east.get("orient") == "N",
                         f"pair {pair}: {west.get('orient')} and {east.get('orient')} face each other (want FN and N)")
            report.check(BANK_CHANNEL_UM <= channel < BANK_CHANNEL_UM + 0.5,
                         f"pair {pair}: channel {channel:.3f} um (want {BANK_CHANNEL_UM})")
    if options.macro_row == "pairs" and len(banks) == 6 and tables:
        table = tables[0]
        last_bank = box_of(banks[5][1], sizes)
        table_box = box_of(table, sizes)
        pin_side_gap = table_box[0] - last_bank[2] if table.get("orient") == "N" else core[2] - table_box[2]
        report.check(table_box[0] > last_bank[2], "table stands east of the banks")
        report.check(pin_side_gap >= BANK_CHANNEL_UM - 0.01, f"table channel {pin_side_gap:.3f} um on its pin side")

    # Soft blockages over the pin channels
    if options.macro_row == "pairs" and len(banks) == 6:
        for pair in range(3):
            west, east = box_of(banks[2 * pair][1], sizes), box_of(banks[2 * pair + 1][1], sizes)
            covered = any(b["soft"] and b["box"][0] <= west[2] + 0.01 and b["box"][2] >= east[0] - 0.01
                          for b in placed["blockages"])
            report.check(covered, f"pair {pair}: channel under a soft placement blockage")

    # Pin edges of a free row facing channels to other macros
    if options.macro_row == "free":
        for channel in channels:
            box, neighbour = channel["box"], channel["neighbour"]
            gap = box[2] - box[0]
            report.check(neighbour is not None and gap >= channel_width - 0.001,
                         f"{channel['macro']['name']} pins face {channel['side']}: {gap:.3f} um to "
                         + (neighbour["name"] if neighbour else "the core edge")
                         + f" (want a macro at least {channel_width:g} um away)")

    # Soft blockages over the narrow pin channels of a free row
    # Two macros whose pin edges face each other share one channel, which is judged once.
    if options.macro_row == "free":
        seen = set()
        for channel in channels:
            box = channel["box"]
            span = (round(box[0], 3), round(box[2], 3))
            if span in seen:
                continue
            seen.add(span)
            if box[2] - box[0] > WIDE_CHANNEL * channel_width:
                print(f"info  channel {box[0]:.3f} to {box[2]:.3f} um is wider than "
                      f"{WIDE_CHANNEL * channel_width:g} um and stays open")
                continue
            covered = any(b["soft"] and b["box"][0] <= box[0] + 0.01 and b["box"][2] >= box[2] - 0.01
                          and b["box"][1] <= box[1] + 0.01 and b["box"][3] >= box[3] - 0.01
                          for b in placed["blockages"])
            report.check(covered, f"channel {box[0]:.3f} to {box[2]:.3f} um under a soft placement blockage")

    # No row within 1 um of a macro
    overlapping = 0
    for x0, y0, x1 in placed["rows"]:
        for macro in macros:
            box = box_of(macro, sizes)
            if x0 < box[2] + 1.0 and x1 > box[0] - 1.0 and y0 < box[3] + 1.0 and y0 + ROW_HEIGHT_UM > box[1] - 1.0:
                overlapping += 1
    report.check(overlapping == 0, f"{overlapping} rows within 1 um of a macro")

    # Largest region without logic cells
    # The die margin, each macro with its halo and the narrow pin channels up to the halo above the macros are
    # left out, because no logic is meant to be placed there.
    if options.empty_region is not None:
        halo_x, halo_y = float(settings.get("macro_halo_x", 0)), float(settings.get("macro_halo_y", 0))
        exclusions = []
        for macro in macros:
            box = box_of(macro, sizes)
            exclusions.append([box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y])
        narrow = {(c["box"][0], c["box"][2]): c["box"] for c in channels
                  if c["box"][2] - c["box"][0] <= WIDE_CHANNEL * channel_width}.values()
        exclusions += [[box[0], box[1] - halo_y, box[2], box[3] + halo_y] for box in narrow]
        side, box, counted = largest_empty_square(placed, sizes, macros, exclusions)
        print(f"info  {counted} logic cells on {EMPTY_BIN_UM:g} um bins, empty below {percent(EMPTY_OCCUPANCY)}%, "
              f"halo {halo_x:g} x {halo_y:g} um, {len(narrow)} pin channels left out")
        report.check(side <= options.empty_region + 1e-6,
                     f"largest empty square {side:g} um at x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to "
                     f"{box[3]:.1f} um (want at most {options.empty_region:g} um)")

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
