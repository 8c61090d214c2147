#!/usr/bin/env python3
"""SLVT share and clock gating of a netlist"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402

SLVT_LIMIT = 0.35
GATED_MINIMUM = 0.90
FLIP_FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCK_PORTS = ("clk", "hclk")
SPARE_PREFIX = "spare_"


def clock_source(design, net, memory):
    """Follow a clock net back through buffers and inverters to a clock gate, a port or another driver."""
    path = []
    result = None
    for _ in range(256):
        if net in memory:
            result = memory[net]
            break
        path.append(net)
        if net in design.inputs:
            result = ("port", net)
            break
        driver = design.driver.get(net)
        if driver is None:
            result = ("undriven", net)
            break
        instance, _ = driver
        master = design.master(instance)
        if CLOCK_GATE.match(master):
            enable = design.pin_net(instance, "ENA")
            result = ("open gate" if design.constant(enable) == 1 else "gate", instance)
            break
        if not PASS_THROUGH.match(master):
            result = ("cell", f"{instance} ({master})")
            break
        net = design.single_input(instance)
        if net is None:
            result = ("undriven", instance)
            break
    if result is None:
        result = ("loop", net)
    for visited in path:
        memory[visited] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--figures", help="file to write the figures into")
    options = parser.parse_args()

    print(f"cell mix and clock gating of {options.netlist}", flush=True)
    try:
        design = netlist_reader.Netlist(options.netlist, netlist_reader.read_lef(
            netlist_reader.kit_lefs(options.platform)))
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"FAIL  cannot read the netlist: {error}")
        return 1
    failures = 0

    # Count standard cells by threshold voltage, without macros, taps, fillers and decaps
    flavours = collections.Counter()
    spare_flavours = collections.Counter()
    physical = 0
    macros = 0
    for name, (master, _) in design.instances.items():
        if design.is_macro(name):
            macros += 1
        elif design.is_physical(name):
            physical += 1
        elif name.startswith(SPARE_PREFIX):
            spare_flavours[netlist_reader.vt_of(master) or "other"] += 1
        else:
            flavours[netlist_reader.vt_of(master) or "other"] += 1

    # Judge the SLVT share
    cells = sum(flavours.values())
    slvt = flavours["SL"] / cells if cells else 1.0
    print(f"  {cells} standard cells: {flavours['R']} RVT, {flavours['L']} LVT, {flavours['SL']} SLVT, "
          f"{flavours['other']} other; {macros} macros and {physical} taps, fillers and decaps not counted")
    passed = cells > 0 and flavours["other"] == 0 and slvt <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {100 * slvt:.1f}% ({flavours['SL']} of {cells}), "
          f"limit {100 * SLVT_LIMIT:.0f}%", flush=True)
    failures += not passed

    # Judge the SLVT share again with the spare cells counted in
    spares = sum(spare_flavours.values())
    all_cells = cells + spares
    all_slvt = flavours["SL"] + spare_flavours["SL"]
    slvt_with_spares = all_slvt / all_cells if all_cells else 1.0
    if spares:
        print(f"  {spares} spare cells: {spare_flavours['R']} RVT, {spare_flavours['L']} LVT, "
              f"{spare_flavours['SL']} SLVT, {spare_flavours['other']} other", flush=True)
        passed = flavours["other"] + spare_flavours["other"] == 0 and slvt_with_spares <= SLVT_LIMIT
        print(f"{'PASS' if passed else 'FAIL'}  SLVT share with the spare cells {100 * slvt_with_spares:.1f}% "
              f"({all_slvt} of {all_cells}), limit {100 * SLVT_LIMIT:.0f}%", flush=True)
        failures += not passed

    # Trace each flip-flop's clock pin back to a clock gate or a port
    memory = {}
    kinds = collections.Counter()
    ports = collections.Counter()
    gates = set()
    examples = {}
    spare_flops = [name for name, (master, _) in design.instances.items()
                   if FLIP_FLOP.match(master) and name.startswith(SPARE_PREFIX)]
    flops = [name for name, (master, _) in design.instances.items()
             if FLIP_FLOP.match(master) and not name.startswith(SPARE_PREFIX)]
    for name in flops:
        net = design.pin_net(name, "CLK")
        kind, source = clock_source(design, net, memory) if net else ("unconnected", name)
        kinds[kind] += 1
        examples.setdefault(kind, f"{name} from {source}")
        if kind == "gate":
            gates.add(source)
        elif kind == "port":
            ports[source] += 1

    # Report the sources of the flip-flop clocks
    gated = kinds["gate"]
    share = gated / len(flops) if flops else 0.0
    free = ", ".join(f"{ports[port]} on the free {port}" for port in CLOCK_PORTS)
    others = "".join(f", {count} {kind} (such as {examples[kind]})" for kind, count in sorted(kinds.items())
                     if kind not in ("gate", "port"))
    print(f"  {len(flops)} flip-flops: {gated} behind {len(gates)} clock gates, {free}{others}")

    # Judge the gated share
    unexpected = [port for port in ports if port not in CLOCK_PORTS]
    passed = bool(flops) and share >= GATED_MINIMUM and not unexpected
    print(f"{'PASS' if passed else 'FAIL'}  {100 * share:.1f}% of flip-flops behind clock gates "
          f"({gated} of {len(flops)}), minimum {100 * GATED_MINIMUM:.0f}%"
          + (f"; clocked from other ports {unexpected}" if unexpected else ""), flush=True)
    failures += not passed

    # Trace the spare flip-flops' clocks apart from the others
    spare_kinds = collections.Counter()
    spare_ports = collections.Counter()
    spare_examples = {}
    for name in spare_flops:
        net = design.pin_net(name, "CLK")
        kind, source = clock_source(design, net, memory) if net else ("unconnected", name)
        spare_kinds[kind] += 1
        spare_examples.setdefault(kind, f"{name} from {source}")
        if kind == "port":
            spare_ports[source] += 1

    # Judge the gated share again with the spare flip-flops counted in
    spare_gated = spare_kinds["gate"]
    all_flops = len(flops) + len(spare_flops)
    gated_with_spares = (gated + spare_gated) / all_flops if all_flops else 0.0
    if spare_flops:
        others = "".join(f", {count} {kind} (such as {spare_examples[kind]})"
                         for kind, count in sorted(spare_kinds.items()) if kind not in ("gate", "port"))
        print(f"  {len(spare_flops)} spare flip-flops: {spare_gated} behind clock gates, "
              + ", ".join(f"{spare_ports[port]} on the free {port}" for port in CLOCK_PORTS) + others, flush=True)
        unexpected = sorted(set(unexpected) | {port for port in spare_ports if port not in CLOCK_PORTS})
        passed = gated_with_spares >= GATED_MINIMUM and not unexpected
        print(f"{'PASS' if passed else 'FAIL'}  {100 * gated_with_spares:.1f}% of flip-flops behind clock gates "
              f"with the spare flip-flops ({gated + spare_gated} of {all_flops}), minimum {100 * GATED_MINIMUM:.0f}%"
              + (f"; clocked from other ports {unexpected}" if unexpected else ""), flush=True)
        failures += not passed

    # Write the figures
    if options.figures:
        with open(options.figures, "w") as handle:
            handle.write(f"standard_cells {cells}\nslvt_cells {flavours['SL']}\nslvt_pct {100 * slvt:.2f}\n")
            handle.write(f"flip_flops {len(flops)}\ngated_flip_flops {gated}\ngated_pct {100 * share:.2f}\n")
            handle.write(f"clock_gates_used {len(gates)}\n")
            if spares:
                handle.write(f"spare_cells {spares}\nspare_flip_flops {len(spare_flops)}\n")
                handle.write(f"spare_gated_flip_flops {spare_gated}\n")
                handle.write(f"slvt_pct_with_spares {100 * slvt_with_spares:.2f}\n")
                handle.write(f"gated_pct_with_spares {100 * gated_with_spares:.2f}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
