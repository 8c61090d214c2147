#!/usr/bin/env python3
"""LEF abstract against a released one, as a drop-in replacement"""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

try:
    import klayout.db as geometry
except ImportError:
    geometry = None

CORE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = ["M8", "M9"]
SUPPLY_USES = {"POWER", "GROUND"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
BUS_BIT = re.compile(r"\[\d+\]$")
METAL_OR_CUT = re.compile(r"^[MV]\d+$")


class LefError(Exception):
    pass


class Abstract:
    """One macro of a LEF file: header statements, size, pins and obstructions."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.name = None
        self.statements = {}
        self.size = None
        self.pins = {}
        self.obstructions = {}


class Tokens:
    """Words of a LEF file with their line numbers, comments removed."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                self.words.extend((word, number) for word in line.split("#", 1)[0].split())
        self.position = 0

    def error(self, message):
        line = self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.words[self.position][0] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            self.error("file ends inside a statement")
        if expected is not None and word != expected:
            self.error(f"'{expected}' expected, found '{word}'")
        self.position += 1
        return word

    def statement(self):
        """Words up to the closing semicolon."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words


def coordinate(tokens, text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        tokens.error(f"'{text}' is not a number")
    if value != value.to_integral_value():
        tokens.error(f"{text} is off the database grid of 1/{units} um")
    return int(value)


def read_rectangle(tokens, units):
    tokens.take("RECT")
    words = tokens.statement()
    if len(words) != 4:
        tokens.error(f"RECT with {len(words)} coordinates")
    left, bottom, right, top = (coordinate(tokens, word, units) for word in words)
    if left >= right or bottom >= top:
        tokens.error(f"empty rectangle {' '.join(words)}")
    return (left, bottom, right, top)


def read_layers(tokens, units, closing):
    """LAYER and RECT statements up to the END that closes them, as {layer: [rectangle]}."""
    shapes = {}
    layer = None
    while tokens.peek() != closing:
        word = tokens.peek()
        if word is None:
            tokens.error("file ends inside a section")
        if word == "LAYER":
            if layer is not None and not shapes[layer]:
                tokens.error(f"layer {layer} has no rectangles")
            tokens.take()
            words = tokens.statement()
            if len(words) != 1:
                tokens.error(f"LAYER statement '{' '.join(words)}' is not read")
            layer = words[0]
            shapes.setdefault(layer, [])
        elif word == "RECT" and layer is not None:
            shapes[layer].append(read_rectangle(tokens, units))
        else:
            tokens.error(f"statement '{word}' is not read")
    if layer is None or not shapes[layer]:
        tokens.error("section without rectangles")
    return shapes


def read_pin(tokens, units):
    name = tokens.take()
    pin = {"ports": []}
    while True:
        word = tokens.take()
        if word in PIN_STATEMENTS:
            pin[word] = " ".join(tokens.statement())
        elif word == "PORT":
            shapes = read_layers(tokens, units, "END")
            tokens.take("END")
            pin["ports"].append(sorted((layer, rectangle) for layer, rectangles in shapes.items()
                                       for rectangle in rectangles))
        elif word == "END":
            tokens.take(name)
            break
        else:
            tokens.position -= 1
            tokens.error(f"statement '{word}' in pin {name} is not read")
    if not pin["ports"]:
        tokens.error(f"pin {name} has no PORT")
    pin["ports"].sort()
    return name, pin


def read_macro(tokens, abstract):
    if abstract.units is None:
        tokens.error("MACRO before UNITS DATABASE MICRONS")
    if abstract.name is not None:
        tokens.error("a second MACRO")
    abstract.name = tokens.take()
    while True:
        word = tokens.take()
        if word in MACRO_STATEMENTS:
            abstract.statements[word] = " ".join(tokens.statement())
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.error(f"SIZE statement '{' '.join(words)}' is not read")
            abstract.size = (coordinate(tokens, words[0], abstract.units),
                             coordinate(tokens, words[2], abstract.units))
        elif word == "PIN":
            name, pin = read_pin(tokens, abstract.units)
            if name in abstract.pins:
                tokens.error(f"pin {name} given twice")
            abstract.pins[name] = pin
        elif word == "OBS":
            if abstract.obstructions:
                tokens.error("a second OBS section")
            abstract.obstructions = read_layers(tokens, abstract.units, "END")
            tokens.take("END")
        elif word == "END":
            tokens.take(abstract.name)
            break
        else:
            tokens.position -= 1
            tokens.error(f"statement '{word}' in macro {abstract.name} is not read")


def read_abstract(path):
    abstract = Abstract(path)
    tokens = Tokens(path)
    while tokens.peek() is not None:
        word = tokens.take()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            tokens.take("DATABASE")
            tokens.take("MICRONS")
            words = tokens.statement()
            if len(words) != 1 or not words[0].isdigit():
                tokens.error("DATABASE MICRONS is not a whole number")
            abstract.units = int(words[0])
            tokens.take("END")
            tokens.take("UNITS")
        elif word == "MACRO":
            read_macro(tokens, abstract)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            if tokens.peek() is not None:
                tokens.error("text after END LIBRARY")
        else:
            tokens.position -= 1
            tokens.error(f"statement '{word}' is not read")

    # Require every section
    missing = [label for label, value in (("MACRO", abstract.name), ("SIZE", abstract.size),
                                          ("PIN", abstract.pins), ("OBS", abstract.obstructions)) if not value]
    if missing:
        raise LefError(f"{path}: no {', '.join(missing)}")
    return abstract


class Comparison(check_views.Comparison):
    """Count of passed and failed comparisons, with rectangles printed in microns."""

    def __init__(self, units):
        super().__init__()
        self.units = units

    def microns(self, rectangle):
        return " ".join(f"{value / self.units:.3f}" for value in rectangle)


def region(rectangles):
    shapes = geometry.Region()
    for rectangle in rectangles:
        shapes.insert(geometry.Box(*rectangle))
    return shapes


def pin_group(name):
    return BUS_BIT.sub("", name)


def describe_pin(pin, check):
    ports = "; ".join(", ".join(f"{layer} {check.microns(rectangle)}" for layer, rectangle in port)
                      for port in pin["ports"])
    return f"{pin.get('DIRECTION', '-')} {pin.get('USE', '-')} {ports}"


def compare_pins(reference, candidate, check):
    groups = {}
    for name in set(reference.pins) | set(candidate.pins):
        groups.setdefault(pin_group(name), []).append(name)
    for group, names in sorted(groups.items()):
        missing = sorted(name for name in names if name not in candidate.pins)
        extra = sorted(name for name in names if name not in reference.pins)
        differing = sorted(name for name in names if name in reference.pins and name in candidate.pins and
                           reference.pins[name] != candidate.pins[name])
        text = f"pins {group}: {len(names)} pin" + ("s" if len(names) > 1 else "")
        if missing:
            text += f", {len(missing)} missing from the candidate (first {missing[0]})"
        if extra:
            text += f", {len(extra)} not in the reference (first {extra[0]})"
        if differing:
            name = differing[0]
            text += (f", {len(differing)} differ, first {name}: reference {describe_pin(reference.pins[name], check)}"
                     f", candidate {describe_pin(candidate.pins[name], check)}")
        if not (missing or extra or differing):
            text += " with equal direction, use, layers and shapes"
        check.verdict(not (missing or extra or differing), text)


def core_rectangle(abstract, check):
    """The rectangle that closes M1 to M7 over the core, the largest on each of these layers."""
    largest = {layer: max(abstract.obstructions.get(layer, [(0, 0, 0, 0)]),
                          key=lambda box: (box[2] - box[0]) * (box[3] - box[1])) for layer in CORE_LAYERS}
    if len(set(largest.values())) != 1 or (0, 0, 0, 0) in largest.values():
        check.verdict(False, f"core obstruction of the reference: M1 to M7 are not closed by one rectangle in "
                             f"{abstract.path}")
        return None
    return largest["M1"]


def first_box(shapes):
    for polygon in shapes.each():
        box = polygon.bbox()
        return (box.left, box.bottom, box.right, box.top)


def supply_shapes(abstract, layer):
    return [rectangle for pin in abstract.pins.values() if pin.get("USE") in SUPPLY_USES
            for port in pin["ports"] for shape_layer, rectangle in port if shape_layer == layer]


def compare_straps(reference, candidate, check):
    for layer in STRAP_LAYERS:
        texts = []
        good = True
        for label, shapes in (("obstructions", lambda abstract: abstract.obstructions.get(layer, [])),
                              ("supply pins", lambda abstract: supply_shapes(abstract, layer))):
            reference_shapes = shapes(reference)
            candidate_shapes = shapes(candidate)
            difference = region(reference_shapes) ^ region(candidate_shapes)
            if difference.is_empty():
                texts.append(f"{label} equal ({len(candidate_shapes)} rectangles)")
                continue
            good = False
            texts.append(f"{label} differ in {difference.area() / check.units ** 2:.4f} um2 "
                         f"({len(candidate_shapes)} rectangles, reference {len(reference_shapes)}), "
                         f"first at {check.microns(first_box(difference))}")

        # Refuse a reference without straps, which would pass any candidate without them
        if not reference.obstructions.get(layer) and not supply_shapes(reference, layer):
            good = False
            texts.append("the reference has no shapes on this layer")
        check.verdict(good, f"straps {layer}: " + ", ".join(texts))


def compare_margin(reference, candidate, core, check):
    core_box = geometry.Box(*core)
    layers = sorted((set(reference.obstructions) | set(candidate.obstructions)) - set(STRAP_LAYERS))
    for layer in layers:
        rectangles = candidate.obstructions.get(layer, [])
        allowed = region(reference.obstructions.get(layer, []))

        # Exempt implants inside the core
        # Their obstructions there follow each layout's cell placement and no chip wire can use them. Metal and
        # cut layers are held over the whole die, where M1 to M7 are closed over the core in the reference.
        text = f"margin obstructions {layer}: "
        if not METAL_OR_CUT.match(layer):
            allowed += geometry.Region(core_box)
            text = f"margin obstructions {layer} (core not compared): "

        margin = [rectangle for rectangle in rectangles if not geometry.Box(*rectangle).inside(core_box)]
        outside = region(rectangles) - allowed
        text += f"{len(margin)} rectangles outside the core"
        if outside.is_empty():
            check.verdict(True, text + ", all inside the reference's")
            continue
        offending = [rectangle for rectangle in rectangles if not (region([rectangle]) - allowed).is_empty()]
        check.verdict(False, text + f", {len(offending)} reach {outside.area() / check.units ** 2:.4f} um2 "
                                    f"outside the reference's, first {check.microns(offending[0])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF of the released block")
    parser.add_argument("--candidate", required=True, help="LEF of the replacement")
    options = parser.parse_args()

    # Read both abstracts
    if geometry is None:
        print("FAIL  klayout.db cannot be imported by this Python", flush=True)
        return 1
    abstracts = []
    for path in (options.reference, options.candidate):
        if not os.path.isfile(path):
            print(f"FAIL  read {path}: no such file", flush=True)
            return 1
        try:
            abstracts.append(read_abstract(path))
        except (LefError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL  read {error}", flush=True)
            return 1
        print(f"read {path}: macro {abstracts[-1].name}, {len(abstracts[-1].pins)} pins, "
              f"{sum(map(len, abstracts[-1].obstructions.values()))} obstruction rectangles on "
              f"{len(abstracts[-1].obstructions)} layers", flush=True)
    reference, candidate = abstracts
    check = Comparison(reference.units)

    # Compare units, macro statements and size
    check.verdict(reference.units == candidate.units,
                  f"units: {candidate.units} per um, reference {reference.units}")
    if reference.units != candidate.units:
        print("check-lef-dropin: the coordinates cannot be compared in different units")
        return 1
    described = [", ".join([abstract.name] + [f"{key} {value}" for key, value in sorted(abstract.statements.items())])
                 for abstract in (candidate, reference)]
    check.verdict(described[0] == described[1], f"macro: {described[0]}, reference {described[1]}")
    check.verdict(reference.size == candidate.size,
                  f"size: {check.microns(candidate.size)} um, reference {check.microns(reference.size)} um")

    # Compare pins by bus or name
    compare_pins(reference, candidate, check)

    # Compare the core obstruction of each signal layer
    core = core_rectangle(reference, check)
    if core is not None:
        for layer in CORE_LAYERS:
            rectangles = candidate.obstructions.get(layer, [])
            check.verdict(core in rectangles, f"core obstruction {layer}: {check.microns(core)} "
                          + ("present" if core in rectangles else "missing from the candidate"))

    # Compare the straps, then the margin
    compare_straps(reference, candidate, check)
    if core is not None:
        compare_margin(reference, candidate, core, check)

    # Verdict
    return check.summary("check-lef-dropin")


if __name__ == "__main__":
    sys.exit(main())
