#!/usr/bin/env python3
"""Picture of the spare-cell groups, and of the nets that a metal-only change drew on them"""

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
COLOURS = {"macro": (110, 110, 130), "cell": (70, 120, 160), "filler": (48, 48, 48), "spare": (250, 60, 60),
           "used": (250, 220, 40)}
WIRE_COLOURS = {"M1": (200, 200, 200), "M2": (80, 220, 80), "M3": (240, 140, 40), "M4": (230, 70, 230),
                "M5": (60, 200, 240), "M6": (255, 255, 255), "M7": (255, 255, 255)}
SEGMENT = re.compile(r"^(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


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


def read_names(path):
    # First column of each line, without the header
    with open(path) as handle:
        names = {line.split("\t")[0] for line in handle if line.strip() and not line.startswith(("#", "instance\t"))}
    if not names:
        sys.exit(f"spare_picture: {path} names nothing")
    return names


def read_segments(path, nets):
    # Give the straight wires of the named nets as (layer, x0, y0, x1, y1) in DEF units
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    segments = []
    found = set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);(?=\n)", text[start:end + 1], re.S):
        if match.group(1) not in nets:
            continue
        found.add(match.group(1))
        routing = match.group(2).partition("+ ROUTED")[2]
        for element in re.split(r"\n\s*NEW ", routing):
            wire = SEGMENT.match(" ".join(element.split()))
            if wire:
                layer, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                segments.append((layer, int(x0), int(y0), int(x1), int(y1)))
    missing = nets - found
    if missing:
        sys.exit(f"spare_picture: {len(missing)} nets not in {path}, first {sorted(missing)[0]}")
    return segments


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF's cells with the spare cells in red")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.25)
    parser.add_argument("--used", help="list of spare cells in use, drawn in yellow")
    parser.add_argument("--nets", help="list of nets whose wires are drawn, coloured by layer")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: draw only this part of the die")
    args = parser.parse_args()
    used = read_names(args.used) if args.used else set()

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
    layers = {"macro": [], "cell": [], "filler": [], "spare": [], "used": []}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_picture: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if name in used:
            layers["used"].append(box)
        elif name.startswith("spare_"):
            layers["spare"].append(box)
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            layers["filler"].append(box)
        elif w > 10:
            layers["macro"].append(box)
        else:
            layers["cell"].append(box)
    if len(layers["used"]) != len(used):
        sys.exit(f"spare_picture: {len(used)} cells in use listed, {len(layers['used'])} placed")
    grown = ("spare", "used") if args.window is None else ()
    for layer in ("filler", "macro", "cell", "spare", "used"):
        grow = 1 if layer in grown else 0
        for x0, y0, x1, y1 in layers[layer]:
            left, right = max(0, int(x0 / scale) - grow), min(width - 1, int(x1 / scale) + grow)
            top, bottom = max(0, height - 1 - int(y1 / scale) - grow), min(height - 1, height - 1 - int(y0 / scale) + grow)
            image[top:bottom + 1, left:right + 1] = COLOURS[layer]

    # Draw the wires of the chosen nets over the cells, upper layers last
    segments = read_segments(args.def_file, read_names(args.nets)) if args.nets else []
    for layer, x0, y0, x1, y1 in sorted(segments):
        left, right = sorted((int(x0 / units / scale), int(x1 / units / scale)))
        top, bottom = sorted((height - 1 - int(y0 / units / scale), height - 1 - int(y1 / units / scale)))
        image[max(0, top):bottom + 1, max(0, left):right + 1] = WIRE_COLOURS[layer]

    # Cut out the window
    if args.window:
        x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
        image = image[max(0, height - 1 - int(y1 / scale)):height - int(y0 / scale),
                      max(0, int(x0 / scale)):int(x1 / scale) + 1]
    write_png(args.png, image)
    print(f"spare_picture: {len(layers['spare'])} spare cells, {len(layers['used'])} in use, "
          f"{len(layers['cell'])} other cells, {len(layers['macro'])} macros and {len(segments)} wires "
          f"drawn to {args.png} ({image.shape[1]} x {image.shape[0]})")


if __name__ == "__main__":
    main()
