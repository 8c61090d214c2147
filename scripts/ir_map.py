#!/usr/bin/env python3
"""Map of the static drop on one rail."""

import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import colour, write_png  # noqa: E402

SUPPLY_V = 0.63
BIN_UM = 1.0
SCALE = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="voltage of each pin, as the sign-off command writes it")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--png", required=True)
    parser.add_argument("--full-scale", type=float, default=1.5, help="drop in percent of the supply shown as red")
    options = parser.parse_args()

    # Read the voltage at every pin
    print(f"ir_map: reading {options.voltages}", flush=True)
    points = []
    with open(options.voltages) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if options.net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / SUPPLY_V))
    if not points:
        print(f"ir_map: {options.voltages} holds no pins")
        return 1
    xs, ys, drops = (numpy.array(values) for values in zip(*points))

    # Keep the worst drop of each bin
    columns = int(xs.max() / BIN_UM) + 1
    rows = int(ys.max() / BIN_UM) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((ys / BIN_UM).astype(int), (xs / BIN_UM).astype(int)), drops)

    # Draw north up, bins without pins dark
    ratio = numpy.clip(worst / options.full_scale, 0.0, 1.0)
    image = colour(ratio)
    image[worst < 0] = 0
    image = image[::-1].repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(options.png, numpy.ascontiguousarray(image))
    place = numpy.argmax(drops)
    print(f"ir_map: {options.net} worst drop {drops.max():.3f}% at ({xs[place]:.1f}, {ys[place]:.1f}) um, "
          f"{len(points)} pins, red at {options.full_scale}%; wrote {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
