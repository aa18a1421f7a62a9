#!/usr/bin/env python3
"""Netlist helpers of the four-state reset run: the start-state probe and the broken copy."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
OPEN_NET = "reset_x_open"

STATEMENT = re.compile(r"\\\S+\s|[^\\;]+|;|\\")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+(?=\s)|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name.strip()
        self.pins = pins
        self.start = start
        self.end = end


def nets_of(text):
    return [re.sub(r"\s+", "", net) if not net.startswith("\\") else net for net in NET.findall(text)]


def read_instances(text):
    """Every cell instance of a flat netlist, with its pin connections and its place in the text."""
    instances = []
    start = 0
    chunk = []
    for match in STATEMENT.finditer(text):
        if match.group(0) != ";":
            chunk.append(match.group(0))
            continue
        statement = "".join(chunk)
        chunk = []
        found = INSTANCE.match(statement)
        if found and found.group(1) not in KEYWORDS:
            pins = {pin: nets_of(net) for pin, net in PIN.findall(found.group(3))}
            instances.append(Instance(found.group(1), found.group(2), pins, start, match.end()))
        start = match.end()
    return instances


def connectivity(instances):
    drivers = {}
    loads = defaultdict(list)
    for instance in instances:
        for pin, nets in instance.pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
    return drivers, loads


def hierarchical(name):
    """A name as it is written inside a hierarchical reference."""
    return name + " " if name.startswith("\\") else name


def gated_groups(instances, memories=None):
    """Clock gates and the flops that their clocks reach through buffers and inverters. Gates that
    clock memories alone go to memories, when given."""
    _, loads = connectivity(instances)
    groups = []
    for gate in instances:
        if not CLOCK_GATE.match(gate.cell):
            continue
        flops = []
        macros = 0
        pending = list(gate.pins.get("GCLK", []))
        seen = set(pending)
        while pending:
            net = pending.pop()
            for load, pin in loads.get(net, []):
                if FLOP.match(load.cell) and pin == "CLK":
                    flops.append(load)
                elif load.cell.startswith("fakeram") and pin == "clk":
                    macros += 1
                elif BUFFER.match(load.cell):
                    for out in load.pins.get("Y", []):
                        if out not in seen:
                            seen.add(out)
                            pending.append(out)
        if memories is not None and macros and not flops:
            memories.append(gate)
            continue
        groups.append((gate, flops))
    return groups


def write_probe(args):
    tile_instances = read_instances(Path(args.tile_netlist).read_text())
    memory_gates = []
    groups = gated_groups(tile_instances, memory_gates)
    for gate, flops in groups:
        print(f"clock gate {gate.name}: {len(flops)} flops")
    for gate in memory_gates:
        print(f"clock gate {gate.name}: a memory's clock, no flop")
    if not groups or not all(flops for _, flops in groups):
        sys.exit(f"{args.tile_netlist}: no clock gate, or a clock gate that reaches neither a flop nor a memory")

    prefixes = [args.dut]
    if args.top_netlist:
        top_instances = read_instances(Path(args.top_netlist).read_text())
        tiles = [instance.name for instance in top_instances if instance.cell == args.tile_module]
        if not tiles:
            sys.exit(f"{args.top_netlist}: no instance of {args.tile_module}")
        prefixes = [f"{args.dut}.{hierarchical(tile)}" for tile in tiles]

    gates = [gate for gate, _ in groups] + memory_gates
    latches = [f"{prefix}.{hierarchical(gate.name)}.enable_latch" for prefix in prefixes for gate in gates]
    flops = [f"{prefix}.{hierarchical(flop.name)}.QN" for prefix in prefixes for _, group in groups for flop in group]

    lines = ["// Clock gate latches and gated flops of the netlist under test, written by scripts/reset_x.py",
             "module reset_x_start_state;", "",
             f"  localparam int TILES = {len(prefixes) if args.top_netlist else 0};",
             f"  localparam int LATCHES = {len(latches)};",
             f"  localparam int FLOPS = {len(flops)};", ""]
    for name, signals in (("latches", latches), ("flops", flops)):
        lines.append(f"  function automatic int known_{name}();")
        lines.append("    int count = 0;")
        lines += [f"    count += int'(!$isunknown({signal}));" for signal in signals]
        lines.append("    return count;")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"probe: {len(latches)} latches and {len(flops)} flops in {len(prefixes)} instance(s)")


def flop_behind(instances, port):
    """The flop that drives an output port through buffers and inverters."""
    drivers, _ = connectivity(instances)
    net = port
    for _ in range(16):
        if net not in drivers:
            return None
        instance = drivers[net][0]
        if FLOP.match(instance.cell):
            return instance
        if not BUFFER.match(instance.cell):
            return None
        net = instance.pins["A"][0]
    return None


def write_broken(args):
    text = Path(args.netlist).read_text()
    instances = read_instances(text)
    if args.port:
        target, pin = flop_behind(instances, args.port), "D"
        if target is None:
            sys.exit(f"{args.netlist}: no flop found behind output {args.port}")
    else:
        gates = [instance for instance in instances if CLOCK_GATE.match(instance.cell) and args.gate in instance.name]
        if len(gates) != 1:
            sys.exit(f"{args.netlist}: {len(gates)} clock gates match {args.gate}")
        target, pin = gates[0], "ENA"

    statement = text[target.start:target.end]
    broken, count = re.subn(rf"\.{pin}\s*\(((?:\\\S+\s|[^()\\])*)\)", f".{pin}({OPEN_NET})", statement)
    if count != 1:
        sys.exit(f"{args.netlist}: {target.name} has {count} {pin} pins")
    lead = len(statement) - len(statement.lstrip())
    broken = statement[:lead] + f"wire {OPEN_NET};\n " + broken[lead:]
    Path(args.out).write_text(text[:target.start] + broken + text[target.end:])
    print(f"broken: {target.name} ({target.cell}), {pin} was {' '.join(target.pins[pin])}, "
          f"now the undriven net {OPEN_NET}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe", help="write the start-state probe module of the bench")
    probe.add_argument("--tile-netlist", required=True)
    probe.add_argument("--top-netlist", help="the top's netlist, whose tile instances are probed")
    probe.add_argument("--tile-module", default="t1_tile")
    probe.add_argument("--dut", required=True, help="hierarchical name of the netlist's instance in the bench")
    probe.add_argument("--out", required=True)
    probe.set_defaults(run=write_probe)

    broken = commands.add_parser("break", help="copy a netlist with one flop's D or one clock gate's enable left open")
    broken.add_argument("--netlist", required=True)
    target = broken.add_mutually_exclusive_group(required=True)
    target.add_argument("--port", help="the flop behind this output")
    target.add_argument("--gate", help="the clock gate whose instance name contains this")
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=write_broken)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
