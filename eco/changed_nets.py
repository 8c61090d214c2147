#!/usr/bin/env python3
"""Nets whose pins or wiring differ between two DEF files of one block."""

import argparse
import re
import sys

NET = re.compile(r"\n\s*- (\S+)(.*?);(?=\n)", re.S)
LAYER = re.compile(r"^(M\d+|V\d+)")


def read_nets(path):
    # Give each net's pin list and the set of its routing statements, one per ROUTED or NEW element
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"changed_nets: {path} has no NETS section")
    nets = {}
    for match in NET.finditer(text[start:end + 1]):
        pins, _, routing = match.group(2).partition("+ ROUTED")
        elements = set()
        if routing:
            for element in re.split(r"\n\s*NEW ", routing):
                elements.add(" ".join(element.split()))
        nets[match.group(1)] = (" ".join(pins.split()), elements)
    if not nets:
        sys.exit(f"changed_nets: no net read from {path}")
    return nets


def element_layers(elements):
    # Name the layer of each element, and the via layer of each via that it places
    layers = set()
    for element in elements:
        match = LAYER.match(element)
        if not match:
            sys.exit(f"changed_nets: unread routing element '{element}'")
        layers.add(match.group(1))
        via = re.search(r"\bVIA(\d)(\d)", element)
        if via:
            layers.add(f"V{via.group(1)}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    print(f"changed_nets: {len(before)} nets before, {len(after)} after", file=sys.stderr)

    # List each changed net with the layers of the elements it lost and gained
    changed = 0
    layers_changed = set()
    for name in sorted(set(before) | set(after)):
        pins_before, wires_before = before.get(name, ("", set()))
        pins_after, wires_after = after.get(name, ("", set()))
        if (pins_before, wires_before) == (pins_after, wires_after):
            continue
        changed += 1
        lost = element_layers(wires_before - wires_after)
        gained = element_layers(wires_after - wires_before)
        layers_changed |= lost | gained
        kind = "new" if name not in before else ("removed" if name not in after else "changed")
        print(f"{name}\t{kind}\t{'pins' if pins_before != pins_after else 'wires'}\t"
              f"lost {' '.join(sorted(lost)) or '-'}\tgained {' '.join(sorted(gained)) or '-'}")
    print(f"changed_nets: {changed} nets changed, on {' '.join(sorted(layers_changed))}", file=sys.stderr)


if __name__ == "__main__":
    main()
