#!/usr/bin/env python3
"""Scan chain description of a level, traced in its netlist, and a reader for it."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

import scan_shift

HEADER = ("# Scan chains of {top} in {netlists}. Each chain is a line 'chain N SCAN_IN SCAN_OUT CLOCK LENGTH INVERT' "
          "and then LENGTH lines 'N POSITION POLARITY FLOP', position 1 next to the scan input; POLARITY 1 where the flop "
          "takes the complement of the bit shifted in, INVERT 1 where the scan output gives it; FLOP is the flop's "
          "instance name, after the tile instance's name and a space for a flop inside a tile.")
CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (\S+) (\S+) (\d+) ([01])$")
FLOP_LINE = re.compile(r"(\d+) (\d+) ([01]) (\S+(?: \S+)*)$")


def read_description(path):
    """Chains of a description: [{chain, scan_in, scan_out, clock, length, invert, flops: [[path, polarity]]}]."""
    chains = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Scan chains of "):
        raise scan_shift.TraceError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        chain = CHAIN_LINE.match(line)
        flop = FLOP_LINE.match(line)
        if chain:
            index, scan_in, scan_out, clock, length, invert = chain.groups()
            if int(index) != len(chains):
                raise scan_shift.TraceError(f"{path} line {number}: chain {index} out of turn")
            chains.append({"chain": int(index), "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                           "length": int(length), "invert": int(invert), "flops": []})
        elif flop and chains and int(flop.group(1)) == chains[-1]["chain"] \
                and int(flop.group(2)) == len(chains[-1]["flops"]) + 1:
            chains[-1]["flops"].append([flop.group(4).split(" "), int(flop.group(3))])
        else:
            raise scan_shift.TraceError(f"{path} line {number}: not a chain or flop line in turn: {line[:80]}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise scan_shift.TraceError(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops, "
                                        f"not its length {chain['length']}")
    if not chains:
        raise scan_shift.TraceError(f"{path}: no chain")
    return chains


def command_write(arguments):
    models = scan_shift.file_list(arguments.models)
    modules, _ = scan_shift.load_design(arguments.netlist, models)
    if arguments.top not in modules:
        raise scan_shift.TraceError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    traced, stray = scan_shift.trace_design(modules, arguments.top, arguments.clock)
    chains = traced[arguments.top]
    scan_shift.check_order(chains, arguments.tile_chains, arguments.own_chains)
    problems = [f"chain {entry['chain']}: {'; '.join(entry['errors'])}" for entry in chains if entry["errors"]]
    problems += [f"{name}: {len(flops)} flops or inner chains on no chain" for name, flops in stray.items() if flops]
    if problems:
        raise scan_shift.TraceError(", ".join(problems))

    netlists = ", ".join(f"{Path(path).name} (sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()})"
                         for path in arguments.netlist)
    lines = [HEADER.format(top=arguments.top, netlists=netlists)]
    for entry in chains:
        index = entry["chain"]
        if len(entry["order"]) != entry["flops"]:
            raise scan_shift.TraceError(f"chain {index}: {len(entry['order'])} flops named of {entry['flops']}")
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {entry['clocks'][0]} {entry['flops']} "
                     f"{entry['inversions'] % 2}")
        lines += [f"{index} {position} {polarity} {' '.join(path)}"
                  for position, (path, polarity) in enumerate(entry["order"], 1)]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    read_description(arguments.out)
    for entry in chains:
        print(f"{arguments.top} chain {entry['chain']}: {entry['clocks'][0]}, {entry['flops']} flops, "
              f"{' '.join(entry['segments']) or 'own flops'}")
    return 0


def command_swap(arguments):
    """A faulty copy of a description: two neighbouring flops in the middle of a chain change places."""
    lines = Path(arguments.chains).read_text().splitlines()
    flops = [number for number, line in enumerate(lines)
             if FLOP_LINE.match(line) and line.split()[0] == str(arguments.chain)]
    if len(flops) < 2:
        raise scan_shift.TraceError(f"{arguments.chains}: chain {arguments.chain} has fewer than two flops")
    first, second = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
    *head_first, name_first = lines[first].split(" ", 3)
    *head_second, name_second = lines[second].split(" ", 3)
    lines[first], lines[second] = " ".join(head_first + [name_second]), " ".join(head_second + [name_first])
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"swapped: chain {arguments.chain}, {name_first} and {name_second}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("--netlist", nargs="+", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--models", required=True)
    write.add_argument("--clock", nargs="+", required=True)
    write.add_argument("--tile-chains", help="tile instance name with {} for the tile number")
    write.add_argument("--own-chains", nargs="*", default=[], help="clocks of the last chains, in order")
    write.add_argument("--out", required=True)

    swap = commands.add_parser("swap")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", type=int, default=0)
    swap.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"write": command_write, "swap": command_swap}[arguments.command]
    try:
        return handler(arguments)
    except (scan_shift.TraceError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"SCAN FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
