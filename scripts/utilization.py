#!/usr/bin/env python3
"""Utilization on the floorplan and on the final database"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402

TARGET = 0.54
TOLERANCE = 0.01
ROW_HEIGHT_UM = 0.27
TAP_CELL = re.compile(r"^TAPCELL")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
SPARE_PREFIX = "spare_"


class LayoutError(Exception):
    pass


def read_def(path):
    """Die, core (the rows' extent) and components of a DEF."""
    if not os.path.isfile(path):
        raise LayoutError(f"no DEF {path}")
    units = None
    die = None
    rows = []
    components = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if words[0] == "COMPONENTS":
                section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    parts = statement.split()
                    if parts[0] != "-" or len(parts) < 3:
                        raise LayoutError(f"{path}: unparsed component {statement.strip()[:80]}")
                    components.append((parts[1].replace("\\", ""), parts[2]))
                    statement = ""
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", stripped)[:4]]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
    if units is None or die is None or not rows or not components:
        raise LayoutError(f"{path}: units, die area, rows or components missing")
    die = [value / units for value in die]
    core = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[1] for r in rows) / units + ROW_HEIGHT_UM]
    return die, core, components


def measure(path, cells, synthesized):
    """Area of the synthesized cells, taps and macros, of the spare cells, and of all cells, over the core area."""
    die, core, components = read_def(path)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = {"synthesized": 0.0, "taps": 0.0, "macros": 0.0, "added": 0.0, "fill": 0.0}
    count = dict.fromkeys(area, 0)
    spare_area = 0.0
    spare_count = 0
    unknown = set()
    for name, master in components:
        if master not in cells:
            unknown.add(master)
            continue
        width, height = cells[master]["size"]
        if cells[master]["class"].startswith("BLOCK"):
            kind = "macros"
        elif TAP_CELL.match(master):
            kind = "taps"
        elif FILL_CELL.match(master):
            kind = "fill"
        elif name in synthesized:
            kind = "synthesized"
        else:
            kind = "added"
        area[kind] += width * height
        count[kind] += 1

        # Count the spare cells among the added ones as well
        if kind == "added" and name.startswith(SPARE_PREFIX):
            spare_area += width * height
            spare_count += 1
    if unknown:
        raise LayoutError(f"{path}: masters without LEF: {', '.join(sorted(unknown)[:5])}")
    found = count["synthesized"]
    specified = area["synthesized"] + area["taps"] + area["macros"]
    return {"die": die, "core": core, "core_area": core_area, "area": area, "count": count,
            "missing": len(synthesized) - found, "spare_area": spare_area, "spare_count": spare_count,
            "specified": specified / core_area, "with_spares": (specified + spare_area) / core_area,
            "all": (specified + area["added"]) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist, which names the synthesized cells")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--final", help="DEF of the final database")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--figures", help="file to write the figures into")
    parser.add_argument("--target", type=float, default=TARGET, help="utilization that the floorplan was sized for")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--count-spares", action="store_true",
                        help="judge the floorplan's utilization with the final layout's spare cells added")
    options = parser.parse_args()

    # Read the cells, the synthesized netlist and both layouts
    try:
        cells = netlist_reader.read_lef(netlist_reader.kit_lefs(options.platform))
        synth = netlist_reader.Netlist(options.synth, cells)
        synthesized = {name for name in synth.instances if not synth.is_macro(name)}
        print(f"{len(synthesized)} synthesized standard cells in {options.synth}", flush=True)
        floorplan = measure(options.floorplan, cells, synthesized)
        final = measure(options.final, cells, synthesized) if options.final else None
    except (OSError, LayoutError, netlist_reader.NetlistError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1
    failures = 0

    def describe(label, result):
        core = result["core"]
        print(f"  {label}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({result['core_area']:.1f} um2); "
              + ", ".join(f"{result['count'][kind]} {kind} {result['area'][kind]:.1f} um2" for kind in result["area"])
              + f"; {result['missing']} synthesized cells removed by the layout", flush=True)
        if result["spare_count"]:
            print(f"  {label}: {result['spare_count']} of the added cells are spare cells, "
                  f"{result['spare_area']:.1f} um2", flush=True)

    # Floorplan utilization against the target
    describe("floorplan", floorplan)
    if options.count_spares:
        if not final:
            print("FAIL  spare cells counted, but no final layout given", flush=True)
            return 1
        judged = floorplan["specified"] + final["spare_area"] / floorplan["core_area"]
        passed = abs(judged - options.target) <= options.tolerance
        print(f"{'PASS' if passed else 'FAIL'}  floorplan utilization {100 * judged:.2f}% with the spare cells "
              f"({100 * floorplan['specified']:.2f}% without; synthesized cells after scan replacement, taps, macros "
              f"and spare cells over the core; target {100 * options.target:.0f} +- {100 * options.tolerance:.0f}%)",
              flush=True)
    else:
        passed = abs(floorplan["specified"] - options.target) <= options.tolerance
        print(f"{'PASS' if passed else 'FAIL'}  floorplan utilization {100 * floorplan['specified']:.2f}% "
              f"(synthesized cells after scan replacement, taps and macros over the core; target "
              f"{100 * options.target:.0f} +- {100 * options.tolerance:.0f}%)", flush=True)
    failures += not passed

    # Final utilization and outline
    if final:
        describe("final", final)
        same_outline = all(abs(a - b) < 0.001 for a, b in zip(final["die"] + final["core"],
                                                               floorplan["die"] + floorplan["core"]))
        print(f"{'PASS' if same_outline else 'FAIL'}  final die {[round(v, 3) for v in final['die']]} and core "
              f"{[round(v, 3) for v in final['core']]} um "
              f"{'equal' if same_outline else 'differ from'} the floorplan's", flush=True)
        failures += not same_outline
        print(f"  final utilization {100 * final['specified']:.2f}% by the specification's measure, "
              f"{100 * final['all']:.2f}% with the {final['count']['added']} cells the layout added "
              f"(fill and decap left out)", flush=True)
        if final["spare_count"]:
            print(f"  final utilization {100 * final['specified']:.2f}% without the spare cells, "
                  f"{100 * final['with_spares']:.2f}% with the {final['spare_count']} spare cells "
                  f"({final['spare_area']:.1f} um2)", flush=True)

    # Write the figures
    if options.figures:
        with open(options.figures, "w") as handle:
            handle.write(f"utilization_floorplan_pct {100 * floorplan['specified']:.2f}\n")
            if final:
                handle.write(f"utilization_final_pct {100 * final['specified']:.2f}\n")
                handle.write(f"utilization_final_all_cells_pct {100 * final['all']:.2f}\n")
                if final["spare_count"]:
                    handle.write(f"spare_cells {final['spare_count']}\n")
                    handle.write(f"spare_area_um2 {final['spare_area']:.1f}\n")
                    handle.write(f"utilization_final_without_spares_pct {100 * final['specified']:.2f}\n")
                    handle.write(f"utilization_final_with_spares_pct {100 * final['with_spares']:.2f}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
