#!/usr/bin/env python3
"""Copy a DEF with every scan and gate enable taken off its net and joined to the net of one port."""
import argparse
import re
import sys

ENABLE_CELL = re.compile(r"^(SDFH|ICG)")
ENABLE_TERM = re.compile(r"\(\s*(\S+)\s+SE\s*\)")
PER_LINE = 8


def enable_cells(path):
    """Names of the scan flops and clock gates, as the DEF writes them."""
    cells = set()
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-" and ENABLE_CELL.match(words[2]):
                    cells.add(words[1])
    sys.exit(f"join_scan_enables: {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = enable_cells(args.def_file)
        with open(args.def_file) as source:
            lines = source.readlines()
    except OSError as error:
        sys.exit(f"join_scan_enables: no DEF {args.def_file} ({error.strerror})")
    if not cells:
        sys.exit(f"join_scan_enables: {args.def_file} has no scan flop or clock gate")

    # take every enable off its net
    moved = []
    port_line = None
    inside = False
    port_term = re.compile(rf"\(\s*PIN\s+{re.escape(args.port)}\s*\)")

    def take(match):
        if match.group(1) in cells:
            moved.append(match.group(0))
            return ""
        return match.group(0)

    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            if port_term.search(line):
                if port_line is not None:
                    sys.exit(f"join_scan_enables: port {args.port} is on more than one net")
                port_line = index
            if " SE" in line:
                lines[index] = ENABLE_TERM.sub(take, line)
    if port_line is None:
        sys.exit(f"join_scan_enables: no net of port {args.port} in {args.def_file}")
    if len(moved) != len(cells):
        sys.exit(f"join_scan_enables: {len(moved)} enables on nets, {len(cells)} scan flops and clock gates")

    # all of them on the port's net, after the port
    groups = ["      " + " ".join(moved[first:first + PER_LINE]) for first in range(0, len(moved), PER_LINE)]
    line = lines[port_line]
    end = port_term.search(line).end()
    lines[port_line] = line[:end] + "\n" + "\n".join(groups) + line[end:]
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"join_scan_enables: {len(moved)} enables joined to the net of {args.port} in {args.out}")


if __name__ == "__main__":
    main()
