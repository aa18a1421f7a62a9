#!/usr/bin/env python3
"""Repair and hold buffers on the nets from the configuration unit's registers to their consumers."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNIT = "u_config"
STRIP_UNITS = [("u_distributor", "distributor"), ("u_allocator", "allocator"), ("u_header_builder", "header builder")]
OTHER = "other"

# name prefixes of the cells that the layout adds, as in scripts/count_cells.py
INSERTED = [
    ("clock", re.compile(r"^clkbuf_")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|wire|split|clone)\d+$")),
    ("repair", re.compile(r"^scan_en_bound\d+$")),
]
# Restructuring gates carry a repair name but are logic with several inputs, so they are
# followed or ended on like the synthesized logic of their unit.
REMAP = re.compile(r"^remap\d+$")

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER_CELL = re.compile(r"^(BUF|INV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SCAN_PINS = {"SI", "SE"}
SCAN_PORT = re.compile(r"^scan_")
UNIT_PREFIX = re.compile(r"^([A-Za-z_]\w*)[/.]")

# fields of a configuration set, from the register map of ft_config
FIELDS = [("budget", 0, 128), ("mb", 128, 248), ("weight", 248, 440), ("tile enable", 440, None)]
SET_BIT = re.compile(r"^set_q\[(\d+)\]\[(\d+)\]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SUPPLY = re.compile(r"\+\s*USE\s+(POWER|GROUND)\b")
PORT = "PIN"


class InputError(Exception):
    pass


def read_def(path):
    """Placed components, port directions and signal connections of a DEF, names without escapes."""
    design = {"divider": "/", "scale": None, "components": {}, "ports": {}, "nets": [], "supplies": []}
    expected = {}
    section = None
    statement = ""
    try:
        layout = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})") from None
    with layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIVIDERCHAR":
                    design["divider"] = words[1].strip('"')
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        design["scale"] = int(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: bad UNITS line") from None
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    try:
                        expected[section] = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: bad {section} header") from None
                continue
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise InputError(f"{path}:{number}: {line.strip()} inside {section}")
                section = None
                continue

            if section == "NETS":
                # only the connection list before the first '+' or ';' is read, routing is skipped
                if words[0] == "-":
                    statement = line.split("-", 1)[1]
                    design["nets"].append([])
                    design["supplies"].append(False)
                else:
                    statement = line if statement is not None else None
                if SUPPLY.search(line):
                    design["supplies"][-1] = True
                if statement is None:
                    continue
                head = re.split(r"\s\+\s|;", statement)[0]
                design["nets"][-1].extend((inst.replace("\\", ""), pin.replace("\\", ""))
                                          for inst, pin in CONNECTION.findall(head))
                statement = "" if head == statement else None
                continue

            statement = statement + " " + line if words[0] != "-" else line
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-" or len(fields) < 3:
                raise InputError(f"{path}:{number}: cannot parse {section} entry")
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                place = None
                for index, word in enumerate(fields):
                    if word in ("PLACED", "FIXED"):
                        try:
                            place = (int(fields[index + 2]), int(fields[index + 3]))
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: bad location of {name}") from None
                design["components"][name] = (fields[2], place)
            elif section == "PINS":
                direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else None
                design["ports"][name] = direction

    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if design["scale"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for section, items in (("COMPONENTS", design["components"]), ("PINS", design["ports"]), ("NETS", design["nets"])):
        if section not in expected or len(items) != expected[section]:
            raise InputError(f"{path}: read {len(items)} {section.lower()}, the header says {expected.get(section)}")
    return design


class Layout:
    def __init__(self, design):
        self.components = design["components"]
        self.ports = design["ports"]
        # supply nets, which a placed DEF may list among the signal nets, are left empty
        self.nets = [[] if supply else net for net, supply in zip(design["nets"], design["supplies"])]
        self.divider = design["divider"]
        self.scale = design["scale"]
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.pin_net = {}
        for index, net in enumerate(self.nets):
            for inst, pin in net:
                if inst == PORT:
                    continue
                if inst not in self.components:
                    raise InputError(f"net {index} names {inst}, which is no component")
                self.pin_net[inst, pin] = index
                if self.is_output(inst, pin):
                    self.outputs[inst].append((pin, index))
                else:
                    self.inputs[inst].append(pin)

    def leaf(self, name):
        return name.rsplit(self.divider, 1)[-1]

    def is_output(self, inst, pin):
        if inst == PORT:
            return self.ports.get(pin) == "INPUT"
        return STANDARD_CELL.search(self.components[inst][0]) is not None and pin in OUTPUT_PINS

    def kind(self, inst):
        """Origin of a cell: a kind of INSERTED, remap, block or logic."""
        cell = self.components[inst][0]
        if not STANDARD_CELL.search(cell):
            return "block"
        leaf = self.leaf(inst)
        if REMAP.match(leaf):
            return "remap"
        return next((kind for kind, pattern in INSERTED if pattern.match(leaf)), "logic")

    def unit(self, inst):
        if inst == PORT:
            return "top ports"
        if self.kind(inst) == "block":
            return "tiles"
        match = UNIT_PREFIX.match(inst)
        return match.group(1) if match else "top level"

    def driver(self, index):
        drivers = [(inst, pin) for inst, pin in self.nets[index] if self.is_output(inst, pin)]
        if len(drivers) > 1:
            raise InputError(f"net {index} has several drivers: {drivers}")
        if drivers:
            return drivers[0]
        blocks = [(inst, pin) for inst, pin in self.nets[index] if inst != PORT and self.kind(inst) == "block"]
        if len(blocks) == 1:
            return blocks[0]
        raise InputError(f"net {index} has no driver that can be told: {self.nets[index][:4]}")

    def place(self, inst):
        where = self.components[inst][1]
        if where is None:
            raise InputError(f"{inst} is not placed")
        return where[0] / self.scale, where[1] / self.scale


def register_label(layout, inst):
    return inst.split(layout.divider, 1)[1] if layout.divider in inst else inst


def is_scan(inst, pin):
    return pin in SCAN_PINS or (inst == PORT and SCAN_PORT.match(pin) is not None)


def far_unit(unit):
    return dict(STRIP_UNITS).get(unit)


class Trees:
    """The net trees of the unit's registers, through buffers and the unit's own logic."""

    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    def followed(self, inst):
        kind = self.layout.kind(inst)
        if kind in ("hold", "repair", "port", "clock"):
            return "buffer"
        if kind in ("logic", "remap") and self.layout.unit(inst) == UNIT \
                and not REGISTER.match(self.layout.components[inst][0]):
            return "logic"
        return None

    def loads(self, inst):
        """Pins driven by a cell's outputs; a cell that drives nothing cannot be followed."""
        outputs = self.layout.outputs.get(inst)
        if not outputs:
            raise InputError(f"{inst} ({self.layout.components[inst][0]}) drives no net, its tree cannot be followed")
        kind = self.followed(inst)
        if kind == "buffer":
            cell = self.layout.components[inst][0]
            if not BUFFER_CELL.match(cell) or [pin for pin, _ in outputs] != ["Y"]:
                raise InputError(f"inserted cell {inst} ({cell}) is not a buffer with one output Y")
        found = []
        for pin, index in outputs:
            for load, load_pin in self.layout.nets[index]:
                if (load, load_pin) == (inst, pin):
                    continue
                if self.layout.is_output(load, load_pin):
                    raise InputError(f"net {index} of {inst} has a second driver {load} {load_pin}")
                found.append((load, load_pin))
        return found

    def destination(self, inst, pin):
        if is_scan(inst, pin):
            return "scan"
        return self.layout.unit(inst)

    def downstream(self, inst, path=()):
        """Destinations (units, or scan) that a followed cell reaches."""
        if inst in self.memo:
            return self.memo[inst]
        if inst in path:
            raise InputError(f"loop through {inst}, its tree cannot be followed")
        reached = set()
        for load, pin in self.loads(inst):
            if load != PORT and self.followed(load):
                if self.followed(load) == "buffer" and pin != "A":
                    raise InputError(f"buffer {load} is driven on pin {pin}, not A")
                reached |= self.downstream(load, path + (inst,))
            else:
                reached.add(self.destination(load, pin))
        self.memo[inst] = frozenset(reached)
        return self.memo[inst]

    def walk(self, register):
        """Buffers, logic and end pins of one register's tree; buffers tagged by whether logic came first."""
        buffers, logic, ends = {}, set(), []
        stack = [(register, False)]
        seen = {register}
        while stack:
            inst, behind_logic = stack.pop()
            for load, pin in self.loads(inst):
                kind = None if load == PORT else self.followed(load)
                if kind is None:
                    ends.append((load, pin))
                    continue
                if load in seen:
                    continue
                seen.add(load)
                if kind == "buffer":
                    buffers[load] = behind_logic
                    stack.append((load, behind_logic))
                else:
                    logic.add(load)
                    stack.append((load, True))
        return buffers, logic, ends


def centroid(points):
    points = list(points)
    if not points:
        return None
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def box(points):
    points = list(points)
    return min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows) + "\n"


def point(where):
    return "-" if where is None else f"({where[0]:.1f}, {where[1]:.1f})"


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(a) if a == b else f"{a}:{b}" for a, b in spans)


def field(bit, width):
    for name, low, high in FIELDS:
        if low <= bit < (width if high is None else high):
            return name
    raise InputError(f"set bit {bit} lies outside the set width {width}")


def strip_of(destinations):
    """The strip unit that a buffer or register leads to, or other, or several."""
    strips = sorted({far_unit(d) for d in destinations if far_unit(d)})
    if len(strips) > 1:
        return "several"
    return strips[0] if strips else OTHER


def analyse(path):
    layout = Layout(read_def(path))
    trees = Trees(layout)

    registers = sorted(inst for inst, (cell, _) in layout.components.items()
                       if layout.unit(inst) == UNIT and REGISTER.match(cell))
    if not registers:
        raise InputError(f"{path}: no register of {UNIT}")

    # each register's tree
    per_register = {}
    buffers = {}
    for register in registers:
        found, logic, ends = trees.walk(register)
        destinations = trees.downstream(register)
        per_register[register] = {"buffers": found, "logic": logic, "ends": ends, "destinations": destinations}
        for buffer, behind_logic in found.items():
            buffers[buffer] = buffers.get(buffer, True) and behind_logic

    # set registers by field
    set_bits = {}
    for register in registers:
        match = SET_BIT.match(register_label(layout, register))
        if match:
            set_bits[register] = (int(match.group(1)), int(match.group(2)))
    width = max((bit for _, bit in set_bits.values()), default=-1) + 1
    if width <= FIELDS[-1][1]:
        raise InputError(f"{path}: the {UNIT} sets are {width} bits wide, the tile enables start at bit {FIELDS[-1][1]}")

    def group(register):
        if register in set_bits:
            return f"set_q[{set_bits[register][0]}] {field(set_bits[register][1], width)}"
        label = register_label(layout, register)
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*", "", label))

    return {"layout": layout, "trees": trees, "registers": registers, "per_register": per_register,
            "buffers": buffers, "set_bits": set_bits, "width": width, "group": group}


def span(points):
    return "({:.1f}, {:.1f})-({:.1f}, {:.1f})".format(*box(points))


def report(path, result):
    layout, trees = result["layout"], result["trees"]
    registers, per_register, buffers = result["registers"], result["per_register"], result["buffers"]
    set_bits, width, group = result["set_bits"], result["width"], result["group"]
    text = [f"Generated by scripts/config_repair.py from {path}\n"]

    # registers
    places = {register: layout.place(register) for register in registers}
    groups = defaultdict(list)
    for register in registers:
        groups[group(register)].append(register)
    rows = [[name, len(members), point(centroid(places[r] for r in members)), span(places[r] for r in members)]
            for name, members in sorted(groups.items())]
    rows.append(["all", len(registers), point(centroid(places.values())), span(places.values())])
    text.append(f"\nRegisters of {UNIT}, {width} bits a set ({width - FIELDS[-1][1]} tile enables);"
                " cell origins in um\n\n")
    text.append(table(["group", "registers", "centroid", "bounding box"], rows))

    # consumer units
    unit_cells = defaultdict(list)
    for inst, (cell, where) in layout.components.items():
        if where is not None and layout.kind(inst) in ("logic", "remap"):
            unit_cells[layout.unit(inst)].append(layout.place(inst))
    reached = defaultdict(set)
    for tree in per_register.values():
        for inst, pin in tree["ends"]:
            if inst != PORT and not is_scan(inst, pin):
                reached[layout.unit(inst)].add(inst)
    rows = [[unit, len(unit_cells[unit]), point(centroid(unit_cells[unit])), len(reached[unit]),
             point(centroid(layout.place(inst) for inst in reached[unit]))]
            for unit in sorted(reached, key=lambda u: (far_unit(u) is None, u))]
    text.append("\nUnits where the trees end on a functional pin; logic cells, cell origins in um\n\n")
    text.append(table(["unit", "cells", "centroid", "cells reached", "centroid of those reached"], rows))

    # buffers by the strip they lead to
    kinds = {buffer: layout.kind(buffer) for buffer in buffers}
    kind_names = sorted(set(kinds.values()) | {"repair", "hold"})
    by_strip = defaultdict(Counter)
    others = Counter()
    for buffer in buffers:
        destinations = trees.downstream(buffer)
        strip = strip_of(destinations)
        by_strip[strip][kinds[buffer]] += 1
        if strip == OTHER:
            others[" + ".join(sorted(destinations))] += 1
    rows = [[strip] + [by_strip[strip][kind] for kind in kind_names] + [sum(by_strip[strip].values())]
            for strip in [label for _, label in STRIP_UNITS] + ["several", OTHER]]
    rows.append(["total"] + [Counter(kinds.values())[kind] for kind in kind_names] + [len(buffers)])
    text.append(f"\nBuffers on the trees of the {len(registers)} registers, by the strip unit that they lead to\n\n")
    text.append(table(["leads to"] + kind_names + ["total"], rows))
    if others:
        text.append("\nThe other buffers by what they lead to (scan is a scan input or scan output port)\n\n")
        text.append(table(["leads to", "buffers"], [[name, count] for name, count in others.most_common()]))

    # buffers by name and place in the tree
    places_in_tree = defaultdict(Counter)
    for buffer, behind_logic in buffers.items():
        prefix = UNIT_PREFIX.match(buffer)
        name = prefix.group(1) + layout.divider if prefix else "top level"
        places_in_tree[name]["behind unit gates" if behind_logic else "register outputs"] += 1
        places_in_tree[name][strip_of(trees.downstream(buffer))] += 1
    columns = ["register outputs", "behind unit gates"] + [label for _, label in STRIP_UNITS] + ["several", OTHER]
    rows = [[name] + [counts[c] for c in columns] + [counts["register outputs"] + counts["behind unit gates"]]
            for name, counts in sorted(places_in_tree.items(), key=lambda item: -sum(item[1].values()))]
    passed = set()
    for tree in per_register.values():
        passed |= tree["logic"]
    text.append(f"\nThe same buffers by name, on the register output nets or behind the {len(passed)} gates of"
                f" {UNIT} that the trees pass ({sum(1 for g in passed if layout.kind(g) == 'remap')} of them"
                " restructured by repair), and by the strip unit that they lead to\n\n")
    text.append(table(["named"] + columns + ["total"], rows))

    # wire figure
    wire = Counter()
    wired = Counter()
    for register, tree in per_register.items():
        ends_by_unit = defaultdict(set)
        for inst, pin in tree["ends"]:
            if inst != PORT and not is_scan(inst, pin) and layout.unit(inst) != UNIT:
                ends_by_unit[layout.unit(inst)].add(inst)
        for unit, cells in ends_by_unit.items():
            wire[unit] += manhattan(places[register], centroid(layout.place(inst) for inst in cells))
            wired[unit] += 1
    rows = [[unit, wired[unit], f"{wire[unit]:.0f}", f"{wire[unit] / wired[unit]:.1f}"]
            for unit in sorted(wire, key=lambda u: -wire[u])]
    rows.append(["total", sum(wired.values()), f"{sum(wire.values()):.0f}", ""])
    text.append("\nManhattan length from each register to the centroid of the cells that its tree reaches in"
                " each other unit, um\n\n")
    text.append(table(["unit", "registers", "length", "mean"], rows))

    # register groups by what they feed
    feeds = defaultdict(list)
    for register, tree in per_register.items():
        reach = " + ".join(sorted(d for d in tree["destinations"] if d != "scan")) or "scan only"
        feeds[group(register), reach].append(register)
    rows = []
    for (name, reach), members in sorted(feeds.items()):
        labels = [register_label(layout, r) for r in members]
        if all(r in set_bits for r in members):
            suffixes = sorted({label.split("$", 1)[1] if "$" in label else "" for label in labels})
            pattern = f"{UNIT}{layout.divider}set_q[{set_bits[members[0]][0]}][{ranges(set_bits[r][1] for r in members)}]"
            if suffixes != [""]:
                pattern += "$" + (suffixes[0] if len(suffixes) == 1 else "{" + ",".join(suffixes) + "}")
        else:
            pattern = " ".join(f"{UNIT}{layout.divider}{label}" for label in sorted(labels)) if len(labels) <= 2 \
                else f"{UNIT}{layout.divider}{name}"
        tree_buffers = set()
        for register in members:
            tree_buffers |= set(per_register[register]["buffers"])
        rows.append([name, len(members), reach, len(tree_buffers), pattern])
    text.append("\nRegisters by the units that their trees reach on functional pins (scan pins left out)\n\n")
    text.append(table(["group", "registers", "reach", "buffers on their trees", "instances"], rows))
    both = sorted(register_label(layout, r) for r in set_bits if strip_of(per_register[r]["destinations"]) == "several")
    text.append(f"\nset bits that reach more than one strip unit: {len(both)}"
                + (" (" + ", ".join(both[:20]) + ")" if both else "") + "\n")

    # the active set mux
    mux = set()
    for register in set_bits:
        mux |= {inst for inst in per_register[register]["logic"] if STRIP_UNITS[0][0] in trees.downstream(inst)}
    if mux:
        types = Counter(re.sub(r"x\d+[a-z]*_ASAP7_75t_[A-Z]+$", "", layout.components[inst][0]) for inst in mux)
        text.append(f"{UNIT} gates between the set bits and the distributor: {len(mux)} ("
                    + ", ".join(f"{cell} {count}" for cell, count in types.most_common()) + "), named "
                    + ", ".join(sorted({layout.unit(inst) + layout.divider for inst in mux})) + "..., centroid "
                    + point(centroid(layout.place(inst) for inst in mux)) + ", bounding box "
                    + span(layout.place(inst) for inst in mux) + "\n")

    # cells named under the unit, as scripts/count_cells.py counts them
    named = [inst for inst in layout.components if layout.unit(inst) == UNIT and layout.kind(inst) not in ("logic", "block")]
    roots = Counter()
    for inst in named:
        kind = layout.kind(inst)
        if inst in buffers:
            roots[kind, f"{UNIT} registers (on their trees)"] += 1
        elif inst in passed:
            roots[kind, f"{UNIT} registers (a gate on their trees)"] += 1
        else:
            roots[kind, sources(layout, inst)] += 1
    text.append(f"\nInserted cells named {UNIT}{layout.divider} (as scripts/count_cells.py gives the unit):"
                f" {len(named)}, by what drives their net tree\n\n")
    text.append(table(["kind", "driven from", "cells"], [[kind, name, count] for (kind, name), count in roots.most_common()]))
    return "".join(text)


def sources(layout, inst):
    """Drivers outside the unit that feed a cell, walking up through buffers and the unit's logic."""
    found = set()
    seen = {inst}
    stack = [inst]
    while stack:
        current = stack.pop()
        for pin in layout.inputs.get(current, []):
            driver, driver_pin = layout.driver(layout.pin_net[current, pin])
            if driver == PORT:
                found.add(f"port {driver_pin}")
                continue
            kind = layout.kind(driver)
            cell = layout.components[driver][0]
            passes = kind in ("hold", "repair", "port", "clock") or (
                layout.unit(driver) == UNIT and kind in ("logic", "remap") and not REGISTER.match(cell))
            if not passes:
                found.add(f"{layout.unit(driver)} {'register' if REGISTER.match(cell) else 'logic'}")
            elif driver not in seen:
                seen.add(driver)
                stack.append(driver)
    return " + ".join(sorted(found)) or "nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--out", help="report file; the report is also printed")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        result = analyse(args.def_file)
        text = report(args.def_file, result)
    except InputError as error:
        print(f"config_repair: {error}", file=sys.stderr)
        return 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
