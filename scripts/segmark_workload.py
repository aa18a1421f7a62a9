#!/usr/bin/env python3
"""The workload run with segmentation symbols on, beside the level's own workload run."""

import argparse
import hashlib
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path


class Unusable(Exception):
    pass


def workload_line(limits_text, path):
    section = None
    found = []
    for number, line in enumerate(limits_text.splitlines()):
        header = re.match(r"\s*\[+\s*([^\]]+?)\s*\]+", line)
        if header:
            section = header[1]
        elif section == "power" and re.match(r"\s*workload\s*=", line):
            found.append(number)
    if len(found) != 1:
        raise Unusable(f"{path}: {len(found)} workload lines in [power], expected one")
    return found[0]


def run_plusargs(name):
    """A run's name (test=workload,repeat=4) as its plusargs; plusargs stay as they are."""
    if name.startswith("+"):
        return name
    if " " in name or not name:
        raise Unusable(f"the workload {name!r} is neither a run's name nor plusargs")
    return " ".join(f"+{part}" for part in name.split(","))


def marked_plusargs(plusargs, case):
    words = [word for word in shlex.split(plusargs) if not word.startswith("+case=")]
    return " ".join(words + [f"+case={case}"])


def level_workload(limits):
    workload = tomllib.loads(limits.read_text()).get("power", {}).get("workload")
    if not workload:
        raise Unusable(f"{limits}: no power.workload")
    return run_plusargs(workload)


def block_power(name, report_path):
    """A hardened block's power from its own run on the marked workload, which must be of its present layout."""
    report = json.loads(Path(report_path).read_text())
    power = report.get("figures", {}).get("power_mw")
    if report.get("top") != name or not power:
        raise Unusable(f"{report_path}: no power of {name}")
    layouts = [path for path in report.get("inputs", {}) if path.endswith((".def", ".odb"))]
    if not layouts:
        raise Unusable(f"{report_path}: names no layout")
    for path in layouts:
        if not Path(path).is_file() or hashlib.sha256(Path(path).read_bytes()).hexdigest() != report["inputs"][path]:
            raise Unusable(f"{report_path}: {path} has changed since the run")
    return power


def write_config(config, limits, case, out, blocks):
    config_text = config.read_text()
    limits_text = limits.read_text()
    marked = marked_plusargs(level_workload(limits), case)
    powers = {name: block_power(name, report) for name, report in blocks}
    out.mkdir(parents=True, exist_ok=True)
    scratch_limits = out / limits.name
    scratch_config = out / config.name

    # Limits: the workload line, and the power of each hardened block on its own marked run. Without the
    # latter a block counts with its own sign-off run, which is on the plain workload.
    lines = limits_text.splitlines(keepends=True)
    lines[workload_line(limits_text, limits)] = (f'workload = "{marked}"\n' +
                                                 "".join(f"macro_mw.{name} = {mw:.4f}\n" for name, mw in powers.items()))
    new_limits = "".join(lines)

    # configuration: the include of the limits
    new_config, count = re.subn(rf'"{re.escape(str(limits))}"', f'"{scratch_limits}"', config_text)
    if count != 1:
        raise Unusable(f"{config}: includes {limits} {count} times, expected once")

    # the copies must differ from the committed files in those keys and nowhere else
    expected_limits = tomllib.loads(limits_text)
    expected_limits["power"]["workload"] = marked
    for name, mw in powers.items():
        if name in expected_limits["power"].get("macro_mw", {}):
            raise Unusable(f"{limits}: already gives the power of {name}")
        expected_limits["power"].setdefault("macro_mw", {})[name] = round(mw, 4)
    if tomllib.loads(new_limits) != expected_limits:
        raise Unusable(f"the copy of {limits} differs in more than its workload and block power")
    expected_config = tomllib.loads(config_text)
    includes = expected_config["include"]
    expected_config["include"] = ([str(scratch_limits) if item == str(limits) else item for item in includes]
                                  if isinstance(includes, list) else str(scratch_limits))
    if tomllib.loads(new_config) != expected_config:
        raise Unusable(f"the copy of {config} differs in more than its include")

    scratch_limits.write_text(new_limits)
    scratch_config.write_text(new_config)
    print(f"{scratch_config}: power on {marked}" + "".join(f", {name} at {mw:.3f} mW" for name, mw in powers.items()))


def power_figures(path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Unusable(f"{path}: no power_mw")
    return figures


def compare(marked, references):
    figures = power_figures(marked)
    rows = [("marked workload", marked, figures)]
    for reference in references:
        if Path(reference).is_file():
            rows.append(("reference", reference, power_figures(reference)))
        else:
            print(f"note: no {reference} yet")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "macro_power_mw", "workload_ns"]
    print(f"{'figure':20} " + " ".join(f"{Path(path).parent.name:>36}" for _, path, _ in rows))
    for name in names:
        print(f"{name:20} " + " ".join(f"{row[2].get(name, float('nan')):36.3f}" for row in rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("limits", type=Path)
    runs.add_argument("case")
    config = commands.add_parser("config")
    config.add_argument("config", type=Path)
    config.add_argument("limits", type=Path)
    config.add_argument("case")
    config.add_argument("out", type=Path)
    config.add_argument("--block", nargs=2, action="append", default=[], metavar=("MACRO", "REPORT"),
                        help="a hardened block and its own run on the marked workload")
    figures = commands.add_parser("compare")
    figures.add_argument("marked")
    figures.add_argument("references", nargs="*")
    args = parser.parse_args()

    try:
        if args.command == "runs":
            plain = level_workload(args.limits)
            print(plain)
            print(marked_plusargs(plain, args.case))
        elif args.command == "config":
            write_config(args.config, args.limits, args.case, args.out, args.block)
        else:
            compare(args.marked, args.references)
    except (Unusable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"SEGMARK WORKLOAD FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
