"""Flat gate-level netlist reader"""

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|\S")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONSTANT = re.compile(r"^\d+'[bB]([01])$")


class NetlistError(Exception):
    pass


def kit_lefs(platform):
    return [os.path.join(platform, "lef", name) for name in KIT_LEFS]


def read_lef(paths):
    """Return each macro's pin directions and size from LEF files."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"pins": {}, "size": (0.0, 0.0), "class": ""}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not cells:
        raise NetlistError(f"no cells in {paths}")
    return cells


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _bits(tokens):
    """Expand one connection expression (a net, a bit, a constant or a concatenation) into net names."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            names.append(_name(token) + tokens[index + 1].replace(" ", ""))
            index += 2
            continue
        names.append(_name(token))
        index += 1
    return names


def _connections(tokens):
    """Pin name -> net names of the named connections in an instance's tokens."""
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] != "." or index + 2 >= len(tokens):
            index += 1
            continue

        # Find the parenthesis that closes this pin's expression
        pin = tokens[index + 1]
        depth = 0
        start = index + 3
        end = start
        while end < len(tokens):
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = _bits(tokens[start:end])
        index = end + 1
    return pins


class Netlist:
    """Instances, their pin connections and the drivers of the nets of one flat module."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self._read(path)
        self._index()

    def _read(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")

        # Strip comments and find the one module
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, one flat module expected")
        self.top = _name(modules[0])

        # Read declarations, assignments and instances
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                width = tokens[1] if len(tokens) > 1 and tokens[1].startswith("[") else None
                first = 2 if width else 1
                names = [_name(t) for t in tokens[first:] if t != ","]
                for name in names:
                    bits = [name]
                    if width:
                        high, low = (int(v) for v in width[1:-1].split(":"))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    if head == "input":
                        self.inputs.update(bits)
                    elif head == "output":
                        self.outputs.update(bits)
            elif head == "assign":
                equal = tokens.index("=")
                left = _bits(tokens[1:equal])
                right = _bits(tokens[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"unparsed assign: {statement.strip()[:120]}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif len(tokens) >= 3 and tokens[2] == "(":
                master, name = tokens[0], _name(tokens[1])
                self.instances[name] = (master, _connections(tokens))
            else:
                raise NetlistError(f"unparsed statement: {statement.strip()[:120]}")
        if not self.instances:
            raise NetlistError(f"no instances in {path}")

    def resolve(self, net):
        hops = 0
        while net in self.alias and hops < 64:
            net = self.alias[net]
            hops += 1
        return net

    def _index(self):
        self.driver = {}
        unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin, cell["pins"].get(f"{pin}[0]"))
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                for position, net in enumerate(nets):
                    # Concatenations list the most significant bit first
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if direction == "OUTPUT":
                        self.driver[self.resolve(net)] = (name, bit)
        if unknown:
            raise NetlistError(f"cells without LEF: {', '.join(sorted(unknown)[:5])}")

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        return self.resolve(nets[0])

    def master(self, instance):
        return self.instances[instance][0]

    def is_physical(self, instance):
        return bool(PHYSICAL_CELL.match(self.master(instance)))

    def is_macro(self, instance):
        return self.cells[self.master(instance)]["class"].startswith("BLOCK")

    def constant(self, net):
        """Return 0 or 1 for a net tied to a constant, else None."""
        match = CONSTANT.match(net or "")
        if match:
            return int(match.group(1))
        driver = self.driver.get(net)
        if driver:
            master = self.master(driver[0])
            if master.startswith("TIEHI"):
                return 1
            if master.startswith("TIELO"):
                return 0
        return None

    def single_input(self, instance):
        """The input net of a buffer or inverter."""
        master, pins = self.instances[instance]
        inputs = [pin for pin in pins if self.cells[master]["pins"].get(pin) == "INPUT"]
        if len(inputs) != 1:
            return None
        return self.pin_net(instance, inputs[0])


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None
