#!/usr/bin/env python3
"""Check that an abstract keeps a reference abstract's signal pins: for every signal pin, the same
edge, the same layer and the same place in the order of its edge's pins. Exits 1 on any
difference, and on a pin, edge or layer that cannot be read."""
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", re.M)
SHAPE = re.compile(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")
EDGE_TOLERANCE = 0.01


class ReadError(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}") from None
    size = SIZE.search(text)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    width, height = map(float, size.groups())
    pins = {}
    for name, body in PIN.findall(text):
        if not re.search(r"USE SIGNAL", body) and re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = SHAPE.search(body)
        if not shape:
            raise ReadError(f"{path}: pin {name} has no shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = map(float, shape.groups()[1:])
        sides = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge, gap = min(sides.items(), key=lambda item: item[1])
        if gap > EDGE_TOLERANCE:
            raise ReadError(f"{path}: pin {name} is {gap:.3f} um inside the {edge} edge")
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        pins[name] = (edge, layer, along)
    if not pins:
        raise ReadError(f"{path}: no signal pin")
    return pins


def order(pins):
    edges = defaultdict(list)
    for name, (edge, _, along) in pins.items():
        edges[edge].append((along, name))
    return {name: (edge, index) for edge, items in edges.items() for index, (_, name) in enumerate(sorted(items))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--abstract", required=True)
    args = parser.parse_args()
    try:
        reference = read_pins(args.reference)
        abstract = read_pins(args.abstract)
    except ReadError as error:
        print(f"compare_pins: {error}")
        return 1

    faults = []
    missing = sorted(set(reference) - set(abstract))
    extra = sorted(set(abstract) - set(reference))
    if missing:
        faults.append(f"{len(missing)} pins missing: {missing[:4]}")
    if extra:
        faults.append(f"{len(extra)} pins added: {extra[:4]}")
    ranks = order(reference), order(abstract)
    for name in sorted(set(reference) & set(abstract)):
        (edge, layer, _), (other_edge, other_layer, _) = reference[name], abstract[name]
        if edge != other_edge or layer != other_layer:
            faults.append(f"{name} on {other_edge} {other_layer}, not {edge} {layer}")
        elif ranks[0][name] != ranks[1][name]:
            faults.append(f"{name} is pin {ranks[1][name][1]} of the {edge} edge, not {ranks[0][name][1]}")
    moved = max((abs(reference[name][2] - abstract[name][2]) for name in set(reference) & set(abstract)), default=0.0)
    if faults:
        for fault in faults[:20]:
            print(f"FAIL  {fault}")
        print(f"compare_pins: {args.abstract} differs from {args.reference} in {len(faults)} ways")
        return 1
    print(f"PASS  {len(abstract)} signal pins of {args.abstract} on the edge, layer and place in order of {args.reference}"
          f" (largest shift along the edge {moved:.3f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
