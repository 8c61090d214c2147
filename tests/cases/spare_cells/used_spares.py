#!/usr/bin/env python3
"""A layout with spares in use and its list, and bad copies of both"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spare_cells as spare  # noqa: E402


def move_pin(text, inst, pin, net):
    """The DEF text with one pin taken off its net and put on another net that exists."""
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    statements = text[start.end():end.start()].split(";")
    removed = added = False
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
            if (spare.unescape(match.group(1)), match.group(2)) == (inst, pin):
                found = True
            else:
                kept.append(match.group(0).strip())
            position = match.end()
        if name == net:
            kept.append(f"( {inst} {pin} )")
            added = True
        elif not found:
            continue
        removed = removed or found

        # Rewrite the changed net, or drop it when nothing is left on it
        rest = statement[position:].strip()
        if kept:
            statements[index] = f"\n    - {head.group(1)} {' '.join(kept)}" + (f" {rest} " if rest else " ")
        else:
            statements[index] = None
            dropped += 1
    if not removed:
        raise spare.InputError(f"{inst} {pin} is on no net")
    if not added:
        raise spare.InputError(f"no net {net}")
    kept_statements = [statement for statement in statements if statement is not None]
    count = int(start.group(1)) - dropped
    return text[:start.start()] + f"NETS {count} ;" + ";".join(kept_statements) + text[end.start():]


def add_net(text, net, connections):
    """The DEF text with the pins taken off their nets and put on a new net."""
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    statements = text[start.end():end.start()].split(";")
    for inst, pin in connections:
        pattern = re.compile(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s*")
        statements[:-1] = [pattern.sub("", statement) for statement in statements[:-1]]
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    statements.insert(len(statements) - 1, f"\n    - {net} {pins} + USE SIGNAL ")
    return text[:start.start()] + f"NETS {int(start.group(1)) + 1} ;" + ";".join(statements) + text[end.start():]


def taken(layout, groups, text):
    """A copy in which the first group's flop and two of its gates form a loop, as a metal-only change could.

    The NAND2 reads the flop's output on both inputs, the inverter follows it, and the flop takes the inverter's
    output on D. The list names every signal pin of the three cells with its net."""
    group = groups[sorted(groups)[0]]
    cells = {kind: name for (kind, index), name in group.cells.items() if index == 0}
    flop, nand, inverter = cells["flop"], cells["nand2"], cells["inv"]
    output = layout.net(flop, "QN")
    text = move_pin(text, nand, "A", output)
    text = move_pin(text, nand, "B", output)
    text = add_net(text, "spare_test_nand", [(nand, "Y"), (inverter, "A")])
    text = add_net(text, "spare_test_next", [(inverter, "Y"), (flop, "D")])
    rows = [(nand, "A", output), (nand, "B", output), (nand, "Y", "spare_test_nand"),
            (inverter, "A", "spare_test_nand"), (inverter, "Y", "spare_test_next")]
    rows += [(flop, pin, layout.net(flop, pin)) for pin in ("CLK", "QN", "SE", "SI")] + [(flop, "D", "spare_test_next")]
    print(f"taking {flop}, {nand} and {inverter} of group {group.prefix} into use")
    return text, "instance\tpin\tnet\n" + "".join(f"{inst}\t{pin}\t{net}\n" for inst, pin, net in rows)


def unlisted(rows, lines):
    """The list's lines without the rows of the first spare it names."""
    first = rows[0][1]
    skipped = {number for number, inst, _, _ in rows if inst == first}
    print(f"leaving out {first}: {len(skipped)} rows")
    return [line for number, line in enumerate(lines, 1) if number not in skipped]


def retie_choice(layout, groups, rows):
    """The first listed pin that the base tied: a flop's D or a gate's input, with its group's tie net."""
    cells = {name: (group, kind) for group in groups.values() for (kind, _), name in group.cells.items()}
    for _, inst, pin, net in rows:
        if inst not in cells or cells[inst][1] == "tie":
            continue
        group, kind = cells[inst]
        tied = ["D"] if kind == "flop" else layout.master(inst).signal_pins("INPUT")
        if pin in tied and layout.net(inst, pin) == net:
            return inst, pin, net, f"{group.prefix}_low"
    raise spare.InputError("no listed pin of a spare is on its listed net and was tied in the base")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of the spares in use or of their layout")
    parser.add_argument("--used", required=True,
                        help="list of spares in use that passes the check with its DEF, or for taken the list to write")
    parser.add_argument("--def", dest="def_file", help="DEF of the list, for retied, or the base, for taken")
    parser.add_argument("--lef", action="append", help="cell or macro LEF, repeatable, for retied and taken")
    parser.add_argument("--mix", help="group mix, for retied and taken")
    parser.add_argument("--case", required=True, choices=("taken", "unlisted", "retied"),
                        help="a good copy of a base with three spares in use and its list, the list without its "
                             "first spare, or the DEF with one listed input back on its tie net")
    parser.add_argument("--out", required=True, help="list or DEF to write")
    options = parser.parse_args()
    if options.case in ("retied", "taken") and not (options.def_file and options.lef and options.mix):
        parser.error(f"{options.case} needs --def, --lef and --mix")

    # Take three spares of a base into use, and write the copy and its list
    if options.case == "taken":
        try:
            layout = spare.Layout(options.def_file, spare.read_lefs(options.lef))
            groups, _ = spare.find_groups(layout, spare.read_mix(options.mix))
            with open(options.def_file) as stream:
                text, used = taken(layout, groups, stream.read())
        except (spare.InputError, OSError) as error:
            print(f"used_spares: {error}", file=sys.stderr)
            return 1
        with open(options.out, "w") as stream:
            stream.write(text)
        with open(options.used, "w") as stream:
            stream.write(used)
        print(f"wrote {options.out} and {options.used}")
        return 0

    # Leave one spare out of the list
    try:
        rows = spare.read_used(options.used)
        if options.case == "unlisted":
            with open(options.used) as stream:
                lines = stream.read().splitlines()
            with open(options.out, "w") as stream:
                stream.write("".join(line + "\n" for line in unlisted(rows, lines)))
            print(f"wrote {options.out}")
            return 0

        # Put one listed input back on its tie net
        layout = spare.Layout(options.def_file, spare.read_lefs(options.lef))
        groups, _ = spare.find_groups(layout, spare.read_mix(options.mix))
        inst, pin, net, tie_net = retie_choice(layout, groups, rows)
        print(f"moving {inst} {pin} from {net} back to {tie_net}")
        with open(options.def_file) as stream:
            text = move_pin(stream.read(), inst, pin, tie_net)
    except (spare.InputError, OSError) as error:
        print(f"used_spares: {error}", file=sys.stderr)
        return 1
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
