#!/usr/bin/env python3
"""Trim a block abstract: obstructions clipped to the block's outline, and bands opened along an edge."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--open", action="append", default=[], metavar="LAYER:EDGE:DEPTH",
                        help="remove the obstruction on LAYER within DEPTH um of EDGE (south or north)")
    args = parser.parse_args()

    text = open(args.abstract).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.S | re.M)
    if not size or not obstruction:
        sys.exit(f"trim_abstract: {args.abstract} has no SIZE or no OBS")
    width, height = float(size.group(1)), float(size.group(2))
    bands = {}
    for item in args.open:
        layer, edge, depth = item.split(":")
        if edge not in ("south", "north"):
            sys.exit(f"trim_abstract: unknown edge {edge}")
        bands.setdefault(layer, []).append((0.0, float(depth)) if edge == "south" else (height - float(depth), height))

    lines = []
    layer = None
    clipped = opened = 0
    for line in obstruction.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] != ["RECT"]:
            lines.append(line)
            continue
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if box != (x0, y0, x1, y1):
            clipped += 1
        pieces = [box]
        for low, high in bands.get(layer, []):
            cut = []
            for px0, py0, px1, py1 in pieces:
                if py1 <= low or py0 >= high:
                    cut.append((px0, py0, px1, py1))
                    continue
                opened += 1
                if py0 < low:
                    cut.append((px0, py0, px1, low))
                if py1 > high:
                    cut.append((px0, high, px1, py1))
            pieces = cut
        indent = line[: len(line) - len(line.lstrip())]
        for px0, py0, px1, py1 in pieces:
            if px1 > px0 and py1 > py0:
                lines.append(f"{indent}RECT  {px0:.3f} {py0:.3f} {px1:.3f} {py1:.3f} ;")

    body = "\n".join(lines) + "\n"
    out = text[: obstruction.start(2)] + body + text[obstruction.end(2):]
    open(args.out, "w").write(out)
    print(f"trim_abstract: {clipped} obstructions clipped to {width:g} x {height:g} um, {opened} cut by opened bands")


if __name__ == "__main__":
    main()
