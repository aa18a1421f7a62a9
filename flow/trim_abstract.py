#!/usr/bin/env python3
"""Trim a block abstract: obstructions clipped to the block's outline, bands opened along an edge, and supply pins
kept on the layer where the parent joins them."""
import argparse
import re
import sys

UNITS = 1000


def to_units(words):
    return tuple(round(float(value) * UNITS) for value in words)


def subtract(box, cover):
    """Pieces of box outside every rectangle of cover."""
    pieces = [box]
    for cx0, cy0, cx1, cy1 in cover:
        cut = []
        for x0, y0, x1, y1 in pieces:
            if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
                cut.append((x0, y0, x1, y1))
                continue
            if y0 < cy0:
                cut.append((x0, y0, x1, cy0))
            if y1 > cy1:
                cut.append((x0, cy1, x1, y1))
            if x0 < cx0:
                cut.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
            if x1 > cx1:
                cut.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
        pieces = cut
    return pieces


def supply_pins(text, layer):
    """The text with every POWER or GROUND pin reduced to its shapes on layer, and the shapes taken off, by layer."""
    moved = {}
    pins = 0

    def reduce(match):
        nonlocal pins
        head, name, body, tail = match.group(1), match.group(2), match.group(3), match.group(4)
        if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            return match.group(0)
        pins += 1
        kept = []
        current = None
        shapes = 0
        for line in body.splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
                if current == layer:
                    kept.append(line)
                continue
            if words[:1] in (["RECT"], ["POLYGON"], ["VIA"]):
                if words[0] != "RECT":
                    sys.exit(f"trim_abstract: pin {name} has a {words[0]} shape, which is not handled")
                if current == layer:
                    kept.append(line)
                    shapes += 1
                else:
                    moved.setdefault(current, []).append(to_units(words[1:5]))
                continue
            if words[:1] == ["END"] or words[:1] == ["PORT"]:
                current = None
            kept.append(line)
        if not shapes:
            sys.exit(f"trim_abstract: supply pin {name} has no shape on {layer}")
        return head + "".join(kept) + tail

    text = re.sub(r"^(\s*PIN\s+(\S+)\s*\n)(.*?)(^\s*END\s+\2\s*\n)", reduce, text, flags=re.S | re.M)
    if not pins:
        sys.exit("trim_abstract: no supply pin in the abstract")
    return text, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--open", action="append", default=[], metavar="LAYER:EDGE:DEPTH",
                        help="remove the obstruction on LAYER within DEPTH um of EDGE (south or north)")
    parser.add_argument("--supply-layer", metavar="LAYER",
                        help="keep supply pin shapes on LAYER only, and the rest as obstructions")
    args = parser.parse_args()

    text = open(args.abstract).read()
    moved = {}
    if args.supply_layer:
        text, moved = supply_pins(text, args.supply_layer)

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

    # obstructions as groups of lines by layer
    groups = []
    layer = None
    clipped = opened = 0
    indent = {"LAYER": "    ", "RECT": "     "}
    for line in obstruction.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            indent["LAYER"] = line[: len(line) - len(line.lstrip())]
            groups.append((layer, [line], []))
            continue
        if words[:1] != ["RECT"]:
            if groups:
                groups[-1][1].append(line)
            else:
                groups.append((None, [line], []))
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
        indent["RECT"] = line[: len(line) - len(line.lstrip())]
        for px0, py0, px1, py1 in pieces:
            if px1 > px0 and py1 > py0:
                groups[-1][1].append(f"{indent['RECT']}RECT  {px0:.3f} {py0:.3f} {px1:.3f} {py1:.3f} ;")
                groups[-1][2].append(to_units((px0, py0, px1, py1)))

    # Supply metal off the join layer stays as obstruction where the trimmed obstruction does not
    # already cover it, including rail ends that stand past the outline.
    shapes = added = 0
    for layer, boxes in moved.items():
        group = next((group for group in groups if group[0] == layer), None)
        if group is None:
            group = (layer, [f"{indent['LAYER']}LAYER {layer} ;"], [])
            groups.append(group)
        for box in sorted(set(boxes)):
            shapes += 1
            for x0, y0, x1, y1 in subtract(box, group[2]):
                group[1].append(f"{indent['RECT']}RECT  {x0 / UNITS:.3f} {y0 / UNITS:.3f} {x1 / UNITS:.3f} {y1 / UNITS:.3f} ;")
                group[2].append((x0, y0, x1, y1))
                added += 1

    body = "\n".join(line for group in groups for line in group[1]) + "\n"
    out = text[: obstruction.start(2)] + body + text[obstruction.end(2):]
    open(args.out, "w").write(out)
    print(f"trim_abstract: {clipped} obstructions clipped to {width:g} x {height:g} um, {opened} cut by opened bands")
    if args.supply_layer:
        print(f"trim_abstract: supply pins on {args.supply_layer} only, {shapes} shapes on "
              f"{' '.join(sorted(moved)) or 'no other layer'} taken off, {added} obstructions added where not covered")


if __name__ == "__main__":
    main()
