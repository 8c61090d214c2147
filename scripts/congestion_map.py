#!/usr/bin/env python3
"""Congestion map of the global routes, one panel a routing layer."""

import argparse
import re
import struct
import sys
import zlib

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    """Die box and the track steps of each layer and axis, in database units."""
    die = None
    tracks = {}
    units = 1000
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, step, layer = match.group(1), int(match.group(2)), match.group(3)
                tracks.setdefault((layer, axis), []).append(step)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die, tracks


def read_directions(path):
    """Preferred direction of each routing layer in the technology LEF."""
    directions = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*DIRECTION (HORIZONTAL|VERTICAL)", line)
            if match and layer:
                directions[layer] = match.group(1)
    return directions


def read_guides(path):
    """Yield (net, layer, x0, y0, x1, y1) for each guide box."""
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                yield net, words[4], *(int(value) for value in words[:4])


def colour(ratio):
    """Dark blue for an empty gcell, through green and yellow to red at full, white beyond."""
    stops = numpy.array([[0.0, 10, 10, 60], [0.4, 20, 140, 60], [0.7, 230, 220, 40], [1.0, 220, 30, 30]])
    rgb = numpy.empty(ratio.shape + (3,), dtype=numpy.uint8)
    for channel in range(3):
        rgb[..., channel] = numpy.interp(ratio, stops[:, 0], stops[:, channel + 1])
    rgb[ratio > 1.0] = 255
    return rgb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' directions")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    options = parser.parse_args()

    units, die, tracks = read_def(options.def_file)
    directions = read_directions(options.lef)
    boxes = [box for box in read_guides(options.guides) if box[1] in LAYERS]
    if not boxes:
        sys.exit(f"{options.guides}: no guides on {' '.join(LAYERS)}")

    # Find the gcell size from the smallest guide
    gcell = min(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in boxes if x1 > x0 and y1 > y0)
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)
    print(f"gcell {gcell / units:.3f} um, grid {columns} x {rows}")

    # Count each net once in every gcell that its guides on a layer cover
    demand = {layer: numpy.zeros((rows, columns), dtype=numpy.int32) for layer in LAYERS}
    covered = {}
    for net, layer, x0, y0, x1, y1 in boxes:
        column0 = (x0 - die[0]) // gcell
        column1 = max(column0 + 1, (x1 - die[0] + gcell - 1) // gcell)
        row0 = (y0 - die[1]) // gcell
        row1 = max(row0 + 1, (y1 - die[1] + gcell - 1) // gcell)
        mask = covered.setdefault((net, layer), set())
        for row in range(row0, min(row1, rows)):
            for column in range(column0, min(column1, columns)):
                if (row, column) not in mask:
                    mask.add((row, column))
                    demand[layer][row, column] += 1

    # Compare with the tracks that cross a gcell in the preferred direction
    panels = []
    print("layer  tracks/gcell  mean use  99th pct  gcells over 80%  tightest gcell (um)")
    for layer in LAYERS:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        steps = tracks.get((layer, axis))
        if not steps:
            sys.exit(f"{options.def_file}: no {axis} tracks on {layer}")
        capacity = sum(gcell / step for step in steps)
        ratio = demand[layer] / capacity
        used = ratio[demand[layer] > 0]
        row, column = numpy.unravel_index(numpy.argmax(ratio), ratio.shape)
        print(f"{layer:5}  {capacity:12.1f}  {used.mean():8.1%}  {numpy.percentile(used, 99):8.1%}  "
              f"{(ratio > 0.8).mean():15.2%}  {ratio.max():.0%} at ({column * gcell / units:.1f}, {row * gcell / units:.1f})")
        panels.append(numpy.flipud(colour(ratio)))

    # Tile the panels, M2 to M4 above and M5 to M7 below
    gap = numpy.full((rows, 4, 3), 255, dtype=numpy.uint8)
    top = numpy.concatenate([panels[0], gap, panels[1], gap, panels[2]], axis=1)
    bottom = numpy.concatenate([panels[3], gap, panels[4], gap, panels[5]], axis=1)
    image = numpy.concatenate([top, numpy.full((4, top.shape[1], 3), 255, dtype=numpy.uint8), bottom], axis=0)
    image = image.repeat(options.scale, axis=0).repeat(options.scale, axis=1)
    write_png(options.png, image)
    print(f"wrote {options.png}")


if __name__ == "__main__":
    main()
