#!/usr/bin/env python3
"""Enabled share of every clock gate on the power check's workload run.

The power check writes each pin's toggle rate and high share (activity/activity.tcl). A gate passes
an edge in the cycles that enable it, so its enabled share is its output's toggle rate over its
clock input's. The script fails on a gate without both figures.
"""
import argparse
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off output folder of a power check")
    args = parser.parse_args()
    path = Path(args.run) / "activity" / "activity.tcl"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"gate_activity: no activity {path} ({error.strerror})")

    rates = {}
    for line in lines:
        match = ACTIVITY.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    gates = sorted({name.rsplit(".", 1)[0] for name in rates if name.endswith(".GCLK")})
    if not gates:
        sys.exit(f"gate_activity: {path} names no clock gate output")

    missing = []
    print(f"{'clock gate':64s} {'enabled share':>13s}")
    for gate in gates:
        clock, output = rates.get(gate + ".CLK"), rates.get(gate + ".GCLK")
        if not clock or output is None:
            missing.append(gate)
            continue
        print(f"{gate:64s} {100.0 * output / clock:12.2f}%")
    if missing:
        sys.exit(f"gate_activity: no clock or output rate for {', '.join(missing)}")


if __name__ == "__main__":
    main()
