#!/usr/bin/env python3
"""Cell counts by unit and threshold voltage."""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.35
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="write the counts by unit to this file")
    options = parser.parse_args()

    # Count cells by unit and threshold voltage
    units = collections.Counter()
    registers = collections.Counter()
    voltages = collections.Counter()
    macros = 0
    for line in open(options.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = match.groups()
        if cell.startswith("fakeram"):
            macros += 1
            continue
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not flavor:
            continue

        # Take the unit from the instance name
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "top"
        unit = re.sub(r"^g_lane\[(\d+)\]$", r"u_lane\1", unit)
        units[unit] += 1
        voltages[flavor.group(1)] += 1
        if cell.startswith(("DFF", "SDF")):
            registers[unit] += 1

    # Report by unit
    total = sum(units.values())
    lines = ["unit\tcells\tregisters"]
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        lines.append(f"{unit}\t{count}\t{registers[unit]}")
    lines.append(f"total\t{total}\t{sum(registers.values())}")
    print("\n".join(lines))
    print(f"macros\t{macros}")
    if options.table:
        with open(options.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # Hold SLVT to its share of the cells
    share = voltages["SL"] / total if total else 0.0
    print(f"threshold voltage: RVT {voltages['R']}, LVT {voltages['L']}, SLVT {voltages['SL']} ({100 * share:.1f}% of cells)")
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
