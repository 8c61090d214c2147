#!/usr/bin/env python3
"""Feed points along the supply pins of a layout, for the sign-off drop analysis."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_pins(path):
    """Rectangles of each supply pin in um, with its layer, from the PINS section of a DEF."""
    units = 1000
    shapes = {net: [] for net in NETS}
    net = None
    pending = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("PINS"):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                net = match.group(2) if match.group(2) in NETS else None
                pending = []
            match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net:
                pending.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and net:
                if match.group(3) != "N":
                    raise ValueError(f"{path}: pin of {net} placed {match.group(3)}, which is not read")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, x0, y0, x1, y1 in pending:
                    shapes[net].append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                pending = []
    return shapes


def points_along(shape, pitch):
    """Points on the centre line of a strap, at both ends and at most pitch apart between."""
    layer, x0, y0, x1, y1 = shape
    vertical = y1 - y0 >= x1 - x0
    start, end = (y0, y1) if vertical else (x0, x1)
    middle = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
    inset = min(0.1, (end - start) / 4)
    start, end = start + inset, end - inset
    count = max(1, int(-(-(end - start) // pitch)))
    places = [start + (end - start) * index / count for index in range(count + 1)]
    return [(layer, middle, place) if vertical else (layer, place, middle) for place in places]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="largest distance between feed points, in um")
    parser.add_argument("--out", required=True, help="TOML file to write")
    options = parser.parse_args()

    # Read the pins and place the points
    print(f"feed_points: reading {options.def_file}", flush=True)
    try:
        shapes = read_pins(options.def_file)
    except ValueError as error:
        print(f"feed_points: {error}")
        return 1
    lines = [f"# Feed points on the supply pins, at most {options.pitch:g} um apart along each,",
             f"# written by scripts/feed_points.py from the final layout",
             "[power]"]
    for net in NETS:
        if not shapes[net]:
            print(f"feed_points: no pin shapes of {net} in {options.def_file}")
            return 1
        points = [point for shape in shapes[net] for point in points_along(shape, options.pitch)]
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"feed_points: {net} {len(shapes[net])} pin shapes, {len(points)} points", flush=True)
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"feed_points: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
