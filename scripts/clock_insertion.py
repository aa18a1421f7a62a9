#!/usr/bin/env python3
"""Insertion delay of each clock pin in a block's Liberty views: the min and max clock tree paths for a rising edge
at a given transition, at every corner, as the chip's timer reads them."""
import argparse
import sys

from compare_timing_model import CLOCK_TREE, ReadError, read_liberty


def insertion(pins, clock, transition):
    pin = pins.get(clock)
    if pin is None or not pin["clock"]:
        raise ReadError(f"{clock} is no clock pin")
    values = {}
    for key, tables in pin["arcs"].items():
        if key[1] in CLOCK_TREE:
            if "cell_rise" not in tables:
                raise ReadError(f"{clock} {key[1]} has no cell_rise table")
            table = tables["cell_rise"]
            if len(table.axes) != 1 or "transition" not in table.variables[0]:
                raise ReadError(f"{clock} {key[1]}: the table is not indexed by the input transition alone")
            values[key[1]] = table.at((transition,))
    if sorted(values) != sorted(CLOCK_TREE):
        raise ReadError(f"{clock} has no single min and max clock tree path")
    return values["min_clock_tree_path"], values["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of CELL_CORNER.lib")
    parser.add_argument("--cell", default="fergana_t1")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--transition-ps", type=float, default=20.0)
    args = parser.parse_args()
    try:
        rows = []
        for corner in args.corners:
            pins = read_liberty(f"{args.views}/{args.cell}_{corner}.lib", args.cell)
            rows.append([corner] + [f"{low:.1f} / {high:.1f}" for clock in args.clocks
                                    for low, high in [insertion(pins, clock, args.transition_ps)]])
    except (OSError, ReadError) as error:
        print(f"clock_insertion: {error}", file=sys.stderr)
        return 1
    print(f"Insertion of {args.cell} in {args.views}, rising edge at {args.transition_ps:g} ps, min / max (ps)")
    print("corner  " + "  ".join(f"{clock:>16}" for clock in args.clocks))
    for row in rows:
        print(f"{row[0]:<6}  " + "  ".join(f"{cell:>16}" for cell in row[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
