#!/usr/bin/env python3
"""Cells of the routed tile and top by what put them there, and the top's synthesized cells by unit."""
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Prefixes that the layout tool gives the cells it inserts. A cell whose name is in the
# synthesized netlist is logic whatever its name, so these are tried only on the others.
INSERTED = [
    ("clock", re.compile(r"^clkbuf_")),
    # the delay cell that holds a clock's insertion to a reference's (flow/clock_latency.tcl)
    ("clock", re.compile(r"^\w+_clk_delay\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("ports", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^(rebuffer|remap|load_slew|max_length|wire|split|clone)\d+$")),
    # the buffers of the placement's bound on the scan enable tree (flow/scan.tcl)
    ("repair", re.compile(r"^scan_en_bound\d+$")),
]
FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE")
BUFFER = re.compile(r"^BUF")
MEMORY = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
HOLD_OUTPUT, HOLD_INPUT = "Y", "A"
SCAN_PINS = ("SI", "SE")

CATEGORIES = [
    ("logic", "logic cells from synthesis"),
    ("clock", "clock tree cells"),
    ("hold", "hold buffers"),
    ("repair", "timing repair cells (setup and design repair)"),
    ("ports", "port buffers"),
    ("taps", "taps and end caps"),
    ("memories", "memories"),
    ("eco", "cells added by an ECO (patch and repair)"),
]
PLACED = ("logic", "clock", "hold", "repair", "ports", "eco")

# top-level cells outside the kept units
RESET_STAGE = re.compile(r"^u_\w+_reset\.")
STATUS_WIRE = re.compile(r"^st_\w+\[\d+\]")

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "reg", "assign"}


class InputError(Exception):
    pass


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"no {what} {path} ({error.strerror})") from None


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    """Leaf and hierarchical instances of each module of a synthesized netlist."""
    modules = {}
    current = None
    with open_input(path, "netlist") as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = modules.setdefault(line.split()[1].split("(")[0], {})
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in NOT_INSTANCES:
                    current[unescape(match.group(2))] = match.group(1)
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def flatten(modules, module, divider, prefix=""):
    """Leaf cells of a module under the names that the layout gives them."""
    cells = {}
    for name, cell in modules[module].items():
        if cell in modules:
            cells.update(flatten(modules, cell, divider, f"{prefix}{name}{divider}"))
        else:
            cells[prefix + name] = cell
    return cells


def read_def(path):
    """Components and signal connections of a DEF; names without DEF escapes."""
    divider = "/"
    components = {}
    nets = []
    section = None
    expected = {}
    net = None
    collecting = False
    with open_input(path, "DEF") as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIVIDERCHAR":
                    divider = words[1].strip('"')
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    collecting = True
                    line = line.split("-", 1)[1]
                if collecting:
                    head = re.split(r"\s\+\s|;", line)[0]
                    net.extend((inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head))
                    if head != line:
                        collecting = False
    if "COMPONENTS" not in expected or len(components) != expected["COMPONENTS"]:
        raise InputError(f"{path}: read {len(components)} components, the header says {expected.get('COMPONENTS')}")
    if "NETS" not in expected or len(nets) != expected["NETS"]:
        raise InputError(f"{path}: read {len(nets)} nets, the header says {expected.get('NETS')}")
    return divider, components, nets


def classify(components, synthesized, divider, blocks, added=frozenset()):
    kinds = {}
    for name, cell in components.items():
        leaf = name.rsplit(divider, 1)[-1]
        if name in added:
            kind = "eco"
        elif FILLER.match(cell):
            kind = "fillers"
        elif TAP.match(cell):
            kind = "taps"
        elif MEMORY.match(cell):
            kind = "memories"
        elif cell in blocks:
            kind = "blocks"
        elif name in synthesized:
            kind = "logic"
        elif TIE.match(cell):
            # the placer's copies of a synthesized tie cell, one for each load
            kind = "logic"
        else:
            kind = next((kind for kind, pattern in INSERTED if pattern.match(leaf)), None)
            if kind is None:
                raise InputError(f"instance {name} ({cell}) has no known origin")
        kinds[name] = kind
    return kinds


def hold_ends(kinds, nets, targets):
    """Hold buffers by where their chain ends: memory or tile inputs, scan inputs, other logic."""
    loads = {}
    for net in nets:
        driver = next((inst for inst, pin in net if kinds.get(inst) == "hold" and pin == HOLD_OUTPUT), None)
        if driver is not None:
            loads[driver] = [(inst, pin) for inst, pin in net if inst != driver]

    def ends(buffer, seen):
        found = set()
        for inst, pin in loads.get(buffer, []):
            if kinds.get(inst) == "hold" and pin == HOLD_INPUT and inst not in seen:
                seen.add(inst)
                found |= ends(inst, seen)
            elif kinds.get(inst) in targets:
                found.add("macro")
            elif kinds.get(inst) == "logic" and pin in SCAN_PINS:
                found.add("scan")
            elif kinds.get(inst) == "logic":
                found.add("logic")
            else:
                found.add("other")
        return found

    places = Counter()
    pins = set()
    for buffer, sinks in loads.items():
        found = ends(buffer, {buffer})
        place = next((place for place in ("macro", "logic", "scan", "other") if place in found), "other")
        places[place] += 1
        pins.update((inst, pin) for inst, pin in sinks if kinds.get(inst) in targets)
    return places, pins


def read_added(paths, divider):
    """Cells that a level's ECOs added, from their layout change lists ('cell added NAME'), joined by commas."""
    added = set()
    for path in paths.split(","):
        before = len(added)
        with open_input(path, "ECO change list") as changes:
            for line in changes:
                words = line.split()
                if words[:2] == ["cell", "added"]:
                    added.add(words[2].replace("\\", "").replace("/", divider))
        if len(added) == before:
            raise InputError(f"{path}: no added cell")
    return added


def count_level(def_path, netlist_path, top_module, blocks, start_netlist=None, eco_changes=None):
    modules = read_modules(netlist_path)
    if top_module not in modules:
        raise InputError(f"{netlist_path}: no module {top_module}")
    divider, components, nets = read_def(def_path)
    synthesized = flatten(modules, top_module, divider)
    # After an ECO the released cells carry the names of the start's synthesis, and the ECO's own are listed.
    origin = synthesized
    added = frozenset()
    if start_netlist:
        start_modules = read_modules(start_netlist)
        origin = flatten(start_modules, top_module, divider)
        added = frozenset(read_added(eco_changes, divider))
    kinds = classify(components, origin, divider, blocks, added)
    counts = Counter(kinds.values())
    removed = sum(1 for name, cell in origin.items() if name not in components)
    return {
        "modules": modules, "divider": divider, "components": components, "nets": nets,
        "synthesized": synthesized, "kinds": kinds, "counts": counts, "removed": removed,
    }


def synthesis_figures(synthesized, blocks):
    leaves = [cell for cell in synthesized.values() if not MEMORY.match(cell) and cell not in blocks]
    logic = [cell for cell in leaves if not BUFFER.match(cell) and not TIE.match(cell)]
    return len(leaves), len(logic)


def units_at_synthesis(modules, top_module, blocks):
    """Leaf cells and registers of each kept unit, and the top's own cells by kind."""
    rows = []
    own = Counter()
    own_registers = 0
    for name, cell in modules[top_module].items():
        if cell in modules:
            leaves = flatten(modules, cell, "/").values()
            rows.append((name, cell, len(leaves), sum(1 for leaf in leaves if REGISTER.match(leaf))))
            continue
        if MEMORY.match(cell) or cell in blocks:
            continue
        own_registers += bool(REGISTER.match(cell))
        if RESET_STAGE.match(name):
            own["reset stages"] += 1
        elif STATUS_WIRE.match(name):
            own["status wire registers"] += 1
        else:
            own["other cells"] += 1
    return rows, own, own_registers


def units_routed(level):
    per_unit = defaultdict(Counter)
    divider = level["divider"]
    for name, kind in level["kinds"].items():
        if kind in PLACED:
            unit = name.split(divider, 1)[0] if divider in name else ""
            per_unit[unit][kind] += 1
    return per_unit


def check(condition, message, faults):
    if not condition:
        faults.append(message)


def run_instances(runs_path, run):
    with open_input(runs_path, "run table") as table:
        for row in csv.DictReader(table):
            if row["run"] == run:
                return int(row["instances"])
    raise InputError(f"{runs_path}: no run {run}")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-name", required=True)
    parser.add_argument("--top-name", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--runs", required=True, help="run table, whose instances column names the final DEFs")
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--start-netlists", nargs=2, metavar=("TILE", "TOP"),
                        help="after an ECO: the start's synthesized netlists, whose names the released cells carry")
    parser.add_argument("--eco-changes", nargs=2, metavar=("TILE", "TOP"), help="after an ECO: its layout change lists, a level's lists joined by commas")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.start_netlists) != bool(args.eco_changes):
        parser.error("--start-netlists and --eco-changes go together")
    starts = args.start_netlists or (None, None)
    changes = args.eco_changes or (None, None)

    try:
        tile = count_level(args.tile_def, args.tile_netlist, args.tile_name, set(), starts[0], changes[0])
        top = count_level(args.top_def, args.top_netlist, args.top_name, {args.tile_name}, starts[1], changes[1])
        reports = {}
        for level, path in (("tile", args.tile_report), ("top", args.top_report)):
            with open_input(path, "sign-off report") as report:
                reports[level] = json.load(report)["figures"]
        tile_instances = run_instances(args.runs, args.tile_run)
        top_instances = run_instances(args.runs, args.top_run)
    except (InputError, KeyError, ValueError) as error:
        print(f"count_cells: {error}", file=sys.stderr)
        return 1

    # the counts against the sign-off figures and the run table
    faults = []
    for level, counts in (("tile", tile), ("top", top)):
        figures = reports[level]
        placed = sum(counts["counts"][kind] for kind in PLACED)
        synth, logic = synthesis_figures(counts["synthesized"], {args.tile_name})
        for figure, value in (("placed_cells", placed), ("synth_cells", synth), ("logic_cells", logic)):
            check(value == figures.get(figure),
                  f"{level}: {value} counted, sign-off {figure} is {figures.get(figure)}", faults)
        counts["synth"], counts["logic_cells"] = synth, logic
    for path, counts, run, instances in ((args.tile_def, tile, args.tile_run, tile_instances),
                                         (args.top_def, top, args.top_run, top_instances)):
        check(len(counts["components"]) == instances,
              f"{path} has {len(counts['components'])} instances, run {run} {instances}", faults)
    all_levels = args.tiles * tile["logic_cells"] + top["logic_cells"]
    check(all_levels == reports["top"].get("all_levels_cells"),
          f"{all_levels} logic cells over all levels, sign-off has {reports['top'].get('all_levels_cells')}", faults)
    check(top["counts"]["blocks"] == args.tiles,
          f"{top['counts']['blocks']} tiles placed at the top, {args.tiles} expected", faults)
    if faults:
        for fault in faults:
            print(f"count_cells: {fault}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # cells by origin
    rows = []
    for kind, label in CATEGORIES:
        each, own = tile["counts"][kind], top["counts"][kind]
        rows.append([label, each, own, args.tiles * each + own])
    total = [sum(row[i] for row in rows) for i in (1, 2, 3)]
    rows.append(["total, fillers left out", *total])
    rows.append(["fillers", tile["counts"]["fillers"], top["counts"]["fillers"],
                 args.tiles * tile["counts"]["fillers"] + top["counts"]["fillers"]])
    text = f"Cells of the final layouts {args.tile_run} and {args.top_run}, tiles not counted at the top\n\n"
    text += table(["category", "tile", "top", f"{args.tiles} tiles and top"], rows)
    text += f"\nsynthesized cells not in the layout: tile {tile['removed']}, top {top['removed']}\n"
    text += (f"placed cells (sign-off placed_cells): tile {sum(tile['counts'][k] for k in PLACED)},"
             f" top {sum(top['counts'][k] for k in PLACED)}\n")
    text += f"logic cells over all levels (sign-off all_levels_cells): {all_levels}\n"
    (out / "cells.txt").write_text(text)
    print(text)

    # where the hold buffers stand
    hold_rows = []
    for level, counts, targets in (("tile", tile, {"memories"}), ("top", top, {"blocks"})):
        places, pins = hold_ends(counts["kinds"], counts["nets"], targets)
        check(sum(places.values()) == counts["counts"]["hold"], f"{level}: hold buffers without a load", faults)
        hold_rows.append([level, counts["counts"]["hold"], places["macro"], len(pins), places["scan"],
                          places["logic"], places["other"]])
    hold_text = (f"Hold buffers of {args.tile_run} and {args.top_run} by where their chain ends (a memory input in the"
                 " tile, a tile input at the top; a scan input or scan enable; any other logic input)\n\n")
    hold_text += table(["level", "hold buffers", "memory or tile", "pins", "scan", "logic", "other"], hold_rows)
    (out / "hold.txt").write_text(hold_text)
    print(hold_text)

    # the top by unit
    units, own, own_registers = units_at_synthesis(top["modules"], args.top_name, {args.tile_name})
    routed = units_routed(top)
    unit_rows = []
    for name, module, cells, registers in sorted(units, key=lambda row: -row[2]):
        placed = routed.get(name, Counter())
        unit_rows.append([name, module, cells, registers, placed["logic"], placed["repair"] + placed["ports"],
                          placed["hold"], placed["clock"], sum(placed.values())])
    outside = routed.get("", Counter())
    unit_rows.append(["top level", args.top_name, sum(own.values()), own_registers, outside["logic"],
                      outside["repair"] + outside["ports"], outside["hold"], outside["clock"], sum(outside.values())])
    # An ECO names its cells after the cone they serve, so they stand outside the units' names.
    unit_names = {row[0] for row in units}
    others = Counter()
    for name, placed in routed.items():
        if name and name not in unit_names:
            others.update(placed)
    if others:
        unit_rows.append(["other names (an ECO's cells)", "", 0, 0, others["logic"], others["repair"] + others["ports"],
                          others["hold"], others["clock"], sum(others.values())])
    sums = ["total", ""] + [sum(row[i] for row in unit_rows) for i in range(2, 9)]
    unit_rows.append(sums)
    for column, what, expected in ((2, "synthesized cells", top["synth"]),
                                   (3, "registers", reports["top"].get("registers")),
                                   (8, "placed cells", reports["top"].get("placed_cells"))):
        check(sums[column] == expected, f"units add up to {sums[column]} {what}, not {expected}", faults)
    unit_text = f"Cells of the top by unit: synthesis ({args.top_netlist}) and the final layout {args.top_run}\n\n"
    unit_text += table(["unit", "module", "synthesis", "registers", "logic placed", "repair and port", "hold", "clock",
                        "placed"], unit_rows)
    unit_text += ("\ntop level's own cells at synthesis: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(own.items())) + "\n")
    (out / "units.txt").write_text(unit_text)
    print(unit_text)
    if faults:
        for fault in faults:
            print(f"count_cells: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
