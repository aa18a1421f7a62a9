#!/usr/bin/env python3
"""Cause table of a level's inserted cells: stage and command, the net each stands on, and its slack at sign-off."""
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

from count_cells import FILLER, TAP, TIE, InputError, flatten, open_input, read_added, read_modules, table

# names that the netlist patches of releases 1.4 and 1.6 give their cells
ECO_PREFIXES = ("eco_", "repair_")

# The command of an inserted cell, by the name the layout tool gave it. Cells of an ECO's netlist
# patch carry synthesis names and count as the patch.
COMMANDS = [
    ("buffer_ports", re.compile(r"^(input|output)\d+$")),
    ("repair_design", re.compile(r"^(load_slew|max_length|wire)\d+$")),
    ("repair_timing setup", re.compile(r"^(rebuffer|split|clone|remap)\d+$")),
    ("hold repair", re.compile(r"^(hold)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload)[_\d]")),
    # the delay cells that hold a tree to a reference's latency (flow/clock_latency.tcl)
    ("clock tree", re.compile(r"^(\w+_clk_delay)\d+$")),
    ("scan enable tree", re.compile(r"^(scan_en_bound)\d+$")),
]
TIE_COPIES = "repair_design (tie copies)"
PATCH = "netlist patch"
COMMAND_ORDER = list(dict.fromkeys([COMMANDS[0][0], TIE_COPIES] + [command for command, _ in COMMANDS[1:]] + [PATCH]))

SLACK_BINS = [("< 20 ps", 20.0), ("20-60 ps", 60.0), ("60-150 ps", 150.0), (">= 150 ps", math.inf)]
NO_PATH = "no path"
WEST_INPUT = re.compile(r"^coef_")
# Scan enable paths are timed in the shift mode alone, so its pins and port count with the scan inputs.
SCAN_PORT = re.compile(r"^scan_(in|en)\b")
SCAN_PINS = ("SI", "SE")
UPPER_LAYERS = ("M6", "M7")
LOWER_LAYERS = ("M2", "M3", "M4", "M5")
# Any slack beyond this is the timer's mark of a pin that no constrained path crosses.
UNCONSTRAINED = 1e20


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    """Cells of one stage's database (names dump), by plain name."""
    names = set()
    with open_input(path, "stage dump") as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: unparsed line")
            names.add(plain(fields[0]))
    if not names:
        raise InputError(f"{path}: no cell")
    return names


class Layout:
    """The final database's dump: cells, signal pins, ports and routed lengths."""

    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(list)
        self.net_pins = defaultdict(list)
        self.lengths = {}
        with open_input(path, "final dump") as dump:
            for number, line in enumerate(dump, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "I" and len(fields) == 5:
                    self.cells[fields[1]] = {"master": fields[2], "type": fields[3], "area": float(fields[4])}
                elif kind == "P" and len(fields) == 5:
                    _, inst, pin, direction, net = fields
                    self.pins[inst].append((pin, direction, net))
                    self.net_pins[net].append((inst, pin, direction))
                elif kind == "B" and len(fields) == 4:
                    _, port, direction, net = fields
                    self.net_pins[net].append((None, port, direction))
                elif kind == "N" and len(fields) >= 3:
                    lengths = {}
                    for field in fields[3:]:
                        layer, _, value = field.partition("=")
                        lengths[layer] = float(value)
                    self.lengths[fields[1]] = lengths
                else:
                    raise InputError(f"{path}:{number}: unparsed line")
        if not self.cells or not self.lengths:
            raise InputError(f"{path}: no cells or no nets")
        missing = [net for net in self.net_pins if net not in self.lengths]
        if missing:
            raise InputError(f"{path}: {len(missing)} nets with pins have no length record, such as {missing[0]}")


def placed(cell):
    """A placed cell: no tile, tap, end cap or filler."""
    kind, master = cell["type"], cell["master"]
    if kind in ("BLOCK", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
        return False
    return not (FILLER.match(master) or TAP.match(master))


def origins(layout, synthesized, added):
    """Command and name prefix of each inserted cell (by its raw name); synthesis's own cells are left out."""
    inserted = {}
    prefixes = {}
    for name, cell in layout.cells.items():
        if not placed(cell):
            continue
        master = cell["master"]
        key = plain(name)
        leaf = key.rsplit("/", 1)[-1]
        command, prefix = next(((command, match.group(1)) for command, pattern in COMMANDS
                                for match in [pattern.match(leaf)] if match), (None, None))
        if key in added:
            inserted[name] = command or PATCH
        elif key in synthesized:
            continue
        elif TIE.match(master):
            inserted[name], prefix = TIE_COPIES, "tie"
        elif command:
            inserted[name] = command
        else:
            raise InputError(f"cell {key} ({master}) is not synthesized, not added by the ECO and not named by a command")
        prefixes[name] = prefix or "patch"
    return inserted, prefixes


def first_stages(inserted, stages, last_stage, added):
    """The stage that put each cell in: the first of the run of stages that holds it up to the final layout."""
    found = {}
    gaps = []
    for name in inserted:
        key = plain(name)
        if key in added:
            found[name] = last_stage
            continue
        stage = last_stage
        for stage_name, names in reversed(stages):
            if key not in names:
                break
            stage = stage_name
        # In an ECO every cell that the change list does not name comes from the start's final layout.
        if added and stage == last_stage:
            raise InputError(f"cell {key} is in neither the start's last stage nor the ECO's change list")
        start = [stage_name for stage_name, _ in stages].index(stage) if stage != last_stage else len(stages)
        if any(key in names for _, names in stages[:start]):
            gaps.append(key)
        found[name] = stage
    return found, gaps


class Trees:
    """Nets joined through the inserted buffers and inverters into the trees that stand for the original nets."""

    def __init__(self, layout, inserted):
        self.layout = layout
        self.through = {}
        for name, command in inserted.items():
            pins = layout.pins.get(name, [])
            inputs = [net for _, direction, net in pins if direction == "INPUT"]
            outputs = [net for _, direction, net in pins if direction == "OUTPUT"]
            if command != PATCH and len(inputs) == 1 and len(outputs) == 1:
                self.through[name] = (inputs[0], outputs[0])
        self.parent = {}
        for source, sink in self.through.values():
            self.join(source, sink)
        self.members = defaultdict(list)
        for net in layout.net_pins:
            self.members[self.find(net)].append(net)

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def ends(self, tree):
        """Original driver pins and load pins of a tree, (instance or None for a port, pin, net)."""
        drivers, loads = [], []
        for net in self.members[tree]:
            for inst, pin, direction in self.layout.net_pins[net]:
                if inst in self.through:
                    continue
                if inst is None:
                    (drivers if direction == "INPUT" else loads).append((None, pin, net))
                elif direction == "OUTPUT":
                    drivers.append((inst, pin, net))
                elif direction == "INPUT":
                    loads.append((inst, pin, net))
        return drivers, loads

    def downstream(self, net):
        """Load pins behind a net, through the inserted buffers and inverters."""
        found, queue, seen = [], [net], {net}
        while queue:
            current = queue.pop()
            for inst, pin, direction in self.layout.net_pins[current]:
                if inst in self.through and direction == "INPUT":
                    following = self.through[inst][1]
                    if following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif direction == ("OUTPUT" if inst is None else "INPUT"):
                    found.append((inst, pin))
        return found


def slack_bin(slack):
    if slack is None:
        return NO_PATH
    return next(label for label, bound in SLACK_BINS if slack < bound)


def read_slacks(path, names):
    slacks = {}
    with open_input(path, "slack dump") as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: unparsed line")
            name, pin, value = fields
            if value == "-":
                slacks[name] = (pin, None)
                continue
            try:
                slack = float(value)
            except ValueError:
                raise InputError(f"{path}:{number}: slack {value} is no number") from None
            slacks[name] = (pin, None if not math.isfinite(slack) or abs(slack) >= UNCONSTRAINED else slack)
    missing = [name for name in names if name not in slacks]
    if missing:
        raise InputError(f"{path}: no slack for {len(missing)} cells, such as {plain(missing[0])}")
    return slacks


def load_level(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise InputError(f"{args.netlist}: no module {args.top}")
    synthesized = flatten(modules, args.top, "/")
    units = {name for name, cell in modules[args.top].items() if cell in modules}
    added = frozenset(read_added(args.changes, "/")) if args.changes else frozenset()
    layout = Layout(args.final_dump)
    inserted, prefixes = origins(layout, synthesized, added)
    if not inserted:
        raise InputError(f"{args.final_dump}: no inserted cell")
    return layout, units, added, inserted, prefixes


def write_cells(args):
    inserted = load_level(args)[3]
    with open(args.out, "w") as out:
        for name in sorted(inserted):
            out.write(name + "\n")
    print(f"cause table: {len(inserted)} inserted cells listed in {args.out}")


def unit_of(layout, units, inst):
    if inst is None:
        return "port"
    key = plain(inst)
    if layout.cells[inst]["type"] == "BLOCK":
        return key
    if "/" not in key:
        return "top"
    head = key.split("/", 1)[0]
    # An ECO names the cells of its patch after the unit whose cone they serve.
    for prefix in ECO_PREFIXES:
        if head.startswith(prefix) and head[len(prefix):] in units:
            return head[len(prefix):]
    return head


def net_class(driver_unit, load_units, tiles, clock, constant):
    if clock:
        return "clock nets"
    if constant:
        return "constant nets"
    if not load_units:
        return "without loads"
    together = {driver_unit} | set(load_units)
    if "port" in together:
        return "port nets"
    if len(together) == 1:
        return f"inside {driver_unit}" if driver_unit != "top" else "inside the top level"
    inside_tiles = together & tiles
    if inside_tiles and together - tiles:
        return "between strips and tiles"
    if inside_tiles:
        return "between tiles"
    return "between units"


def layer_key(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def build_rows(args):
    layout, units, added, inserted, prefixes = load_level(args)
    stages = []
    for entry in args.stage:
        stage_name, _, path = entry.partition("=")
        if not path:
            raise InputError(f"--stage {entry} is not NAME=DUMP")
        stages.append((stage_name, read_names(path)))
    stage_of, gaps = first_stages(inserted, stages, args.last_stage, added)
    slacks = read_slacks(args.slack, inserted)
    trees = Trees(layout, inserted)
    tiles = {plain(name) for name, cell in layout.cells.items() if cell["type"] == "BLOCK"}
    layers = sorted({layer for lengths in layout.lengths.values() for layer in lengths}, key=layer_key)

    # the tree of each cell: the one its output net belongs to
    tree_of = {}
    for name in inserted:
        outputs = [net for _, direction, net in layout.pins.get(name, []) if direction == "OUTPUT"]
        tree_of[name] = trees.find(outputs[0]) if outputs else None
    cells_on = defaultdict(list)
    for name, tree in tree_of.items():
        cells_on[tree].append(name)

    summaries = {}
    for tree, names in cells_on.items():
        if tree is None:
            continue
        drivers, loads = trees.ends(tree)
        driver = drivers[0] if len(drivers) == 1 else None
        driver_unit = unit_of(layout, units, driver[0]) if driver else "none"
        load_units = sorted({unit_of(layout, units, inst) for inst, _, _ in loads})
        lengths = Counter()
        for net in trees.members[tree]:
            lengths.update(layout.lengths[net])
        clock = any(inserted[name] == "clock tree" for name in names)
        constant = bool(driver and driver[0] is not None and TIE.match(layout.cells[driver[0]]["master"]))
        if driver is None:
            label = "-"
        else:
            label = f"port {driver[1]}" if driver[0] is None else f"{plain(driver[0])}/{driver[1]}"
        summaries[tree] = {
            "driver": label,
            "driver_port": driver[1] if driver and driver[0] is None else "",
            "net": driver[2] if driver else min(trees.members[tree]),
            "drivers": len(drivers),
            "driver_unit": driver_unit,
            "loads": len(loads),
            "load_units": load_units,
            "class": net_class(driver_unit, load_units, tiles, clock, constant),
            "nets": len(trees.members[tree]),
            "cells": len(names),
            "lengths": lengths,
        }

    rows = []
    for name in sorted(inserted, key=plain):
        cell = layout.cells[name]
        command = inserted[name]
        summary = summaries.get(tree_of[name])
        hold_mode = west = "-"
        if command == "hold repair" and summary:
            output = next(net for _, direction, net in layout.pins[name] if direction == "OUTPUT")
            sinks = trees.downstream(output)
            shift = any(inst is not None and pin in SCAN_PINS for inst, pin in sinks) \
                or bool(SCAN_PORT.match(summary["driver_port"]))
            hold_mode = "shift" if shift else "func"
            west = "yes" if WEST_INPUT.match(summary["driver_port"]) else "no"
        pin, slack = slacks[name]
        lengths = summary["lengths"] if summary else Counter()
        rows.append({
            "cell": plain(name),
            "master": cell["master"],
            "area_um2": cell["area"],
            "cell_unit": unit_of(layout, units, name),
            "stage": stage_of[name],
            "command": command,
            "prefix": prefixes[name],
            "hold_mode": hold_mode,
            "west_input": west,
            "driver": summary["driver"] if summary else "-",
            "driver_unit": summary["driver_unit"] if summary else "-",
            "loads": summary["loads"] if summary else 0,
            "load_units": ",".join(summary["load_units"]) if summary else "-",
            "net_class": summary["class"] if summary else "no output net",
            "net": plain(summary["net"]) if summary else "-",
            "tree_nets": summary["nets"] if summary else 0,
            "tree_cells": summary["cells"] if summary else 0,
            "length_um": sum(lengths.values()),
            **{layer: lengths.get(layer, 0.0) for layer in layers},
            "output_pin": pin,
            "slack_ps": "-" if slack is None else f"{slack:.1f}",
            "slack_bin": slack_bin(slack),
        })
    trees_without_driver = sum(1 for summary in summaries.values() if summary["drivers"] != 1)
    return rows, layers, [name for name, _ in stages] + [args.last_stage], gaps, trees_without_driver, layout


def area_table(header, groups, order=None):
    keys = order if order is not None else sorted(groups, key=lambda key: (-len(groups[key]), key))
    lines = []
    for key in keys:
        members = groups.get(key, [])
        if members:
            lines.append([*((key,) if isinstance(key, str) else key), len(members),
                          f"{sum(row['area_um2'] for row in members):.2f}"])
    total = [row for members in groups.values() for row in members]
    width = len(header) - 2
    lines.append(["total"] + [""] * (width - 1) + [len(total), f"{sum(row['area_um2'] for row in total):.2f}"])
    return table(header, lines)


def write_table(args):
    rows, layers, stage_order, gaps, trees_without_driver, layout = build_rows(args)
    with open(args.tsv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})

    count = sum(1 for cell in layout.cells.values() if placed(cell))
    text = (f"Inserted cells of {args.layout}: {len(rows)} of {count} placed cells,"
            f" {sum(row['area_um2'] for row in rows):.2f} um2\n\n")

    # by stage and command
    groups = defaultdict(list)
    for row in rows:
        groups[(row["stage"], row["command"], row["prefix"])].append(row)
    order = [(stage, command, prefix) for stage in stage_order for command in COMMAND_ORDER
             for prefix in sorted({key[2] for key in groups})]
    text += "By stage and command\n\n" + area_table(["stage", "command", "prefix", "cells", "um2"], groups, order) + "\n"

    # hold buffers by stage and mode
    holds = [row for row in rows if row["command"] == "hold repair"]
    groups = defaultdict(list)
    for row in holds:
        groups[(row["stage"], row["hold_mode"], "west input" if row["west_input"] == "yes" else "other")].append(row)
    order = [(stage, mode, place) for stage in stage_order for mode in ("shift", "func")
             for place in ("west input", "other")]
    text += ("Hold buffers by stage and mode (shift: the chain ends at a scan input or enable,"
             " or starts at a scan port)\n\n")
    text += area_table(["stage", "mode", "net", "cells", "um2"], groups, order)
    west = Counter(row["driver"] for row in holds if row["west_input"] == "yes")
    spread = Counter(west.values())
    text += (f"west input ports (coef_*) with hold buffers: {len(west)}; buffers per port: "
             + (", ".join(f"{count} on {ports}" for count, ports in sorted(spread.items())) or "none") + "\n\n")

    # by net class
    groups = defaultdict(list)
    for row in rows:
        groups[row["net_class"]].append(row)
    text += "By net class (trees through inserted buffers, from the original driver to the original loads)\n\n"
    text += area_table(["net class", "cells", "um2"], groups) + "\n"

    # by slack bin
    groups = defaultdict(list)
    for row in rows:
        groups[row["slack_bin"]].append(row)
    text += f"By worst setup slack through the cell's output ({args.label})\n\n"
    text += area_table(["slack", "cells", "um2"], groups, [label for label, _ in SLACK_BINS] + [NO_PATH]) + "\n"

    # per net group: the top level's long nets first
    trees = defaultdict(dict)
    for row in rows:
        trees[row["net_class"]][row["net"]] = row
    lines = []
    for group in sorted(trees, key=lambda group: (not group.startswith("between"), group)):
        members = [row for row in rows if row["net_class"] == group]
        tree_rows = trees[group].values()
        total = sum(row["length_um"] for row in tree_rows)
        upper = sum(row.get(layer, 0.0) for row in tree_rows for layer in UPPER_LAYERS)
        lower = sum(row.get(layer, 0.0) for row in tree_rows for layer in LOWER_LAYERS)
        shares = [f"{100 * part / total:.1f}" if total else "-" for part in (upper, lower)]
        lines.append([group, len(tree_rows), len(members), f"{sum(row['area_um2'] for row in members):.2f}",
                      f"{total:.1f}", *shares])
    text += "Per net group: buffered trees, their cells and their routed length\n\n"
    text += table(["net group", "trees", "cells", "um2", "length um", "M6-M7 %", "M2-M5 %"], lines) + "\n"

    text += f"routed layers: {', '.join(layers)}; rows: {args.tsv}\n"
    if trees_without_driver:
        text += f"trees without exactly one original driver: {trees_without_driver}\n"
    if gaps:
        text += (f"cells named as one that an earlier stage held and a later one dropped: {len(gaps)},"
                 f" such as {gaps[0]}\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("cells", "table"):
        command = commands.add_parser(name)
        command.add_argument("--final-dump", required=True, help="the final database's dump (DUMP=final)")
        command.add_argument("--netlist", required=True, help="the synthesized netlist whose names the layout carries")
        command.add_argument("--top", required=True)
        command.add_argument("--changes", help="an ECO's layout change list ('cell added NAME')")
        if name == "cells":
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--stage", action="append", default=[], metavar="NAME=DUMP",
                                 help="each stage's names dump, in flow order")
            command.add_argument("--last-stage", required=True, help="the final database's stage (ECO or final)")
            command.add_argument("--slack", required=True)
            command.add_argument("--label", default="SS, func mode, extracted wires")
            command.add_argument("--layout", required=True, help="the final database's name for the title")
            command.add_argument("--tsv", required=True)
    args = parser.parse_args()
    try:
        if args.command == "cells":
            write_cells(args)
        else:
            if not args.stage:
                raise InputError("no --stage")
            write_table(args)
    except InputError as error:
        print(f"cause_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
