#!/usr/bin/env python3
"""Spare flops moved off one root clock gate"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spare_cells as spare  # noqa: E402


def choose(layout, groups, wanted, named=None, target=None):
    """The named root gate, or the one with the fewest spare flops that still has enough, and the named target or
    the gate of its domain with the most."""
    gates, flops = spare.root_gate_flops(layout, groups, spare.Tracer(layout))
    sources = sorted((len(flops[gate]), gate) for gate in gates
                     if len(flops[gate]) >= wanted and sum(1 for other in gates if gates[other] == gates[gate]) > 1
                     and named in (None, gate))
    if not sources:
        raise spare.InputError(f"no root clock gate{' ' + named if named else ''} with at least {wanted} spare flops "
                               f"shares its domain with another")
    source = sources[0][1]
    if target:
        if target not in layout.components:
            raise spare.InputError(f"no instance {target}")
        return source, target, flops[source], flops.get(target, [])
    target = max(sorted(gate for gate in gates if gates[gate] == gates[source] and gate != source),
                 key=lambda gate: len(flops[gate]))
    return source, target, flops[source], flops[target]


def move_clocks(text, flops, net):
    """The DEF text with the CLK pin of each flop taken off its net and put on the given net."""
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    statements = text[start.end():end.start()].split(";")
    moved = set()
    added = False
    dropped = 0
    for index, statement in enumerate(statements[:-1]):
        head = spare.NET_HEAD.match(statement)
        name = spare.unescape(head.group(1))
        position = head.end()
        kept = []
        found = False
        while True:
            match = spare.CONNECTION.match(statement, position)
            if not match:
                break
            inst = spare.unescape(match.group(1))
            if inst in flops and match.group(2) == "CLK":
                moved.add(inst)
                found = True
            else:
                kept.append(match.group(0).strip())
            position = match.end()
        if name == net:
            kept.extend(f"( {flop} CLK )" for flop in flops)
            added = True
        elif not found:
            continue

        # Rewrite the changed net, or drop it when nothing is left on it
        rest = statement[position:].strip()
        if kept:
            statements[index] = f"\n    - {head.group(1)} {' '.join(kept)}" + (f" {rest} " if rest else " ")
        else:
            statements[index] = None
            dropped += 1
    if moved != set(flops):
        raise spare.InputError(f"{', '.join(sorted(set(flops) - moved))}: CLK on no net")
    if not added:
        raise spare.InputError(f"no net {net}")
    kept_statements = [statement for statement in statements if statement is not None]
    count = int(start.group(1)) - dropped
    return text[:start.start()] + f"NETS {count} ;" + ";".join(kept_statements) + text[end.start():]


def main():
    parser = argparse.ArgumentParser(description="Move the spare flops of one root clock gate onto another")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose root gates have enough spare flops")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--mix", required=True, help="group mix")
    parser.add_argument("--flops-per-root-gate", type=int, required=True, metavar="N",
                        help="least spare flops a root gate, as the check is given it")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--gate", help="root clock gate to empty, by instance name")
    parser.add_argument("--target", help="clock gate to take the spare flops, by instance name")
    options = parser.parse_args()

    # Choose the gates
    try:
        print(f"reading {options.def_file}", flush=True)
        layout = spare.Layout(options.def_file, spare.read_lefs(options.lef))
        groups, _ = spare.find_groups(layout, spare.read_mix(options.mix))
        source, target, flops, others = choose(layout, groups, options.flops_per_root_gate, options.gate,
                                               options.target)
        net = layout.net(others[0], "CLK") if others else layout.net(target, "GCLK")
        print(f"moving {len(flops)} spare flops from {source} to {target} ({len(others)} spare flops, net {net})")
        print(f"emptied {source}")

        # Rewrite their clock pins
        with open(options.def_file) as stream:
            text = move_clocks(stream.read(), flops, net)
    except (spare.InputError, OSError) as error:
        print(f"gate_flops: {error}", file=sys.stderr)
        return 1
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
