#!/usr/bin/env python3
"""Spare-cell groups of a placed or routed DEF"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

REACH_UM = 15.0
DENSE_GROUPS = 4
# Units over which the grid is denser, each with the flip-flops that must see four groups
DENSE_UNITS = (("register-file and counter", "dense reach", ("u_regs.", "u_cdc.u_core.", "u_ahb.")),
               ("estimator-chain", "dense reach estimator", ("u_angle.", "u_phase.")))
CLOCK_PORTS = ("clk", "hclk")
SCAN_ENABLE = "scan_en"
SHOWN = 5

SCAN_FLOP = re.compile(r"^SDFH")
REGISTER_CELL = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
NOT_REACHED = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
TIE_CELL = re.compile(r"^TIE")
SPARE_NAME = re.compile(r"^spare_(\d{3,})_(?:([a-z][a-z0-9]*)_(\d+)|(flop|tie))$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
USED_HEADER = ["instance", "pin", "net"]

COMPONENT_KEYS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "GENERATE"}
NET_KEYS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN",
            "ESTCAP", "ORIGINAL", "SHAPE", "MASK", "PROPERTY"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
            "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
            "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)$")
NET_HEAD = re.compile(r"\s*-\s+(\S+)\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)\s*")
PLUS_KEY = re.compile(r"\+\s*([A-Z]+)")
SHAPE = re.compile(r"LAYER\s+\S+(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                   r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class InputError(Exception):
    pass


class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction=None):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if direction in (None, pin_direction) and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    """Class, size in um and pin directions of every macro of the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path}: no such file")
        with open(path) as stream:
            words = " ".join(line.split("#", 1)[0] for line in stream).split()
        position = 0
        found = 0
        try:
            while position < len(words):
                word = words[position]
                if word == "PROPERTYDEFINITIONS":
                    while words[position] != "END" or words[position + 1] != "PROPERTYDEFINITIONS":
                        position += 1
                    position += 2
                elif word == "MACRO":
                    master = Master(words[position + 1])
                    position += 2
                    while words[position] != "END" or words[position + 1] != master.name:
                        word = words[position]
                        if word == "CLASS":
                            master.kind = words[position + 1]
                            position = words.index(";", position) + 1
                        elif word == "SIZE":
                            if words[position + 2] != "BY":
                                raise InputError(f"LEF {path}: SIZE of {master.name} is not 'W BY H'")
                            master.width = float(words[position + 1])
                            master.height = float(words[position + 3])
                            position = words.index(";", position) + 1
                        elif word == "PIN":
                            pin = words[position + 1]
                            direction = use = None
                            position += 2
                            while words[position] != "END" or words[position + 1] != pin:
                                if words[position] == "DIRECTION":
                                    direction = words[position + 1]
                                elif words[position] == "USE":
                                    use = words[position + 1]
                                position += 1
                            master.pins[pin] = (direction, use)
                            position += 2
                        elif word == "OBS":
                            while words[position] != "END":
                                position += 1
                            position += 1
                        else:
                            position = words.index(";", position) + 1
                    position += 2
                    if master.width is None or master.kind is None:
                        raise InputError(f"LEF {path}: macro {master.name} has no SIZE or CLASS")
                    masters[master.name] = master
                    found += 1
                else:
                    position += 1
        except (IndexError, ValueError):
            raise InputError(f"LEF {path}: ends inside a statement or holds an unreadable size")
        if not found:
            raise InputError(f"LEF {path}: no MACRO")
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise InputError(f"{path}: no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def statements(body, name, path):
    parts = body.split(";")
    if parts[-1].strip():
        raise InputError(f"{path}: {name} ends without ';': {parts[-1].strip()[:80]}")
    for part in parts[:-1]:
        if not part.lstrip().startswith("-"):
            raise InputError(f"{path}: statement in {name} not read: {part.strip()[:80]}")
        yield part


class Layout:
    """Components, ports and net connections of a DEF, names without escapes."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.read_components(*section(text, "COMPONENTS", path))
        self.read_pins(*section(text, "PINS", path))
        self.read_nets(*section(text, "NETS", path))

    def read_components(self, count, body):
        for statement in statements(body, "COMPONENTS", self.path):
            parts = statement.split("+")
            head = parts[0].split()
            if len(head) != 3:
                raise InputError(f"{self.path}: component not read: {statement.strip()[:80]}")
            name = unescape(head[1])
            master = head[2]
            if master not in self.masters:
                raise InputError(f"{self.path}: component {name} is a {master}, which no LEF holds")
            place = None
            for part in parts[1:]:
                part = part.strip()
                key = part.split(None, 1)[0] if part else ""
                if key in ("PLACED", "FIXED", "COVER"):
                    match = PLACEMENT.match(part)
                    if not match or match.group(4) not in ORIENTATIONS:
                        raise InputError(f"{self.path}: placement of {name} not read: {part}")
                    place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
                elif key == "UNPLACED":
                    place = ("UNPLACED", 0, 0, "N")
                elif key not in COMPONENT_KEYS:
                    raise InputError(f"{self.path}: component {name}: '+ {key}' not read")
            if place is None:
                place = ("UNPLACED", 0, 0, "N")
            if name in self.components:
                raise InputError(f"{self.path}: component {name} given twice")
            self.components[name] = (master,) + place
        if len(self.components) != count:
            raise InputError(f"{self.path}: COMPONENTS says {count}, holds {len(self.components)}")

    def read_pins(self, count, body):
        for statement in statements(body, "PINS", self.path):
            parts = statement.split("+")
            head = parts[0].split()
            if len(head) != 2:
                raise InputError(f"{self.path}: pin not read: {statement.strip()[:80]}")
            name = unescape(head[1])
            port = {"net": None, "direction": None, "centre": None}
            boxes = []
            shapes = []
            for part in parts[1:]:
                part = part.strip()
                key = part.split(None, 1)[0] if part else ""
                if key not in PIN_KEYS:
                    raise InputError(f"{self.path}: pin {name}: '+ {key}' not read")
                if key == "NET":
                    port["net"] = unescape(part.split()[1])
                elif key == "DIRECTION":
                    port["direction"] = part.split()[1]
                elif key == "LAYER":
                    match = SHAPE.match(part)
                    if not match:
                        raise InputError(f"{self.path}: pin {name}: shape not read: {part}")
                    shapes.append(tuple(int(value) for value in match.groups()))
                elif key in ("PLACED", "FIXED", "COVER"):
                    match = PLACEMENT.match(part)
                    if not match or match.group(4) not in ORIENTATIONS:
                        raise InputError(f"{self.path}: pin {name}: placement not read: {part}")
                    x, y, orientation = int(match.group(2)), int(match.group(3)), match.group(4)
                    for shape in shapes:
                        boxes.append(place_shape(shape, x, y, orientation))
                    shapes = []
            if boxes:
                port["centre"] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
            self.ports[name] = port
        if len(self.ports) != count:
            raise InputError(f"{self.path}: PINS says {count}, holds {len(self.ports)}")

    def read_nets(self, count, body):
        for statement in statements(body, "NETS", self.path):
            head = NET_HEAD.match(statement)
            name = unescape(head.group(1))
            position = head.end()
            connections = []
            while True:
                match = CONNECTION.match(statement, position)
                if not match:
                    break
                inst, pin = match.group(1), match.group(2)
                if inst == "PIN":
                    connections.append((None, unescape(pin)))
                else:
                    inst = unescape(inst)
                    if inst not in self.components:
                        raise InputError(f"{self.path}: net {name} names {inst}, which is no component")
                    pins = self.pin_nets.setdefault(inst, {})
                    if pin in pins:
                        raise InputError(f"{self.path}: {inst} {pin} is on {pins[pin]} and {name}")
                    connections.append((inst, pin))
                    pins[pin] = name
                position = match.end()
            rest = statement[position:]
            if rest.strip() and not rest.lstrip().startswith("+"):
                raise InputError(f"{self.path}: net {name}: '{rest.strip()[:60]}' not read")
            for key in PLUS_KEY.findall(rest):
                if key not in NET_KEYS:
                    raise InputError(f"{self.path}: net {name}: '+ {key}' not read")
            if name in self.nets:
                raise InputError(f"{self.path}: net {name} given twice")
            self.nets[name] = connections
        if len(self.nets) != count:
            raise InputError(f"{self.path}: NETS says {count}, holds {len(self.nets)}")

    def master(self, inst):
        return self.masters[self.components[inst][0]]

    def centre(self, inst):
        master, _, x, y, orientation = self.components[inst]
        width = round(self.masters[master].width * self.units)
        height = round(self.masters[master].height * self.units)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2, y + height / 2)

    def net(self, inst, pin):
        return self.pin_nets.get(inst, {}).get(pin)

    def drivers(self, net):
        found = []
        for inst, pin in self.nets.get(net, ()):
            if inst is None:
                if self.ports.get(pin, {}).get("direction") == "INPUT":
                    found.append((None, pin))
            elif self.master(inst).pins.get(pin, (None,))[0] == "OUTPUT":
                found.append((inst, pin))
        return found

    def loads(self, net):
        found = []
        for inst, pin in self.nets.get(net, ()):
            if inst is None:
                if self.ports.get(pin, {}).get("direction") == "OUTPUT":
                    found.append((None, pin))
            elif self.master(inst).pins.get(pin, (None,))[0] == "INPUT":
                found.append((inst, pin))
        return found

    def microns(self, value):
        return value / self.units


def place_shape(shape, x, y, orientation):
    """A pin shape moved to its place, as (left, bottom, right, top)."""
    corners = []
    for px, py in ((shape[0], shape[1]), (shape[2], shape[3])):
        px, py = {"N": (px, py), "S": (-px, -py), "E": (py, -px), "W": (-py, px), "FN": (-px, py),
                  "FS": (px, -py), "FE": (py, px), "FW": (-py, -px)}[orientation]
        corners.append((x + px, y + py))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def read_mix(path):
    """Kind, cell and count of a group, in file order."""
    if not os.path.isfile(path):
        raise InputError(f"mix {path}: no such file")
    mix = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
                raise InputError(f"mix {path}: line not read: {line.strip()}")
            mix.append((words[0], words[1], int(words[2])))
    kinds = [kind for kind, _, _ in mix]
    if len(set(kinds)) != len(kinds) or "flop" not in kinds or "tie" not in kinds:
        raise InputError(f"mix {path}: kinds must be unique and include flop and tie")
    if any(count != 1 for kind, _, count in mix if kind in ("flop", "tie")):
        raise InputError(f"mix {path}: a group holds exactly one flop and one tie cell")
    return mix


def read_mapping(path):
    """ECO 1 gates: name, function, spare kinds of its realization and the patterns of what it drives."""
    if not os.path.isfile(path):
        raise InputError(f"ECO 1 table {path}: no such file")
    gates = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 4:
                raise InputError(f"ECO 1 table {path}: line not read: {line.strip()}")
            if any(gate[0] == words[0] for gate in gates):
                raise InputError(f"ECO 1 table {path}: gate {words[0]} given twice")
            gates.append((words[0], words[1], words[2].split("+"), words[3:]))
    if not gates:
        raise InputError(f"ECO 1 table {path}: no gates")
    return gates


def read_used(path):
    """Rows of the list of spares in use: line number, instance, pin and net."""
    # Names are spelled as the DEF writes them, with escapes such as u_lane\[0\], and lose their backslashes
    # here as the DEF's do, so both spellings name the same net.
    if not os.path.isfile(path):
        raise InputError(f"list {path}: no such file")
    rows = []
    header = None
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"list {path}: not readable ({error})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.rstrip().split("\t")
        if header is None:
            if fields != USED_HEADER:
                raise InputError(f"list {path}: line {number} is not the header '{' '.join(USED_HEADER)}'")
            header = number
            continue
        if len(fields) != 3 or any(not field or field != field.strip() or " " in field for field in fields):
            raise InputError(f"list {path}: line {number} not read: {line.strip()[:80]}")
        rows.append((number, unescape(fields[0]), fields[1], unescape(fields[2])))
    if header is None:
        raise InputError(f"list {path}: no header")
    if not rows:
        raise InputError(f"list {path}: names no spare cell")
    return rows


class Group:
    __slots__ = ("number", "cells", "complete", "problems", "centre")

    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.complete = False
        self.problems = []
        self.centre = None

    @property
    def prefix(self):
        return f"spare_{self.number}"


class Grid:
    """Points in square buckets, for neighbours within a Manhattan distance."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.buckets.setdefault(key, []).append(point)

    def near(self, x, y, distance):
        reach = int(distance // self.size) + 1
        column, row = int(x // self.size), int(y // self.size)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for point in self.buckets.get((column + dx, row + dy), ()):
                    if abs(point[0] - x) + abs(point[1] - y) <= distance:
                        yield point

    def nearest(self, x, y):
        """The nearest point and its distance, or None when the grid is empty."""
        if not self.buckets:
            return None
        distance = self.size
        while True:
            best = min(((abs(point[0] - x) + abs(point[1] - y), point) for point in self.near(x, y, distance)),
                       default=None, key=lambda item: item[0])
            if best is not None:
                return best[1], best[0]
            distance *= 2


def find_groups(layout, mix):
    """Spare cells by group, the names that fit no group, and each group's completeness."""
    groups = {}
    strays = []
    counts = {kind: count for kind, _, count in mix}
    cells = {kind: cell for kind, cell, _ in mix}
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = match and (match.group(2) or match.group(4))
        if not match or kind not in counts or (match.group(3) is not None and kind in ("flop", "tie")):
            strays.append(name)
            continue
        number = match.group(1)
        index = int(match.group(3)) if match.group(3) is not None else 0
        groups.setdefault(number, Group(number)).cells[(kind, index)] = name

    for group in groups.values():
        expected = {(kind, index) for kind, count in counts.items() for index in range(count)}
        missing = sorted(expected - set(group.cells))
        extra = sorted(set(group.cells) - expected)
        if missing:
            group.problems.append("no " + ", ".join(f"{kind} {index}" for kind, index in missing))
        if extra:
            group.problems.append("extra " + ", ".join(f"{kind} {index}" for kind, index in extra))
            strays.extend(group.cells[key] for key in extra)
            for key in extra:
                del group.cells[key]
        for (kind, _), name in sorted(group.cells.items()):
            master, status = layout.components[name][:2]
            if master != cells[kind]:
                group.problems.append(f"{name} is a {master}, not {cells[kind]}")
            if status != "FIXED":
                group.problems.append(f"{name} is {status}")
        group.complete = not group.problems
        if group.cells:
            boxes = [cell_box(layout, name) for name in group.cells.values()]
            group.centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return groups, sorted(strays)


def cell_box(layout, name):
    x, y = layout.centre(name)
    _, _, left, bottom, _ = layout.components[name]
    return (left, bottom, 2 * x - left, 2 * y - bottom)


def check_groups(layout, mix, groups, strays, check):
    complete = [group for group in groups.values() if group.complete]
    broken = sorted((group for group in groups.values() if not group.complete), key=lambda group: group.number)
    text = (f"groups: {len(complete)} of {len(groups)} complete, each exactly the mix of "
            f"{sum(count for _, _, count in mix)} cells and all FIXED, {len(strays)} spare cells outside a group")
    check.verdict(bool(complete) and not broken and not strays, text)
    for group in broken[:SHOWN]:
        print(f"      {group.prefix}: {'; '.join(group.problems)}")
    if strays:
        print(f"      outside a group: {', '.join(strays[:SHOWN])}" + (" ..." if len(strays) > SHOWN else ""))

    # Cell counts by type, and the spare flops apart from the functional ones
    counts = {}
    for group in groups.values():
        for name in group.cells.values():
            master = layout.components[name][0]
            counts[master] = counts.get(master, 0) + 1
    print("      spare cells: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    spare_flops = sum(1 for group in groups.values() if ("flop", 0) in group.cells)
    functional = sum(1 for name, component in layout.components.items()
                     if SCAN_FLOP.match(component[0]) and not name.startswith("spare_"))
    print(f"      flip-flops: {spare_flops} spare, {functional} functional SDFH*")
    return complete


def tie_problems(layout, name, kind, tie_net):
    """Pins of a free spare cell that must be on the tie net, and where the cell is not free."""
    master = layout.master(name)
    inputs = ["D"] if kind == "flop" else master.signal_pins("INPUT")
    problems = [f"{name} {pin} is on {layout.net(name, pin) or 'no net'}" for pin in inputs
                if layout.net(name, pin) != tie_net]

    # Open outputs
    if kind != "flop":
        for pin in master.signal_pins("OUTPUT"):
            net = layout.net(name, pin)
            if net is not None and layout.nets[net] != [(name, pin)]:
                problems.append(f"{name} {pin} drives {net}")
    return inputs, problems


def check_ties(layout, groups, check, used=None):
    faults = []
    checked = 0
    for group in sorted(groups.values(), key=lambda group: group.number):
        checked += 1
        if ("tie", 0) not in group.cells:
            faults.append(f"{group.prefix}: no tie cell")
            continue
        tie = group.cells[("tie", 0)]
        tie_net = f"{group.prefix}_low"
        expected = set()
        problems = []

        # Tie cell, gate inputs and flop D
        tie_outputs = layout.master(tie).signal_pins("OUTPUT")
        if tie_outputs != ["L"]:
            problems.append(f"{tie} has outputs {tie_outputs}, not L")
        elif layout.net(tie, "L") != tie_net:
            problems.append(f"{tie} L is on {layout.net(tie, 'L')}")
        expected.add((tie, "L"))
        for (kind, _), name in sorted(group.cells.items()):
            if kind == "tie" or name in (used or ()):
                continue
            inputs, found = tie_problems(layout, name, kind, tie_net)
            expected.update((name, pin) for pin in inputs)
            problems.extend(found)

        # Nothing else on the tie net
        others = sorted(set(layout.nets.get(tie_net, ())) - expected, key=str)
        if tie_net not in layout.nets:
            problems.append(f"no net {tie_net}")
        elif others:
            problems.append(f"{tie_net} also holds " + ", ".join(f"{inst or 'PIN'} {pin}" for inst, pin in others[:3]))
        if problems:
            faults.append(f"{group.prefix}: {'; '.join(problems[:3])}")
    cells = "" if used is None else " of their free cells"
    text = (f"ties: {checked - len(faults)} of {checked} groups with every gate input and flop D{cells} on their own "
            f"tie net, driven by their tie cell's L, and every {'' if used is None else 'free '}gate output open")
    if used is not None:
        text += f", {len(used)} cells in use left to the used-spares item"
    check.verdict(checked and not faults, text)
    for fault in faults[:SHOWN]:
        print(f"      {fault}")


def check_used(layout, groups, rows, check):
    cells = {name: kind for group in groups.values() for (kind, _), name in group.cells.items()}
    tie_nets = {f"{group.prefix}_low" for group in groups.values()}
    for name, component in layout.components.items():
        if TIE_CELL.match(component[0]):
            tie_nets.update(layout.net(name, pin) for pin in layout.master(name).signal_pins("OUTPUT"))
    tie_nets.discard(None)

    # Rows of the list
    faults = []
    listed = {}
    bad = set()
    for number, inst, pin, net in rows:
        if inst not in layout.components:
            faults.append(f"line {number}: {inst} is no component")
        elif inst not in cells:
            faults.append(f"line {number}: {inst} is no spare cell of a group")
        elif cells[inst] == "tie":
            faults.append(f"line {number}: {inst} is a tie cell, which is not taken into use")
        elif pin not in layout.master(inst).signal_pins():
            faults.append(f"line {number}: {inst} ({layout.components[inst][0]}) has no signal pin {pin}")
            bad.add(inst)
        elif pin in listed.setdefault(inst, {}):
            faults.append(f"line {number}: {inst} {pin} listed twice")
            bad.add(inst)
        else:
            listed[inst][pin] = net

    # Nets of each listed cell
    pins = 0
    for inst, nets in sorted(listed.items()):
        master = layout.master(inst)
        problems = []
        missing = [pin for pin in sorted(master.signal_pins()) if pin not in nets]
        if missing:
            problems.append(f"{' '.join(missing)} not listed")
        for pin in sorted(master.signal_pins()):
            found = layout.net(inst, pin)
            if pin in nets and found != nets[pin]:
                problems.append(f"{pin} is on {found or 'no net'}, not {nets[pin]}")
            if found in tie_nets:
                problems.append(f"{pin} is on tie net {found}")
            if found is None or found in tie_nets:
                continue
            drivers = layout.drivers(found)
            if master.pins[pin][0] == "OUTPUT":
                if len(drivers) != 1:
                    others = len(drivers) - 1
                    problems.append(f"{pin} shares {found} with {others} other driver{'' if others == 1 else 's'}")
                if not layout.loads(found):
                    problems.append(f"{pin} drives nothing on {found}")
            elif len(drivers) != 1:
                problems.append(f"{pin} is on {found}, which has {len(drivers)} drivers")
        pins += len(nets)
        if problems:
            bad.add(inst)
            faults.append(f"{inst}: {'; '.join(problems[:3])}")

    # Cells in use but not listed
    unlisted = []
    for group in sorted(groups.values(), key=lambda group: group.number):
        for (kind, _), name in sorted(group.cells.items()):
            if kind == "tie" or name in listed:
                continue
            problems = tie_problems(layout, name, kind, f"{group.prefix}_low")[1]
            if problems:
                unlisted.append(f"{name} is not listed, but {problems[0]}")
    flops = sum(1 for inst in listed if cells[inst] == "flop")
    check.verdict(listed and not faults and not unlisted,
                  f"used spares: {len(set(listed) - bad)} of {len(listed)} listed cells ({len(listed) - flops} gates, "
                  f"{flops} flip-flop{'' if flops == 1 else 's'}, {pins} pins) on exactly their listed nets and on "
                  f"no tie net, every output with a load and one driver, every input on a driven net, "
                  f"{len(unlisted) or 'no'} other spare cell{'' if len(unlisted) == 1 else 's'} in use")
    for fault in (faults + unlisted)[:2 * SHOWN]:
        print(f"      {fault}")


class Tracer:
    """Clock, scan-enable and scan-chain tracing through buffers, inverters and clock gates."""

    def __init__(self, layout):
        self.layout = layout
        self.domains = {}
        self.enables = {}

    def single_input(self, inst):
        inputs = self.layout.master(inst).signal_pins("INPUT")
        if len(inputs) != 1:
            return None
        return self.layout.net(inst, inputs[0])

    def repeater(self, inst):
        master = self.layout.components[inst][0]
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return None

    def source(self, net):
        """('port', name), ('gate', instance) or ('other', text) behind a net, through buffers and inverters."""
        for _ in range(64):
            if net is None:
                return ("other", "an unconnected pin")
            drivers = self.layout.drivers(net)
            if len(drivers) != 1:
                return ("other", f"{net} with {len(drivers)} drivers")
            inst, pin = drivers[0]
            if inst is None:
                return ("port", pin)
            master = self.layout.components[inst][0]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                return ("gate", inst)
            if not self.repeater(inst):
                return ("other", f"{inst} ({master})")
            net = self.single_input(inst)
        return ("other", f"a loop at {net}")

    def domain(self, net):
        """Clock port behind a clock net, through clock gates, or None."""
        if net not in self.domains:
            domain = None
            current = net
            for _ in range(16):
                kind, name = self.source(current)
                if kind == "port":
                    domain = name if name in CLOCK_PORTS else None
                    break
                if kind != "gate":
                    break
                current = self.layout.net(name, "CLK")
            self.domains[net] = domain
        return self.domains[net]

    def scan_enable(self, net):
        """True when a net comes from port scan_en through buffers and an even count of inverters."""
        if net not in self.enables:
            inversions = 0
            current = net
            good = False
            for _ in range(64):
                drivers = self.layout.drivers(current) if current else []
                if len(drivers) != 1:
                    break
                inst, pin = drivers[0]
                if inst is None:
                    good = pin == SCAN_ENABLE and inversions % 2 == 0
                    break
                kind = self.repeater(inst)
                if kind is None:
                    break
                inversions += kind == "inverter"
                current = self.single_input(inst)
            self.enables[net] = good
        return self.enables[net]

    def scan_successors(self, net):
        """SI pins of scan flops and scan_out ports behind a net, through buffers and inverters."""
        found = []
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            for inst, pin in self.layout.nets.get(current, ()):
                if inst is None:
                    if SCAN_OUT.match(pin):
                        found.append((None, pin))
                    continue
                master = self.layout.components[inst][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin))
                elif self.repeater(inst) and self.layout.master(inst).pins.get(pin, (None,))[0] == "INPUT":
                    for output in self.layout.master(inst).signal_pins("OUTPUT"):
                        following = self.layout.net(inst, output)
                        if following and following not in seen:
                            seen.add(following)
                            queue.append(following)
        return found

    def chains(self):
        """{index: [flops]} from each scan_in port to its scan_out, and the breaks found."""
        chains = {}
        breaks = []
        for port in sorted(self.layout.ports):
            match = SCAN_IN.match(port)
            if not match:
                continue
            index = int(match.group(1))
            members = []
            net = self.layout.ports[port]["net"]
            while True:
                successors = self.scan_successors(net) if net else []
                if len(successors) != 1:
                    where = members[-1] if members else port
                    breaks.append(f"chain {index} breaks after {where} with {len(successors)} scan successors")
                    break
                inst, pin = successors[0]
                if inst is None:
                    if pin != f"scan_out[{index}]":
                        breaks.append(f"chain {index} ends at {pin}")
                    break
                if inst in members:
                    breaks.append(f"chain {index} loops at {inst}")
                    break
                members.append(inst)
                net = self.layout.net(inst, "QN")
            chains[index] = members
        return chains, breaks


def surrounding_domain(layout, grid, tracer, x, y):
    """Domain of most functional flops within reach of a point, or of the nearest one where none is in reach."""
    counts = {}
    for point in grid.near(x, y, REACH_UM * layout.units):
        domain = tracer.domain(layout.net(point[2], "CLK"))
        counts[domain] = counts.get(domain, 0) + 1
    if counts:
        return max(sorted(counts.items(), key=lambda item: str(item[0])), key=lambda item: item[1])[0], counts
    found = grid.nearest(x, y)
    return (tracer.domain(layout.net(found[0][2], "CLK")) if found else None), {}


def check_flops(layout, groups, tracer, check, least=None):
    flops = [(group, group.cells[("flop", 0)]) for group in sorted(groups.values(), key=lambda group: group.number)
             if ("flop", 0) in group.cells]

    # With a least count a root gate, a gate at that count may hold flops from another domain's neighbourhood, and
    # a group with no functional flop in reach may take either domain, because the nearest of each can lie within
    # a fraction of a um of each other and legalization decides between them
    gate_counts = {}
    if least:
        gate_counts = {gate: len(members) for gate, members in root_gate_flops(layout, groups, tracer)[1].items()}
    borrowed = 0

    # Clock of each spare flop
    functional = [layout.centre(name) + (name,) for name, component in layout.components.items()
                  if SCAN_FLOP.match(component[0]) and not name.startswith("spare_")]
    grid = Grid(functional, 20 * layout.units)
    faults = []
    domains = {}
    leaves = set()
    for group, flop in flops:
        pins = set(layout.master(flop).pins) - {"VDD", "VSS"}
        if pins != FLOP_PINS:
            faults.append(f"{flop}: pins {' '.join(sorted(pins))}")
            continue
        kind, name = tracer.source(layout.net(flop, "CLK"))
        if kind != "gate":
            faults.append(f"{flop}: clock comes from {'port ' if kind == 'port' else ''}{name}, not a clock gate")
            continue
        root = tracer.source(layout.net(name, "CLK"))
        if root[0] != "port":
            faults.append(f"{flop}: gated by {name}, whose clock comes from {root[1]}, not from a clock port")
            continue
        if not tracer.scan_enable(layout.net(name, "SE")):
            faults.append(f"{flop}: gated by {name}, whose test enable is not {SCAN_ENABLE}, so it cannot shift")
            continue
        domain = tracer.domain(layout.net(name, "CLK"))
        wanted, counts = surrounding_domain(layout, grid, tracer, *group.centre)
        if domain is None:
            faults.append(f"{flop}: clock gate {name} is not reached from clk or hclk")
        elif domain != wanted and not (least and (gate_counts.get(name, 0) <= least or not counts)):
            around = ", ".join(f"{count} on {found}" for found, count in sorted(counts.items(), key=str))
            faults.append(f"{flop}: gated from {domain} by {name}, the flops around its group are on {wanted} "
                          f"({around or 'none in reach'})")
        else:
            borrowed += domain != wanted and bool(counts)
            domains[flop] = domain
            leaves.add(name)
    counts = ", ".join(f"{domain} {list(domains.values()).count(domain)}" for domain in CLOCK_PORTS)
    exception = (f", but {borrowed} on a root gate that holds no more than {least}" if least else "")
    check.verdict(flops and not faults,
                  f"spare flop clocks: {len(domains)} of {len(flops)} on leaves of root clock gates ({counts}, "
                  f"{len(leaves)} gates), each in the domain of most functional flops around its group{exception}")
    for fault in faults[:SHOWN]:
        print(f"      {fault}")

    # Chains, scan enable and chain domains
    chains, breaks = tracer.chains()
    positions = {flop: index for index, members in chains.items() for flop in members}
    chain_domains = {}
    for index, members in chains.items():
        found = {}
        for flop in members:
            found.setdefault(tracer.domain(layout.net(flop, "CLK")), []).append(flop)
        chain_domains[index] = found
    faults = list(breaks)
    on_chains = {}
    for group, flop in flops:
        if not tracer.scan_enable(layout.net(flop, "SE")):
            faults.append(f"{flop}: SE on {layout.net(flop, 'SE') or 'no net'}, not driven from {SCAN_ENABLE}")
        if flop not in positions:
            faults.append(f"{flop}: on no chain")
            continue
        index = positions[flop]
        on_chains[index] = on_chains.get(index, 0) + 1
        domain = tracer.domain(layout.net(flop, "CLK"))
        others = [other for found_domain, members in chain_domains[index].items() if found_domain != domain
                  for other in members]
        if others:
            faults.append(f"{flop}: on {domain}, chain {index} also holds {others[0]} on "
                          f"{tracer.domain(layout.net(others[0], 'CLK'))}")
    text = ", ".join(f"chain {index} {on_chains.get(index, 0)} of {len(chains[index])} "
                     f"({'/'.join(str(domain) for domain in chain_domains[index])})" for index in sorted(chains))
    check.verdict(flops and chains and not faults,
                  f"spare flop scan: {sum(on_chains.values())} of {len(flops)} on chains whose flops share their "
                  f"domain, SE from {SCAN_ENABLE}")
    print(f"      {text}")
    for fault in faults[:SHOWN]:
        print(f"      {fault}")


def root_gate_flops(layout, groups, tracer):
    """Domain of each root clock gate of clk and hclk that passes the clock in scan shift, and the spare flops on
    its own branch."""
    gates = {}
    for name, component in layout.components.items():
        if CLOCK_GATE.match(component[0]) and tracer.scan_enable(layout.net(name, "SE")):
            kind, port = tracer.source(layout.net(name, "CLK"))
            if kind == "port" and port in CLOCK_PORTS:
                gates[name] = port
    flops = {gate: [] for gate in gates}
    for group in sorted(groups.values(), key=lambda group: group.number):
        if ("flop", 0) not in group.cells:
            continue
        flop = group.cells[("flop", 0)]
        kind, name = tracer.source(layout.net(flop, "CLK"))
        if kind == "gate" and name in flops:
            flops[name].append(flop)
    return gates, flops


def check_root_gates(layout, groups, tracer, check, wanted):
    gates, flops = root_gate_flops(layout, groups, tracer)
    counts = sorted((len(flops[gate]), gate) for gate in gates)
    short = [(count, gate) for count, gate in counts if count < wanted]
    least = f"least {counts[0][0]} at {counts[0][1]}" if counts else "none found"
    check.verdict(counts and not short,
                  f"spare flops per root gate: {len(counts) - len(short)} of {len(counts)} root clock gates of clk and "
                  f"hclk with at least {wanted} spare flops on their own branch, {least}")
    for domain in CLOCK_PORTS:
        text = ", ".join(f"{gate} {len(flops[gate])}" for gate in sorted(gates) if gates[gate] == domain)
        print(f"      {domain}: {text or 'no root clock gate'}")
    for count, gate in short:
        print(f"      {gate} ({gates[gate]}): {count} spare flop{'' if count == 1 else 's'}")


def check_reach(layout, complete, check, free=None):
    reach = REACH_UM * layout.units
    centres = [group.centre + (group.prefix,) for group in complete]
    grid = Grid(centres, reach)
    spares = {name for group in complete for name in group.cells.values()}
    worst = (0.0, None)
    failing = []
    unplaced = []
    cells = 0
    for name, component in layout.components.items():
        master = layout.masters[component[0]]
        if not master.kind.startswith("CORE") or NOT_REACHED.match(master.name) or name.startswith("spare_"):
            continue
        if name in spares:
            continue
        if component[1] == "UNPLACED":
            unplaced.append(name)
            continue
        cells += 1
        x, y = layout.centre(name)
        distance = min((abs(point[0] - x) + abs(point[1] - y) for point in grid.near(x, y, reach)), default=None)
        if distance is None:
            found = grid.nearest(x, y)
            distance = found[1] if found else float("inf")
            failing.append((name, x, y, distance))
        worst = max(worst, (distance, name))
    check.verdict(cells and complete and not failing and not unplaced,
                  f"reach: {cells - len(failing)} of {cells} cells within {REACH_UM:.1f} um of a complete group's "
                  f"centre, worst {layout.microns(worst[0]):.2f} um at {worst[1]}"
                  + (f", {len(unplaced)} unplaced" if unplaced else ""))
    for name, x, y, distance in failing[:SHOWN]:
        print(f"      {name} at {layout.microns(x):.3f} {layout.microns(y):.3f}: nearest group "
              f"{layout.microns(distance):.2f} um")
    if free is not None:
        print(f"      free groups: {len(free)} of {len(complete)} complete groups with every cell free")


def check_dense_reach(layout, complete, check, free=None):
    reach = REACH_UM * layout.units
    grid = Grid([group.centre + (group.prefix,) for group in complete], reach)
    free_grid = Grid([group.centre + (group.prefix,) for group in free or ()], reach)
    for label, item, prefixes in DENSE_UNITS:
        least = None
        least_free = None
        short = []
        flops = 0
        for name, component in layout.components.items():
            if not SCAN_FLOP.match(component[0]) or not name.startswith(prefixes):
                continue
            flops += 1
            x, y = layout.centre(name)
            count = sum(1 for _ in grid.near(x, y, reach))
            if least is None or count < least[0]:
                least = (count, name)
            if count < DENSE_GROUPS:
                short.append((name, x, y, count))
            if free is not None:
                count = sum(1 for _ in free_grid.near(x, y, reach))
                if least_free is None or count < least_free[0]:
                    least_free = (count, name)
        check.verdict(flops and not short,
                      f"{item}: {flops - len(short)} of {flops} {label} flops with at least "
                      f"{DENSE_GROUPS} complete groups within {REACH_UM:.1f} um, least "
                      + (f"{least[0]} at {least[1]}" if least else "none"))
        for name, x, y, count in short[:SHOWN]:
            plural = "" if count == 1 else "s"
            print(f"      {name} at {layout.microns(x):.3f} {layout.microns(y):.3f}: {count} group{plural}")
        if least_free is not None:
            print(f"      free groups: least {least_free[0]} with every cell free within {REACH_UM:.1f} um, "
                  f"at {least_free[1]}")


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def check_eco1(layout, complete, gates, mix, check, used=None):
    reach = REACH_UM * layout.units
    gate_kinds = {kind for kind, _, _ in mix} - {"flop", "tie"}

    # Registers by RTL name
    registers = {}
    for name, component in layout.components.items():
        if REGISTER_CELL.match(component[0]) and "$" in name and not name.startswith("spare_"):
            registers.setdefault(name.split("$", 1)[0], []).append(name)

    # Slots of one spare cell each, with the cells in reach of the gate's middle
    # After a metal-only change only the free cells can take a later change.
    spares = [(name, kind) + layout.centre(name) for group in complete
              for (kind, _), name in sorted(group.cells.items()) if kind in gate_kinds and name not in (used or ())]
    slots = []
    faults = []
    failed = set()
    middles = {}
    for gate, function, kinds, patterns in gates:
        points = []
        for pattern in patterns:
            regex = pattern_regex(pattern)
            matched = [layout.centre(inst) for rtl, insts in registers.items() if regex.match(rtl) for inst in insts]
            matched += [port["centre"] for name, port in layout.ports.items()
                        if regex.match(name) and port["centre"] is not None]
            if not matched:
                faults.append(f"{gate}: {pattern} matches no register or placed port")
                failed.add(gate)
            points.extend(matched)
        unknown = [kind for kind in kinds if kind not in gate_kinds]
        if unknown:
            faults.append(f"{gate}: {', '.join(unknown)} is no gate kind of the mix")
            failed.add(gate)
        if gate in failed:
            continue
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        middles[gate] = f"{layout.microns(middle[0]):.2f} {layout.microns(middle[1]):.2f}"
        for kind in kinds:
            candidates = [index for index, spare in enumerate(spares) if spare[1] == kind and
                          abs(spare[2] - middle[0]) + abs(spare[3] - middle[1]) <= reach]
            slots.append((gate, function, kind, middle, candidates))

    # Distinct cells by augmenting paths
    owner = {}

    def augment(slot, visited):
        for index in slots[slot][4]:
            if index in visited:
                continue
            visited.add(index)
            if index not in owner or augment(owner[index], visited):
                owner[index] = slot
                return True
        return False

    for slot in range(len(slots)):
        augment(slot, set())
    assigned = {slot: index for index, slot in owner.items()}

    # Assignment of each gate
    chosen = {}
    for slot, (gate, function, kind, middle, candidates) in enumerate(slots):
        if slot in assigned:
            name, _, x, y = spares[assigned[slot]]
            distance = abs(x - middle[0]) + abs(y - middle[1])
            chosen.setdefault(gate, []).append(f"{name} {layout.microns(distance):.2f} um "
                                               f"({len(candidates)} {kind} in reach)")
        else:
            faults.append(f"{gate} {function}: no free {kind} within {REACH_UM:.1f} um of {middles[gate]}, "
                          f"{len(candidates)} {kind} in reach")
            failed.add(gate)
    free = "" if used is None else "free "
    check.verdict(not failed, f"ECO 1 mapping: {len(gates) - len(failed)} of {len(gates)} gates on distinct {free}spare "
                              f"cells ({len(assigned)} of {len(slots)} cells), each within {REACH_UM:.1f} um of the "
                              f"middle of what it drives")
    for gate, function, _, _ in gates:
        if gate not in failed:
            print(f"      {gate} {function} at {middles[gate]}: {' + '.join(chosen[gate])}")
    for fault in faults[:2 * SHOWN]:
        print(f"      {fault}")


def write_list(layout, groups, strays, path, used=None):
    use = {} if used is None else {True: "\tused", False: "\tfree"}
    with open(path, "w") as stream:
        stream.write("instance\tgroup\tkind\tcell\tx_um\ty_um\ttie_net" + ("\tuse" if use else "") + "\n")
        for group in sorted(groups.values(), key=lambda group: group.number):
            for (kind, _), name in sorted(group.cells.items()):
                master, _, x, y, _ = layout.components[name]
                pins = ["L"] if kind == "tie" else ["D"] if kind == "flop" else layout.master(name).signal_pins("INPUT")
                tie = layout.net(name, pins[0]) if pins and name not in (used or ()) else None
                stream.write(f"{name}\t{group.number}\t{kind}\t{master}\t{layout.microns(x):.3f}\t"
                             f"{layout.microns(y):.3f}\t{tie or '-'}{use.get(name in (used or ()), '')}\n")
        for name in strays:
            master, _, x, y, _ = layout.components[name]
            stream.write(f"{name}\t-\t-\t{master}\t{layout.microns(x):.3f}\t{layout.microns(y):.3f}\t-"
                         + ("\t-" if use else "") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--mix", required=True, help="group mix: kind, cell and count")
    parser.add_argument("--eco1", required=True, help="ECO 1 gates and what each drives")
    parser.add_argument("--list", help="spare-cell list to write")
    parser.add_argument("--used", help="spares in use after a metal-only change: instance, pin and net")
    parser.add_argument("--flops-per-root-gate", type=int, metavar="N",
                        help="least spare flops on the own branch of every root clock gate of clk and hclk")
    options = parser.parse_args()
    if options.flops_per_root_gate is not None and options.flops_per_root_gate < 1:
        parser.error("--flops-per-root-gate must be at least 1")
    check = check_views.Comparison()

    # Read the list of spares in use
    rows = None
    if options.used:
        try:
            rows = read_used(options.used)
        except InputError as error:
            check.fail(f"used spares: {error}")
            return check.summary("check-spare-cells")
        print(f"read {options.used}: {len(rows)} pins of {len({row[1] for row in rows})} spare cells in use")

    # Read the inputs
    try:
        mix = read_mix(options.mix)
        gates = read_mapping(options.eco1)
        start = time.time()
        masters = read_lefs(options.lef)
        print(f"read {len(options.lef)} LEFs: {len(masters)} macros", flush=True)
        if not os.path.isfile(options.def_file):
            raise InputError(f"DEF {options.def_file}: no such file")
        print(f"reading {options.def_file}", flush=True)
        layout = Layout(options.def_file, masters)
    except (InputError, OSError, UnicodeDecodeError) as error:
        check.fail(f"read: {error}")
        return check.summary("check-spare-cells")
    print(f"read {options.def_file}: {len(layout.components)} components, {len(layout.ports)} pins, "
          f"{len(layout.nets)} nets in {time.time() - start:.1f} s", flush=True)

    # Groups and their ties
    groups, strays = find_groups(layout, mix)
    complete = check_groups(layout, mix, groups, strays, check)
    used = free = None
    if rows is not None:
        cells = {name for group in groups.values() for (kind, _), name in group.cells.items() if kind != "tie"}
        used = {row[1] for row in rows} & cells
        free = [group for group in complete if not used & set(group.cells.values())]
    check_ties(layout, groups, check, used)
    if rows is not None:
        check_used(layout, groups, rows, check)
    if options.list:
        write_list(layout, groups, strays, options.list, used)
        print(f"wrote {options.list}")

    # Spare flops
    tracer = Tracer(layout)
    check_flops(layout, groups, tracer, check, options.flops_per_root_gate)
    if options.flops_per_root_gate is not None:
        check_root_gates(layout, groups, tracer, check, options.flops_per_root_gate)

    # Reach of the groups
    check_reach(layout, complete, check, free)
    check_dense_reach(layout, complete, check, free)

    # ECO 1 on the spare cells
    check_eco1(layout, complete, gates, mix, check, used if rows is not None else None)
    print(f"checked in {time.time() - start:.1f} s")
    return check.summary("check-spare-cells")


if __name__ == "__main__":
    sys.exit(main())
