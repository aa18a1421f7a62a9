#!/usr/bin/env python3
"""Power of one level by group and by unit, from the sign-off power check's instance table.

Groups follow the cell: memories and hardened blocks are macro, clock tree buffers and clock gates are
clock, flops and latches are sequential, everything else is combinational. The memories' specified
power (the limits' macro_mw) is added to the macro group as its own row, as the check adds it. The
sums by group are held against the check's own figures and the script fails if they differ.

The check counts the estimates in the total and the macro group only, not in internal power.

A cell that synthesis left without a unit name (combinational logic of a flat level, repair buffers)
is charged to the unit of the first register or memory that its output reaches.
"""
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clkinv)")
HOLD_BUFFER = re.compile(r"^hold\d")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def unescape(name):
    return name.strip().lstrip("\\").strip()


def read_instances(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"no instance table {path} ({error.strerror})") from None
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: not the power check's instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: not a number") from None
        rows.append((fields[0], fields[1], *values))
    return rows


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"no netlist {path} ({error.strerror})") from None
    body = text.split(");", 1)[1] if ");" in text else text
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {pin: unescape(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[unescape(name)] = (master, connections)
    if not instances:
        raise InputError(f"{path}: no instances read")
    return instances


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    if first.startswith(("u_", "g_")) and first != name:
        return first
    return None


def group_of(name, master):
    if not STANDARD_CELL.search(master):
        return "macro"
    if CLOCK_GATE.match(master) or CLOCK_BUFFER.match(name):
        return "clock"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "combinational"


def charge_units(rows, instances):
    """Unit of every instance: its own name's, else that of the first named register or memory downstream."""
    readers = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net].append(name)
    units = {}
    for name, *_ in rows:
        own = unit_of(name)
        if own:
            units[name] = own
            continue
        found = None
        if name in instances:
            seen = {name}
            frontier = [name]
            for _ in range(64):
                following = []
                for current in frontier:
                    master, pins = instances[current]
                    for pin, net in pins.items():
                        if pin not in OUTPUT_PINS:
                            continue
                        for reader in readers.get(net, []):
                            if reader in seen:
                                continue
                            seen.add(reader)
                            unit = unit_of(reader)
                            reader_master = instances[reader][0]
                            if unit and (SEQUENTIAL.match(reader_master) or not STANDARD_CELL.search(reader_master)):
                                found = unit
                                break
                            following.append(reader)
                        if found:
                            break
                    if found:
                        break
                if found or not following:
                    break
                frontier = following
        units[name] = found or "(no register reached)"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off output folder with report.json and power/")
    parser.add_argument("--limits", required=True, help="the level's limits, for the memories' macro_mw")
    parser.add_argument("--netlist", help="the final flat netlist, to charge unnamed cells to units")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=RUN",
                        help="a hardened block and the sign-off output folder of its own power check")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        run = Path(args.run)
        rows = read_instances(run / "power" / "instances.tsv")
        try:
            report = json.loads((run / "report.json").read_text())
            figures = report["figures"]
        except (OSError, ValueError, KeyError):
            raise InputError(f"{run}/report.json gives no figures") from None
        needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
        missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
        if missing:
            raise InputError(f"{run}/report.json lacks {', '.join(missing)}")
        limits = tomllib.loads(Path(args.limits).read_text())
        specified = (limits.get("power") or {}).get("macro_mw") or {}
        instances = read_netlist(args.netlist) if args.netlist else {}
        blocks = {}
        for entry in args.block:
            master, _, folder = entry.partition("=")
            try:
                blocks[master] = float(json.loads((Path(folder) / "report.json").read_text())["figures"]["power_mw"])
            except (OSError, ValueError, KeyError, TypeError):
                raise InputError(f"{folder}/report.json gives no power_mw for {master}") from None
    except (InputError, tomllib.TOMLDecodeError, OSError) as error:
        sys.exit(f"power_table: {error}")

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    estimate = 0.0
    for name, master, internal, switching, leakage, total in rows:
        if PHYSICAL.match(master):
            continue
        group = group_of(name, master)
        for index, value in enumerate((internal, switching, leakage, total)):
            groups[group][index] += value
        if master in specified:
            estimate += float(specified[master])
        if master in blocks:
            estimate += blocks[master]

    units = charge_units(rows, instances) if instances else {}
    for name, master, internal, switching, leakage, total in rows:
        if PHYSICAL.match(master):
            continue
        group = group_of(name, master)
        if group == "clock":
            key = "clock tree and gates"
        elif HOLD_BUFFER.match(name):
            key = "hold buffers"
        else:
            key = units.get(name) or unit_of(name) or "(unnamed)"
        entry = kinds[key]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
        if master in specified:
            entry[4] += float(specified[master])
        if master in blocks:
            entry[4] += blocks[master]

    # the sums against the check's own figures
    problems = []
    sums = {
        "clock_power_mw": groups["clock"][3],
        "sequential_power_mw": groups["sequential"][3],
        "combinational_power_mw": groups["combinational"][3],
        "macro_power_mw": groups["macro"][3] + estimate,
        "internal_power_mw": sum(values[0] for values in groups.values()),
        "switching_power_mw": sum(values[1] for values in groups.values()),
        "leakage_power_mw": sum(values[2] for values in groups.values()),
        "power_mw": sum(values[3] for values in groups.values()) + estimate,
    }
    for name, value in sums.items():
        if abs(value - figures[name]) > TOLERANCE_MW:
            problems.append(f"{name}: table {value:.3f}, check {figures[name]:.3f}")

    lines = [args.title, "~" * len(args.title), ""]
    lines += [f"From the power check of ``{report.get('name', run.name)}`` ({run}), written by scripts/power_table.py.",
              "All figures in mW at the check's corner, on its workload run.", ""]
    lines += [".. list-table:: By group", "   :header-rows: 1", "",
              "   * - group", "     - internal", "     - switching", "     - leakage", "     - total",
              "     - check's figure"]
    for group in ("clock", "sequential", "combinational", "macro"):
        internal, switching, leakage, total = groups[group]
        lines += [f"   * - {group}", f"     - {internal:.3f}", f"     - {switching:.3f}", f"     - {leakage:.3f}",
                  f"     - {total:.3f}", f"     - {figures[group + '_power_mw']:.3f}" if group != "macro" else
                  f"     - {figures['macro_power_mw']:.3f} with the estimates"]
    if estimate:
        label = "memory estimates (macro_mw)" if specified else "hardened blocks (their own checks)"
        lines += [f"   * - {label}", "     - ", "     - ", "     - ",
                  f"     - {estimate:.3f}", "     - "]
    lines += ["   * - all", f"     - {sums['internal_power_mw']:.3f}", f"     - {sums['switching_power_mw']:.3f}",
              f"     - {sums['leakage_power_mw']:.3f}", f"     - {sums['power_mw']:.3f}", f"     - {figures['power_mw']:.3f}", ""]
    lines += [".. list-table:: By unit (synthesized logic and repair buffers charged to the unit they feed; totals with the memory estimates)",
              "   :header-rows: 1", "", "   * - unit", "     - cells", "     - internal", "     - switching",
              "     - leakage", "     - total"]
    for key, (count, internal, switching, leakage, total) in sorted(kinds.items(), key=lambda item: -item[1][4]):
        lines += [f"   * - {key}", f"     - {count}", f"     - {internal:.3f}", f"     - {switching:.3f}",
                  f"     - {leakage:.3f}", f"     - {total:.3f}"]
    lines.append("")
    Path(args.out).write_text("\n".join(lines))
    if problems:
        sys.exit("power_table: the sums differ from the check's figures: " + "; ".join(problems))
    print(f"power_table: {args.out}, {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
