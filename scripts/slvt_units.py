#!/usr/bin/env python3
"""Threshold flavours of a final layout's cells by unit: the first part of each cell's name, or the kind
of cell that the layout added (clock tree, hold, repair, port buffer). Fails on a DEF without components."""
import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ADDED = [
    ("clock tree", re.compile(r"^clkbuf_")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^(rebuffer|remap|load_slew|max_length|wire|split|clone|scan_en_bound)\d+$")),
]
SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(name):
    name = name.replace("\\", "")
    for kind, pattern in ADDED:
        if pattern.match(name):
            return kind
    match = re.match(r"^([^./]+)[./]", name)
    return match.group(1) if match else "logic without a unit name"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        text = open(args.def_path).read()
    except OSError as error:
        print(f"slvt_units: {args.def_path}: {error.strerror}")
        return 1
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"slvt_units: {args.def_path}: no COMPONENTS section")
        return 1
    slvt, regular, cells = Counter(), Counter(), Counter()
    for line in text[start:end].splitlines()[1:]:
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.groups()
        if SKIP.match(master) or not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            continue
        unit = unit_of(name)
        cells[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1
        elif master.endswith("_R"):
            regular[unit] += 1
    if not cells:
        print(f"slvt_units: {args.def_path}: no standard cell")
        return 1
    total = sum(cells.values())
    low = total - sum(slvt.values()) - sum(regular.values())
    print(f"{args.level}: {sum(slvt.values()):,} SLVT of {total:,} cells ({100 * sum(slvt.values()) / total:.2f}%), "
          f"{sum(regular.values()):,} RVT ({100 * sum(regular.values()) / total:.2f}%), {low:,} LVT ({100 * low / total:.2f}%)")
    print(f"{'unit':<24} {'SLVT':>7} {'cells':>8} {'share':>7} {'RVT':>7} {'LVT':>7}")
    for unit in sorted(cells, key=lambda unit: (-slvt[unit], unit)):
        print(f"{unit:<24} {slvt[unit]:>7,} {cells[unit]:>8,} {100 * slvt[unit] / cells[unit]:>6.2f}% {regular[unit]:>7,} "
              f"{cells[unit] - slvt[unit] - regular[unit]:>7,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
