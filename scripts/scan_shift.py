#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
import simulation  # noqa: E402

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
CHAINS = 8
CORE_CHAINS = 7
EXTRA_CYCLES = 256
SCAN_CELL = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
SPARE_PREFIX = "spare_"
SRAM_MACRO = "fakeram_256x128"
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CONE_LIMIT = 200
WATCH_PREFIX = "scan_shift_tb.dut."
WATCH_SUFFIX = ".sram_watch"
WATCH_FIGURES = ("clock_edges", "enabled_edges", "written_edges", "unknown_edges", "shift_cycles", "enable_cycles")


def read_chains(path):
    """Chain index -> (domain, flip-flop names in shift order) from the stitching stage's table."""
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "domain", "flip_flop"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            chain, position, domain, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            entry = chains.setdefault(chain, (domain, []))
            if entry[0] != domain or position != len(entry[1]):
                raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
            entry[1].append(name.replace("\\", ""))
    return chains


def trace_chain(design, chain):
    """Walk back from scan_out[chain] to scan_in[chain]; return the flip-flops in shift order and the inversions."""
    net = design.resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    for _ in range(200000):
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions
        driver = design.driver.get(net)
        if driver is None:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        instance, pin = driver
        master = design.master(instance)
        if SCAN_CELL.match(master):
            flops.append(instance)
            inversions += pin == "QN"
            net = design.pin_net(instance, "SI")
        elif BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
            inversions += bool(INVERTER_CELL.match(master))
            net = design.single_input(instance)
        else:
            raise ValueError(f"chain {chain}: {instance} ({master}) lies on the chain")
        if net is None:
            raise ValueError(f"chain {chain}: {instance} has an open input")
    raise ValueError(f"chain {chain}: no end found")


def enable_sources(design, net):
    """Flip-flops in the fan-in of one macro pin, each as (instance, output pin), through any combinational cells."""
    sources = []
    seen = set()
    pending = [net]
    cells = 0
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        instance, pin = driver
        master = design.master(instance)
        if SEQUENTIAL_CELL.match(master) or design.is_macro(instance):
            if pin not in ("Q", "QN") or design.pin_net(instance, "CLK") is None:
                raise ValueError(f"{instance} ({master}) drives it from pin {pin}, which the harness cannot watch")
            sources.append((instance, pin))
            continue
        cells += 1
        if cells > CONE_LIMIT:
            raise ValueError(f"its fan-in holds more than {CONE_LIMIT} cells")
        for input_pin, nets in design.instances[instance][1].items():
            if design.cells[master]["pins"].get(input_pin) == "INPUT" and nets:
                pending.append(design.resolve(nets[0]))
    return sorted(sources)


def escaped(name):
    return f"\\{name} "


def write_source_watch(path, sources):
    """Harness part that counts the clock edges at which each source flip-flop held 1."""
    lines = ["// Enable flip-flops of the SRAM macros", "module scan_sram_sources;", "",
             f"  int edges [{max(1, len(sources))}];", f"  int ones [{max(1, len(sources))}];", ""]
    for index, (instance, pin) in enumerate(sources):
        flop = f"scan_shift_tb.dut.{escaped(instance)}"
        held = "1'b0" if pin == "QN" else "1'b1"
        lines += [f"  always @(posedge {flop}.CLK) begin",
                  f"    edges[{index}]++;",
                  f"    if ($sampled({flop}.{pin}) === {held}) ones[{index}]++;",
                  "  end", ""]
    lines += ["  final begin"]
    lines += [f'    $display("SRAM SOURCE {index} edges %0d ones %0d", edges[{index}], ones[{index}]);'
              for index in range(len(sources))]
    lines += ["  end", "", "endmodule", "", "bind scan_shift_tb scan_sram_sources sram_sources ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def first_difference(traced, listed):
    """Position of the first flip-flop in which the traced and listed chains differ."""
    for position, (found, wanted) in enumerate(zip(traced, listed)):
        if found != wanted:
            return position
    return min(len(traced), len(listed))


def delay_of(stream_in, stream_out):
    """Smallest delay and polarity at which every later output bit repeats the input, and the bits compared."""
    for delay in range(1, len(stream_out)):
        last = min(len(stream_out), len(stream_in) + delay)
        for polarity in (0, 1):
            matched = all(stream_out[cycle] == str(int(stream_in[cycle - delay]) ^ polarity)
                          for cycle in range(delay, last))
            if matched and last - delay >= EXTRA_CYCLES // 2:
                return delay, polarity, last - delay
    return None, None, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched or final netlist")
    parser.add_argument("--chains", required=True, help="chain table written by the stitching stage")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--gate-options", default="", help="simulator options for a gate-level run")
    parser.add_argument("--sram-model", required=True, help="simulation model of the SRAM macro")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--figures", help="file to write the figures into")
    parser.add_argument("--sram-idle", action="store_true",
                        help="fail when an SRAM macro is enabled or written at an edge of its clock in shift")
    options = parser.parse_args()
    failures = []

    def check(passed, text):
        print(("PASS  " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            failures.append(text)

    # Read the chain table and trace each chain in the netlist
    print(f"scan shift check of {options.netlist}", flush=True)
    try:
        chains = read_chains(options.chains)
        cells = netlist_reader.read_lef(netlist_reader.kit_lefs(options.platform))
        design = netlist_reader.Netlist(options.netlist, cells)
    except (OSError, ValueError, netlist_reader.NetlistError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1
    check(sorted(chains) == list(range(CHAINS)), f"chain table lists chains {sorted(chains)}")
    domains = [chains[index][0] if index in chains else "-" for index in range(CHAINS)]
    check(domains == ["clk"] * CORE_CHAINS + ["hclk"] * (CHAINS - CORE_CHAINS),
          f"chain clocks {', '.join(domains)}")
    inversions = {}
    for index in sorted(chains):
        listed = chains[index][1]
        try:
            traced, inverting = trace_chain(design, index)
        except ValueError as error:
            check(False, f"chain {index}: {error}")
            continue
        # Each listed flip-flop inverts, and so does each inverter cell found on the way
        inversions[index] = (len(listed) + inverting - len(traced)) % 2
        same = traced == listed
        first = first_difference(traced, listed)
        check(same, f"chain {index}: netlist holds {len(traced)} flip-flops from scan_in to scan_out, table "
              f"lists {len(listed)}" + ("" if same else f", first difference at position {first}")
              + f"; {inverting} inversions")

    # Count the spare flip-flops on each chain
    spares = {index: sum(name.startswith(SPARE_PREFIX) for name in members)
              for index, (_, members) in chains.items()}
    if any(spares.values()):
        print(f"  {sum(spares.values())} spare flip-flops on the chains: "
              + ", ".join(f"{spares[index]} on chain {index}" for index in sorted(spares)), flush=True)

    # Find the SRAM macros and the flip-flops behind their enable and write pins
    macros = sorted(name for name in design.instances if design.master(name) == SRAM_MACRO)
    sources = []
    macro_sources = {}
    if options.sram_idle:
        check(bool(macros), f"{len(macros)} SRAM macros ({SRAM_MACRO}) in the netlist")
        positions = {name: (index, position) for index, (_, members) in chains.items()
                     for position, name in enumerate(members)}
        for macro in macros:
            for pin in ("ce_in", "we_in"):
                try:
                    found = enable_sources(design, design.pin_net(macro, pin))
                except ValueError as error:
                    check(False, f"SRAM {macro}: {pin}: {error}")
                    continue
                macro_sources[(macro, pin)] = found
                for source in found:
                    if source not in sources:
                        sources.append(source)
                print(f"  SRAM {macro}: {pin} from " + (", ".join(
                    f"{instance} (chain {positions[instance][0]} position {positions[instance][1]})"
                    if instance in positions else f"{instance} (on no chain)" for instance, _ in found)
                    or "no flip-flop"), flush=True)

    # Shift a random pattern through all chains at once
    longest = max((len(members) for _, members in chains.values()), default=0)
    cycles = longest + EXTRA_CYCLES
    try:
        models = simulation.kit_models(options.platform, os.path.join(options.work, "cell_models"))
        extra = []
        if options.sram_idle:
            source_watch = os.path.join(options.work, "sram_sources.sv")
            write_source_watch(source_watch, sources)
            extra = [source_watch, "+sram_idle"]
        command = (simulation.words(options.simulator) + simulation.words(options.gate_options)
                   + [options.netlist] + models + [options.sram_model, HARNESS] + extra
                   + ["--top", "scan_shift_tb", f"+cycles={cycles}", f"+seed={options.seed}"])
        code, output = simulation.run(command, os.path.join(options.work, "scan_shift.log"), options.timeout)
    except simulation.SimulationError as error:
        print(f"FAIL  {error}")
        return 1
    check(code == 0, f"simulation exit code {code}")
    streams = {(kind, int(index)): bits
               for kind, index, bits in re.findall(r"^SCAN (IN|OUT) (\d+) ([01xzXZ]+)\s*$", output, re.M)}
    check(len(streams) == 2 * CHAINS, f"{len(streams) // 2} of {CHAINS} chains reported by the harness")

    # Find where each pattern emerges
    results = {}
    for index in sorted(chains):
        if ("IN", index) not in streams or ("OUT", index) not in streams:
            continue
        stream_in = streams[("IN", index)]
        stream_out = streams[("OUT", index)].lower()
        length = len(chains[index][1])
        expected_polarity = inversions.get(index, length % 2)
        first_known = next((cycle for cycle, bit in enumerate(stream_out) if bit in "01"), None)
        delay, polarity, compared = delay_of(stream_in, stream_out)
        results[index] = delay
        if delay is None:
            check(False, f"chain {index}: the pattern never emerged at scan_out[{index}] in {cycles} cycles "
                  f"(first known bit at cycle {first_known})")
            continue
        check(delay == length and polarity == expected_polarity and first_known == length,
              f"chain {index}: pattern emerged after {delay} cycles (length {length}), "
              f"{'inverted' if polarity else 'not inverted'} (expected "
              f"{'inverted' if expected_polarity else 'not inverted'}), first known bit at cycle {first_known}, "
              f"{compared} bits compared")

    # Judge each SRAM macro by its edges in shift
    watches = {}
    if options.sram_idle:
        for path, *counts in re.findall(r"^SRAM WATCH (\S+) edges (\d+) enabled (\d+) written (\d+) unknown (\d+) "
                                        r"cycles (\d+) enable_cycles (\d+)\s*$", output, re.M):
            name = path[len(WATCH_PREFIX):-len(WATCH_SUFFIX)] if path.startswith(WATCH_PREFIX) else path
            watches[name] = dict(zip(WATCH_FIGURES, map(int, counts)))
        held = {int(index): (int(edges), int(ones)) for index, edges, ones
                in re.findall(r"^SRAM SOURCE (\d+) edges (\d+) ones (\d+)\s*$", output, re.M)}
        missing = sorted(set(watches) ^ set(macros))
        check(bool(watches) and not missing, f"{len(watches)} of {len(macros)} SRAM macros watched in the simulation"
              + (f", differing in {', '.join(missing[:4])}" if missing else ""))
        for macro in macros:
            counts = watches.get(macro)
            if counts is None:
                continue
            check(counts["enabled_edges"] == 0 and counts["unknown_edges"] == 0 and counts["enable_cycles"] == 0,
                  f"SRAM {macro}: {counts['enabled_edges']} enabled and {counts['written_edges']} written of "
                  f"{counts['clock_edges']} edges at its clock pin, {counts['unknown_edges']} with an unknown enable "
                  f"or write; enable not low at {counts['enable_cycles']} of {counts['shift_cycles']} clk edges")

            # Show that the pattern set the flip-flops behind each pin
            for pin in ("ce_in", "we_in"):
                found = macro_sources.get((macro, pin), [])
                if not found:
                    continue
                tallies = [held.get(sources.index(source), (0, 0)) for source in found]
                ones = sum(count for _, count in tallies)
                counts[f"{pin}_source_ones"] = ones
                check(ones > 0, f"SRAM {macro}: {', '.join(instance for instance, _ in found)} behind {pin} held 1 "
                      f"at {ones} of {max(count for count, _ in tallies)} edges")

    # Write the figures
    if options.figures:
        with open(options.figures, "w") as handle:
            for index in sorted(chains):
                handle.write(f"scan_chain_{index}_length {len(chains[index][1])}\n")
                handle.write(f"scan_chain_{index}_emerged_cycles {results.get(index)}\n")
            if options.sram_idle:
                handle.write(f"scan_sram_macros {len(macros)}\n")
                handle.write(f"scan_sram_watched {len(watches)}\n")
                for index, macro in enumerate(macros):
                    handle.write(f"scan_sram_{index}_name {macro}\n")
                    for name, value in watches.get(macro, {}).items():
                        handle.write(f"scan_sram_{index}_{name} {value}\n")
            handle.write(f"scan_failures {len(failures)}\n")
            if any(spares.values()):
                for index in sorted(chains):
                    handle.write(f"scan_chain_{index}_spare_flip_flops {spares[index]}\n")
                handle.write(f"scan_spare_flip_flops {sum(spares.values())}\n")
    print(f"scan shift: {len(failures)} checks failed" if failures else "scan shift: every chain shifts its pattern"
          + (f", and no SRAM macro of {len(macros)} is enabled in shift" if options.sram_idle else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
