#!/usr/bin/env python3
"""Spare-cell dense regions"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Write the boxes of named units' flip-flops in a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--region", action="append", required=True,
                        help="NAME=PREFIX[,PREFIX...]: flip-flops whose names start with a prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    regions = []
    for entry in args.region:
        name, _, prefixes = entry.partition("=")
        if not name or not prefixes:
            sys.exit(f"spare_regions: region '{entry}' is not NAME=PREFIX")
        regions.append((name, prefixes.split(",")))

    # Read the units of measure and the components
    print(f"spare_regions: reading {args.def_file}")
    units = None
    boxes = {name: None for name, _ in regions}
    counts = {name: 0 for name, _ in regions}
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match or not match.group(2).startswith("SDFH"):
                    continue
                name = match.group(1).replace("\\", "")
                x, y = int(match.group(3)), int(match.group(4))
                for region, prefixes in regions:
                    if any(name.startswith(prefix) for prefix in prefixes):
                        box = boxes[region]
                        boxes[region] = (x, y, x, y) if box is None else \
                            (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
                        counts[region] += 1
    if units is None:
        sys.exit("spare_regions: the DEF gives no units")

    # Write each box in um, widened by the size of a flip-flop
    with open(args.out, "w") as out:
        out.write("# Written by scripts/spare_regions.py from " + args.def_file + "\n")
        out.write("# region, box of its flip-flops in um: x0 y0 x1 y1\n")
        for name, _ in regions:
            if boxes[name] is None:
                sys.exit(f"spare_regions: no flip-flop of region {name}")
            x0, y0, x1, y1 = boxes[name]
            out.write(f"{name} {x0 / units:.3f} {y0 / units:.3f} {(x1 / units) + 1.35:.3f} {(y1 / units) + 0.27:.3f}\n")
            print(f"spare_regions: {name}: {counts[name]} flip-flops in ({x0 / units:.1f}, {y0 / units:.1f}) "
                  f"to ({x1 / units:.1f}, {y1 / units:.1f})")


if __name__ == "__main__":
    main()
