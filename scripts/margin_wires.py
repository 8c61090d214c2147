#!/usr/bin/env python3
"""Routing of every port net of a released DEF, one path element a line, for a drop-in layout to copy

Each line is a Tcl list: net, layer, taper flag, points as {x y extension} (extension empty where the DEF gives
none), the via at the last point or an empty word, and the patch rectangle at the last point or an empty list.
The layout script chooses the elements that reach outside the core. A statement that is not read stops the
script, so that no wire is left out unseen.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+$")


class DefError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise DefError(f"no {name} section")
    return text[start.end():end.start()]


def read_point(words, position, previous):
    """A point '( x y [extension] )', where '*' repeats the previous point's coordinate."""
    if words[position] != "(":
        raise DefError(f"'(' expected, found '{words[position]}'")
    values = []
    position += 1
    while words[position] != ")":
        values.append(words[position])
        position += 1
    if len(values) not in (2, 3):
        raise DefError(f"point with {len(values)} values")
    point = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' in the first point of a path")
            point.append(previous[index])
        elif NUMBER.match(value):
            point.append(int(value))
        else:
            raise DefError(f"'{value}' is not a coordinate")
    extension = ""
    if len(values) == 3:
        if not NUMBER.match(values[2]):
            raise DefError(f"'{values[2]}' is not an extension")
        extension = values[2]
    return point + [extension], position + 1


def read_element(words):
    """One ROUTED or NEW element: layer, TAPER, points, via and patch."""
    if not words:
        raise DefError("empty path element")
    layer = words[0]
    position = 1
    taper = 0
    if position < len(words) and words[position] == "TAPER":
        taper = 1
        position += 1
    points = []
    via = ""
    patch = []
    previous = None
    while position < len(words):
        word = words[position]
        if word == "(":
            point, position = read_point(words, position, previous)
            points.append(point)
            previous = point
        elif word == "RECT":
            if patch or not points:
                raise DefError("RECT without a point or twice in one element")
            if words[position + 1] != "(" or words[position + 6] != ")":
                raise DefError("RECT is not '( dx1 dy1 dx2 dy2 )'")
            patch = [int(value) for value in words[position + 2:position + 6]]
            position += 7
        elif re.match(r"^VIA\d\d$", word) and not via and points:
            via = word
            position += 1
        else:
            raise DefError(f"'{word}' in a path element is not read")
    if not 1 <= len(points) <= 2:
        raise DefError(f"path element with {len(points)} points")
    return layer, taper, points, via, patch


def tcl_word(value):
    return "{" + value + "}" if re.search(r"[\s\[\]$;\\]", value) or value == "" else value


def port_elements(text):
    nets = section(text, "NETS")
    elements = []
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or "( PIN " not in statement:
            continue
        name = match.group(1)
        routed = statement.find("+ ROUTED")
        if routed < 0:
            # A port that nothing reads, such as an unused address bit, has no wire
            if len(re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])) == 1:
                continue
            raise DefError(f"port net {name} has no routing")
        # Net properties may follow the routing
        routing = re.split(r"\n\s*\+ (?!ROUTED)", statement[routed:])[0]
        parts = re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]
        for part in parts:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            try:
                layer, taper, points, via, patch = read_element(words)
            except (DefError, IndexError) as error:
                raise DefError(f"net {name}: {error}: {part.strip()}")
            point_list = " ".join("{" + f"{x} {y} {extension}".strip() + "}" for x, y, extension in points)
            elements.append(f"{tcl_word(name)} {layer} {taper} {{{point_list}}} {tcl_word(via)} "
                            f"{{{' '.join(str(value) for value in patch)}}}")
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released layout")
    parser.add_argument("--out", required=True, help="element list to write")
    arguments = parser.parse_args()
    with open(arguments.def_file) as stream:
        text = stream.read()
    try:
        if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
            raise DefError("distances are not in 1000 units a micron")
        elements = port_elements(text)
    except DefError as error:
        print(f"margin_wires: {arguments.def_file}: {error}", file=sys.stderr)
        return 1
    if not elements:
        print(f"margin_wires: {arguments.def_file}: no routed port nets", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as stream:
        stream.write(f"# Routing of the port nets of {arguments.def_file}, written by scripts/margin_wires.py\n")
        for element in elements:
            stream.write(element + "\n")
    nets = len({element.split(" ", 1)[0] for element in elements})
    print(f"margin_wires: {len(elements)} path elements of {nets} port nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
