#!/usr/bin/env python3
"""Worst setup and hold read back from the hand-off views against the flow's, per level, mode and corner."""
import argparse
import math
import re
import sys
from pathlib import Path

RESULT = re.compile(r"(\S+) (\S+) (\S+) setup (\S+) hold (\S+)$")
REPORT = re.compile(r"^worst slack (max|min) (\S+)$", re.M)
HUGE = 1e20


def read_results(paths, problems):
    """{(level, mode, corner): (setup, hold)} from the sessions' result files."""
    results = {}
    for path in paths:
        if not Path(path).is_file():
            problems.append(f"{path}: missing")
            continue
        lines = Path(path).read_text().splitlines()
        if not lines:
            problems.append(f"{path}: empty")
        for line in lines:
            match = RESULT.match(line)
            if not match:
                problems.append(f"{path}: unparsed line: {line}")
                continue
            level, mode, corner, setup, hold = match.groups()
            values = []
            for side, text in (("setup", setup), ("hold", hold)):
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value) or abs(value) > HUGE:
                    problems.append(f"{level} {mode} {corner} {side}: no number ({text}) in {path}")
                    value = None
                values.append(value)
            results[(level, mode, corner)] = tuple(values)
    return results


def final_report(folder, modes, problems):
    """The final stage's worst slacks over its corners: func setup and hold, shift hold."""
    found = {}
    for name, mode in (("summary.txt", "func"), ("shift_hold.txt", "shift")):
        if mode not in modes:
            continue
        path = Path(folder) / name
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        for side, text in REPORT.findall(path.read_text()):
            if (mode, side) not in found:
                found[(mode, side)] = float(text)
    for key in (("func", "max"), ("func", "min"), ("shift", "min")):
        if key[0] in modes and key not in found:
            problems.append(f"{folder}: no worst {key[1]} slack of mode {key[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", nargs="+", required=True, help="results with the constraints of constraints/")
    parser.add_argument("--handoff", nargs="+", required=True, help="results with the written SDC")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--final-reports", nargs="*", default=[], metavar="LEVEL=FOLDER",
                        help="the final stage's reports, whose worst slacks over the corners must agree too")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    flow = read_results(arguments.flow, problems)
    handoff = read_results(arguments.handoff, problems)

    rows = [f"{'level':<11} {'mode':<6} {'corner':<6} {'setup flow':>11} {'hand-off':>10} {'hold flow':>10} "
            f"{'hand-off':>10}  verdict"]
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                key = (level, mode, corner)
                label = f"{level} {mode} {corner}"
                if key not in flow or key not in handoff:
                    problems.append(f"{label}: no result {'with the constraints' if key not in flow else 'read back'}")
                    continue
                verdict = "PASS"
                for side, reference, value in zip(("setup", "hold"), flow[key], handoff[key]):
                    if reference is None or value is None:
                        verdict = "FAIL"
                    elif abs(value - reference) > arguments.tolerance:
                        verdict = "FAIL"
                        problems.append(f"{label} {side}: flow {reference:.4f} ps, hand-off {value:.4f} ps, "
                                        f"off by {value - reference:+.4f} ps")
                numbers = [f"{number:.4f}" if number is not None else "none" for number in flow[key] + handoff[key]]
                rows.append(f"{level:<11} {mode:<6} {corner:<6} {numbers[0]:>11} {numbers[2]:>10} {numbers[1]:>10} "
                            f"{numbers[3]:>10}  {verdict}")

    # the fresh sessions against the final stage's own reports, worst over the corners
    checks = []
    for item in arguments.final_reports:
        level, folder = item.split("=", 1)
        reported = final_report(folder, arguments.modes, problems)
        for (mode, side), value in sorted(reported.items()):
            if mode not in arguments.modes:
                continue
            index = 0 if side == "max" else 1
            ours = [flow[(level, mode, corner)][index] for corner in arguments.corners if (level, mode, corner) in flow]
            if len(ours) != len(arguments.corners) or None in ours:
                problems.append(f"{level} {mode}: no worst {side} slack over all corners to set against {folder}")
                continue
            worst = min(ours)
            verdict = "PASS" if abs(worst - value) <= arguments.tolerance else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{level} {mode} {'setup' if side == 'max' else 'hold'}: the final stage reports "
                                f"{value} ps, the session with the constraints {worst:.4f} ps")
            checks.append(f"{level:<11} {mode:<6} {'setup' if side == 'max' else 'hold':<5} {value:>8.1f} {worst:>12.4f}  "
                          f"{verdict}")

    text = ["Worst slack (ps) with the constraints of constraints/ and read back from the hand-off views", ""] + rows
    if checks:
        text += ["", "The same sessions, worst over the corners, against the final stage's reports (one decimal)", "",
                 f"{'level':<11} {'mode':<6} {'side':<5} {'report':>8} {'constraints':>12}  verdict"] + checks
    text += [""] + [f"FAIL: {problem}" for problem in problems]
    text.append("HANDOFF TIMING FAIL" if problems else "HANDOFF TIMING PASS")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
