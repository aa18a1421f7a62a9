#!/usr/bin/env python3
"""The defines of a design description, and the top's tile count that they set.

--defines prints the description's defines as NAME=VALUE words. --tiles prints FT_N_TILES from the
description, or else the default that the RTL's ft_tiles.svh gives; it fails when neither gives one.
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
    args = parser.parse_args()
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
