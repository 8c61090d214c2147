#!/usr/bin/env python3
"""Spare-cell layout with groups removed"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spare_cells as spare  # noqa: E402

SRAM = "fakeram_256x128"
COUNTERS = ("u_cdc.u_core.drop_count[*]", "u_cdc.u_core.symbol_count[*]")
COUNTER_RADIUS_UM = 20.0
# A bank channel is the gap between the two macros of a bank pair, 12 um; the gaps between pairs are wider
CHANNEL_WIDTH_MAX_UM = 18.0


def channel_groups(layout, groups):
    """Groups whose centre lies in the westmost bank channel that holds any, between banks 0 and 1 as placed."""
    macros = sorted((spare.cell_box(layout, name), name) for name, component in layout.components.items()
                    if component[0] == SRAM)
    if len(macros) < 2:
        raise spare.InputError(f"fewer than two {SRAM} macros")
    best = None
    for left_box, left in macros:
        right_side = [(box, name) for box, name in macros
                      if box[0] >= left_box[2] and box[1] < left_box[3] and left_box[1] < box[3]]
        if not right_side:
            continue
        right_box, right = min(right_side)
        gap = (left_box[2], max(left_box[1], right_box[1]), right_box[0], min(left_box[3], right_box[3]))
        if layout.microns(gap[2] - gap[0]) > CHANNEL_WIDTH_MAX_UM:
            continue
        inside = [group for group in groups.values()
                  if gap[0] < group.centre[0] < gap[2] and gap[1] < group.centre[1] < gap[3]]
        print(f"channel {left} to {right}: x {layout.microns(gap[0]):.3f} to {layout.microns(gap[2]):.3f} um, "
              f"{len(inside)} groups")
        if best is None and inside:
            best = ((left, right), inside)
    if best is None or not best[1]:
        raise spare.InputError("no channel between neighbouring macros holds a group")
    print(f"removing the groups of the channel from {best[0][0]} to {best[0][1]}")
    return best[1]


def counter_groups(layout, groups):
    """Groups within the radius of the middle of either counter's registers."""
    registers = {}
    for name, component in layout.components.items():
        if spare.REGISTER_CELL.match(component[0]) and "$" in name:
            registers.setdefault(name.split("$", 1)[0], []).append(name)
    radius = COUNTER_RADIUS_UM * layout.units
    chosen = {}
    for pattern in COUNTERS:
        regex = spare.pattern_regex(pattern)
        points = [layout.centre(inst) for rtl, insts in registers.items() if regex.match(rtl) for inst in insts]
        if not points:
            raise spare.InputError(f"no register matches {pattern}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        near = [group for group in groups.values()
                if abs(group.centre[0] - x) + abs(group.centre[1] - y) <= radius]
        print(f"{pattern}: {len(points)} registers, middle {layout.microns(x):.3f} {layout.microns(y):.3f} um, "
              f"{len(near)} groups within {COUNTER_RADIUS_UM:.0f} um")
        chosen.update((group.number, group) for group in near)
    if not chosen:
        raise spare.InputError("no group near the counters")
    return list(chosen.values())


def rewrite(text, layout, removed):
    """The DEF text without the removed cells, each removed flop's chain joined around it."""

    # Join the net after each removed flop to the net before it
    joined = {}

    def root(net):
        while net in joined:
            net = joined[net]
        return net

    for name in removed:
        scan_in, scan_out = layout.net(name, "SI"), layout.net(name, "QN")
        if scan_in and scan_out and root(scan_in) != root(scan_out):
            joined[root(scan_out)] = root(scan_in)

    # Components
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = re.search(r"^END COMPONENTS\s*$", text, re.M)
    kept = []
    for statement in text[start.end():end.start()].split(";")[:-1]:
        if spare.unescape(statement.split()[1]) not in removed:
            kept.append(statement)
    components = f"COMPONENTS {len(kept)} ;" + ";".join(kept) + ";\n"
    print(f"COMPONENTS {start.group(1)} -> {len(kept)}")

    # Nets, with the connections of joined nets moved to the net that stays
    start_nets = re.search(r"^NETS (\d+) ;", text, re.M)
    end_nets = re.search(r"^END NETS\s*$", text, re.M)
    nets = {}
    order = []
    for statement in text[start_nets.end():end_nets.start()].split(";")[:-1]:
        head = spare.NET_HEAD.match(statement)
        name = spare.unescape(head.group(1))
        position = head.end()
        connections = []
        while True:
            match = spare.CONNECTION.match(statement, position)
            if not match:
                break
            if spare.unescape(match.group(1)) not in removed:
                connections.append(match.group(0).strip())
            position = match.end()
        nets[name] = [head.group(1), connections, statement[position:]]
        order.append(name)
    for name in order:
        if name in joined:
            nets[root(name)][1].extend(nets[name][1])
            nets[name][1] = []
    statements = [f"\n    - {raw} {' '.join(connections)} {rest.strip()} " if rest.strip() else
                  f"\n    - {raw} {' '.join(connections)} " for raw, connections, rest in
                  (nets[name] for name in order) if connections]
    body = "".join(statement + ";" for statement in statements)
    print(f"NETS {start_nets.group(1)} -> {len(statements)}, {len(joined)} chain joints")
    return (text[:start.start()] + components + text[end.start():start_nets.start()] +
            f"NETS {len(statements)} ;" + body + "\n" + text[end_nets.start():])


def main():
    parser = argparse.ArgumentParser(description="Write a spare-cell DEF with whole groups removed")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that passes the spare-cell check")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--mix", required=True, help="group mix")
    parser.add_argument("--remove", required=True, choices=("channel", "counters"),
                        help="the westmost bank channel's groups, or the groups near the counters")
    parser.add_argument("--out", required=True, help="DEF to write")
    options = parser.parse_args()

    # Read the good layout
    try:
        mix = spare.read_mix(options.mix)
        layout = spare.Layout(options.def_file, spare.read_lefs(options.lef))
        groups, _ = spare.find_groups(layout, mix)
        if not groups:
            raise spare.InputError(f"{options.def_file} holds no spare groups")
        chosen = channel_groups(layout, groups) if options.remove == "channel" else counter_groups(layout, groups)
    except (spare.InputError, OSError) as error:
        print(f"remove_groups: {error}", file=sys.stderr)
        return 1
    removed = {name for group in chosen for name in group.cells.values()}
    print(f"removing {len(chosen)} groups, {len(removed)} cells: "
          + ", ".join(sorted(group.prefix for group in chosen)))

    # Write the bad layout
    with open(options.def_file) as stream:
        text = stream.read()
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if special and "( spare_" in special.group(0):
        print("remove_groups: SPECIALNETS names spare cells, which this tool does not remove", file=sys.stderr)
        return 1
    with open(options.out, "w") as stream:
        stream.write(rewrite(text, layout, removed))
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
