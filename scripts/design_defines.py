#!/usr/bin/env python3
"""The defines of a design description, the top's tile count that they set, and its clock periods.

--defines prints the description's defines as NAME=VALUE words. --tiles prints FT_N_TILES from the
description, or else the default that the RTL's ft_tiles.svh gives; it fails when neither gives one.
--period PORT prints the period of the clock on that port in ps, as the constraints write it.
"""
import argparse
import json
import re
import sys
from pathlib import Path

HEADER = Path(__file__).resolve().parent.parent / "rtl" / "top" / "ft_tiles.svh"


def defines(design):
    value = json.load(open(design)).get("defines") or {}
    if isinstance(value, dict):
        return {str(name): str(item) for name, item in value.items()}
    return dict(word.split("=", 1) if "=" in word else (word, "") for word in value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument("--defines", action="store_true")
    what.add_argument("--tiles", action="store_true")
    what.add_argument("--period", metavar="PORT")
    args = parser.parse_args()
    if args.period:
        clocks = [clock for clock in json.load(open(args.design)).get("clocks", []) if clock.get("port") == args.period]
        if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)) or clocks[0]["period_ns"] <= 0:
            sys.exit(f"design_defines: {args.design} gives no single period_ns for the clock on {args.period}")
        print(f"{round(clocks[0]['period_ns'] * 1000, 3):g}")
        return
    given = defines(args.design)
    if args.defines:
        print(" ".join(f"{name}={value}" if value != "" else name for name, value in given.items()))
        return
    if "FT_N_TILES" in given:
        count = given["FT_N_TILES"]
    else:
        found = re.search(r"^\s*`define\s+FT_N_TILES\s+(\d+)\s*$", HEADER.read_text(), re.M)
        if not found:
            sys.exit(f"design_defines: {HEADER} gives no default FT_N_TILES")
        count = found.group(1)
    if not count.isdigit() or int(count) < 1:
        sys.exit(f"design_defines: FT_N_TILES is {count!r}, not a tile count")
    print(int(count))


if __name__ == "__main__":
    main()
