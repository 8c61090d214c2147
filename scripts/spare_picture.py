#!/usr/bin/env python3
"""Picture of the spare-cell groups"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")

BACKGROUND = (24, 24, 24)
CORE = (48, 48, 48)
COLOURS = {"macro": (110, 110, 130), "cell": (70, 120, 160), "filler": (48, 48, 48), "spare": (250, 60, 60)}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF's cells with the spare cells in red")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.25)
    args = parser.parse_args()

    # Read the cell sizes, the die and the placed components
    sizes = read_sizes(args.lef)
    units = die = None
    components = []
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components.append(match.groups())
    if units is None or die is None or not components:
        sys.exit(f"spare_picture: {args.def_file} gives no units, die or placed components")

    # Draw the macros, the cells and then the spare cells over them, north up
    scale = args.um_per_pixel
    width, height = int(die[0] / scale) + 1, int(die[1] / scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    layers = {"macro": [], "cell": [], "filler": [], "spare": []}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_picture: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if name.startswith("spare_"):
            layers["spare"].append(box)
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            layers["filler"].append(box)
        elif w > 10:
            layers["macro"].append(box)
        else:
            layers["cell"].append(box)
    for layer in ("filler", "macro", "cell", "spare"):
        grow = 1 if layer == "spare" else 0
        for x0, y0, x1, y1 in layers[layer]:
            left, right = max(0, int(x0 / scale) - grow), min(width - 1, int(x1 / scale) + grow)
            top, bottom = max(0, height - 1 - int(y1 / scale) - grow), min(height - 1, height - 1 - int(y0 / scale) + grow)
            image[top:bottom + 1, left:right + 1] = COLOURS[layer]
    write_png(args.png, image)
    print(f"spare_picture: {len(layers['spare'])} spare cells, {len(layers['cell'])} other cells, "
          f"{len(layers['macro'])} macros drawn to {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
