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
    physical = 0
    macros = 0
    for name, (master, _) in design.instances.items():
        if design.is_macro(name):
            macros += 1
        elif design.is_physical(name):
            physical += 1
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

    # Trace each flip-flop's clock pin back to a clock gate or a port
    memory = {}
    kinds = collections.Counter()
    ports = collections.Counter()
    gates = set()
    examples = {}
    flops = [name for name, (master, _) in design.instances.items() if FLIP_FLOP.match(master)]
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

    # Write the figures
    if options.figures:
        with open(options.figures, "w") as handle:
            handle.write(f"standard_cells {cells}\nslvt_cells {flavours['SL']}\nslvt_pct {100 * slvt:.2f}\n")
            handle.write(f"flip_flops {len(flops)}\ngated_flip_flops {gated}\ngated_pct {100 * share:.2f}\n")
            handle.write(f"clock_gates_used {len(gates)}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
