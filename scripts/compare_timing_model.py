#!/usr/bin/env python3
"""Compare a block's timing model as the parent sees it (Liberty at SS and FF, abstract LEF) with a reference's."""
import argparse
import bisect
import itertools
import math
import os
import re
import subprocess
import sys

CORNERS = ("SS", "FF")
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")
CONSTRAINT = re.compile(r"(setup|hold|recovery|removal|skew|non_seq|nochange)_\w+|min_pulse_width|minimum_period")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGES = ("rise_capacitance_range", "fall_capacitance_range")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
SAME_INDEX = 1e-6

# The chip checks setup on the late delays and hold on the early ones, at every corner, so a late
# delay or output transition is worse when larger and an early one when smaller. The early delays
# stand in the groups with an sdf_cond. Setup, hold and the other constraints are worse when larger.


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}") from None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise ReadError(f"{where}: {text!r} is not a finite number")
    return value


# Liberty reading

TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/)|"([^"]*)"|([{}():;,])|([^\s{}():;,"\\]+)|(.)', re.S)


class Group:
    def __init__(self, kind, args, where):
        self.kind, self.args, self.where = kind, args, where
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyParser:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            space, string, mark, word, stray = match.groups()
            if space is not None:
                continue
            if stray is not None:
                raise ReadError(f"{self.where(match.start())}: unexpected {stray!r}")
            if mark is not None:
                self.tokens.append(("mark", mark, match.start()))
            else:
                self.tokens.append(("word", word if string is None else string, match.start()))
        self.index = 0

    def where(self, position):
        return f"{self.path}:{bisect.bisect_left(self.lines, position) + 1}"

    def take(self):
        if self.index >= len(self.tokens):
            raise ReadError(f"{self.path}: unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1]

    def parse(self):
        top = Group("", [], self.path)
        while self.index < len(self.tokens):
            kind, text, position = self.take()
            if kind == "mark":
                raise ReadError(f"{self.where(position)}: unexpected {text!r}")
            self.statement(top, text, position)
        libraries = top.children("library")
        if len(libraries) != 1 or len(top.groups) != 1 or top.attributes or top.complex:
            raise ReadError(f"{self.path}: not exactly one library group")
        return libraries[0]

    def body(self, group):
        while True:
            if self.index >= len(self.tokens):
                raise ReadError(f"{group.where}: {group.kind} is not closed")
            kind, text, position = self.take()
            if kind == "mark" and text == "}":
                return
            if kind == "mark":
                raise ReadError(f"{self.where(position)}: unexpected {text!r} in {group.kind}")
            self.statement(group, text, position)

    def statement(self, group, name, position):
        kind, text, _ = self.take()
        if (kind, text) == ("mark", ":"):
            words = []
            while True:
                kind, text, where = self.take()
                if (kind, text) == ("mark", ";"):
                    break
                if kind == "mark":
                    raise ReadError(f"{self.where(where)}: unexpected {text!r} in attribute {name}")
                words.append(text)
            if name in group.attributes:
                raise ReadError(f"{self.where(position)}: {name} given twice in {group.kind}")
            group.attributes[name] = " ".join(words)
            return
        if (kind, text) != ("mark", "("):
            raise ReadError(f"{self.where(position)}: {name} is neither an attribute nor a group")

        args = []
        while True:
            kind, text, where = self.take()
            if (kind, text) == ("mark", ")"):
                break
            if (kind, text) == ("mark", ","):
                continue
            if kind == "mark":
                raise ReadError(f"{self.where(where)}: unexpected {text!r} in {name}(...)")
            args.append(text)

        kind, text, where = self.take()
        if (kind, text) == ("mark", "{"):
            child = Group(name, args, self.where(position))
            group.groups.append(child)
            self.body(child)
        elif (kind, text) == ("mark", ";"):
            group.complex.setdefault(name, []).append(args)
        else:
            raise ReadError(f"{self.where(where)}: {name}(...) is followed by {text!r}")


class Table:
    def __init__(self, variables, axes, values):
        self.variables, self.axes, self.values = variables, axes, values

    def points(self):
        return list(itertools.product(*self.axes))

    def at(self, point):
        if not self.axes:
            return self.values[0]
        spans = [span(axis, x) for axis, x in zip(self.axes, point)]
        if len(spans) == 1:
            (low, high, weight), = spans
            return self.values[low] * (1 - weight) + self.values[high] * weight
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = spans
        columns = len(self.axes[1])

        def row(index):
            return (self.values[index * columns + column_low] * (1 - column_weight)
                    + self.values[index * columns + column_high] * column_weight)

        return row(row_low) * (1 - row_weight) + row(row_high) * row_weight


def span(axis, x):
    """Neighbouring index points of x and its weight, carried on straight past the ends as the timer does."""
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])


def read_table(group, templates, scales):
    if len(group.args) != 1:
        raise ReadError(f"{group.where}: {group.kind} names no template")
    if len(group.complex.get("values", [])) != 1:
        raise ReadError(f"{group.where}: {group.kind} has no single values list")
    rows = [[number(word, group.where) * scales["time"] for word in text.split(",")]
            for text in group.complex["values"][0]]
    values = [value for row in rows for value in row]

    variables, axes = (), []
    if group.args[0] != "scalar":
        template = templates.get(group.args[0])
        if template is None:
            raise ReadError(f"{group.where}: template {group.args[0]} is not in the library")
        variables = tuple(template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes)
        if not variables or len(variables) > 2:
            raise ReadError(f"{group.where}: {len(variables)} index variables are not handled")
        for n, variable in enumerate(variables, 1):
            index = group.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
            if not index or len(index[0]) != 1:
                raise ReadError(f"{group.where}: no index_{n} for {variable}")
            kind = "time" if "transition" in variable else "load" if "capacitance" in variable else None
            if kind is None:
                raise ReadError(f"{group.where}: index variable {variable} is not handled")
            axis = [number(word, group.where) * scales[kind] for word in index[0][0].split(",")]
            if any(b <= a for a, b in zip(axis, axis[1:])):
                raise ReadError(f"{group.where}: index_{n} does not rise")
            axes.append(axis)

    if len(values) != math.prod(len(axis) for axis in axes):
        raise ReadError(f"{group.where}: {len(values)} values for an index of {'x'.join(str(len(axis)) for axis in axes) or 'one'}")
    if len(axes) == 2 and len(rows) != len(axes[0]):
        raise ReadError(f"{group.where}: {len(rows)} rows for {len(axes[0])} index_1 points")
    return Table(variables, axes, values)


def read_liberty(path, cell_name):
    library = LibertyParser(path).parse()
    time_unit = library.attributes.get("time_unit", "").replace(" ", "").lower()
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if time_unit not in TIME_UNITS:
        raise ReadError(f"{path}: time_unit {time_unit or 'missing'} is not handled")
    if len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
        raise ReadError(f"{path}: capacitive_load_unit {load_unit} is not handled")
    scales = {"time": TIME_UNITS[time_unit], "load": number(load_unit[0], path) * LOAD_UNITS[load_unit[1].lower()]}
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}

    cells = [group for group in library.children("cell") if group.args == [cell_name]]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells named {cell_name}")
    groups = [(pin, None) for pin in cells[0].children("pin")]
    groups += [(pin, bus) for bus in cells[0].children("bus") for pin in bus.children("pin")]

    pins = {}
    for group, bus in groups:
        for name in group.args:
            if name in pins:
                raise ReadError(f"{group.where}: pin {name} given twice")
            pins[name] = read_pin(group, bus, templates, scales)
    if not pins:
        raise ReadError(f"{path}: cell {cell_name} has no pin")
    return pins


def read_pin(group, bus, templates, scales):
    direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
    if not direction:
        raise ReadError(f"{group.where}: pin without a direction")
    loads = {}
    for attribute in CAPACITANCES:
        if attribute in group.attributes:
            loads[attribute] = number(group.attributes[attribute], group.where) * scales["load"]
    for attribute in RANGES:
        if attribute in group.complex:
            loads[f"{attribute} upper"] = number(group.complex[attribute][0][-1], group.where) * scales["load"]

    arcs = {}
    for timing in group.children("timing"):
        values = timing.attributes
        key = (values.get("related_pin", ""), values.get("timing_type", "combinational"),
               values.get("timing_sense", ""), values.get("sdf_cond", ""), values.get("when", ""))
        if key in arcs:
            raise ReadError(f"{timing.where}: a second timing group {key} on one pin, which cannot be matched")
        tables = {}
        for table in timing.groups:
            if table.kind in tables:
                raise ReadError(f"{table.where}: {table.kind} given twice in one timing group")
            tables[table.kind] = read_table(table, templates, scales)
        if not tables:
            raise ReadError(f"{timing.where}: timing group without a table")
        arcs[key] = tables
    return {"direction": direction, "clock": group.attributes.get("clock") == "true", "loads": loads, "arcs": arcs}


# abstract reading

def read_abstract(path, cell_name):
    words = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", read_text(path)))
    starts = [n for n in range(len(words) - 1) if words[n] == "MACRO" and words[n + 1] == cell_name]
    if len(starts) != 1:
        raise ReadError(f"{path}: {len(starts)} macros named {cell_name}")

    def statement(start):
        try:
            end = words.index(";", start)
        except ValueError:
            raise ReadError(f"{path}: {words[start]} statement without an end") from None
        return words[start:end], end + 1

    def port(start, pin):
        shapes, layer, n = [], None, start
        while n < len(words):
            if words[n] == "END":
                return shapes, n + 1
            fields, n = statement(n)
            if fields[0] == "LAYER" and len(fields) >= 2:
                layer = fields[1]
            elif fields[0] in ("RECT", "POLYGON") and layer:
                coordinates = fields[3:] if fields[1:2] == ["MASK"] else fields[1:]
                units = [round(number(word, f"{path}: pin {pin}") * 1000) for word in coordinates]
                if fields[0] == "RECT" and len(units) == 4:
                    x0, y0, x1, y1 = units
                    units = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                elif fields[0] == "RECT" or len(units) < 6 or len(units) % 2:
                    raise ReadError(f"{path}: pin {pin} has a {fields[0]} of {len(units)} numbers")
                shapes.append((layer, fields[0], tuple(units)))
            else:
                raise ReadError(f"{path}: pin {pin} has a port statement {' '.join(fields[:3])}, which is not handled")
        raise ReadError(f"{path}: pin {pin} has an unclosed PORT")

    size, pins, n = None, {}, starts[0] + 2
    while True:
        if n >= len(words):
            raise ReadError(f"{path}: macro {cell_name} has no END")
        if words[n] == "END":
            break
        if words[n] == "PIN" and n + 1 < len(words):
            name, n = words[n + 1], n + 2
            if name in pins:
                raise ReadError(f"{path}: pin {name} given twice")
            pin = {"DIRECTION": None, "USE": None, "shapes": []}
            while n < len(words) and words[n] != "END":
                if words[n] == "PORT":
                    shapes, n = port(n + 1, name)
                    pin["shapes"] += shapes
                    continue
                fields, n = statement(n)
                if fields[0] not in ("DIRECTION", "USE") or len(fields) != 2:
                    raise ReadError(f"{path}: pin {name} has {' '.join(fields[:3])}, which is not handled")
                pin[fields[0]] = fields[1]
            if words[n + 1: n + 2] != [name]:
                raise ReadError(f"{path}: pin {name} is not closed by END {name}")
            if not pin["shapes"]:
                raise ReadError(f"{path}: pin {name} has no shape")
            pin["shapes"].sort()
            pins[name] = pin
            n += 2
        elif words[n] == "OBS":
            n = words.index("END", n) + 1
        else:
            fields, n = statement(n)
            if fields[0] == "SIZE":
                if len(fields) != 4 or fields[2] != "BY":
                    raise ReadError(f"{path}: SIZE {' '.join(fields[1:])} is not handled")
                size = (number(fields[1], path), number(fields[3], path))
    if size is None:
        raise ReadError(f"{path}: no SIZE")
    if not pins:
        raise ReadError(f"{path}: no pin")
    return size, pins


# report

class Report:
    def __init__(self):
        self.rows = []
        self.checks = {}

    def add(self, check, corner, item, reference, candidate, difference, limit, passed, badness=None, note=""):
        row = {"result": "PASS" if passed else "FAIL", "check": check, "corner": corner, "item": item,
               "reference": reference, "candidate": candidate, "difference": difference, "limit": limit,
               "note": note, "badness": badness}
        self.rows.append(row)
        summary = self.checks.setdefault((check, corner), {"items": 0, "failed": 0, "worst": None, "limit": limit})
        summary["items"] += 1
        summary["failed"] += not passed
        if badness is not None and (summary["worst"] is None or badness > summary["worst"]["badness"]):
            summary["worst"] = row

    def failed(self):
        return [row for row in self.rows if row["result"] == "FAIL"]


def table(heads, rows, out):
    widths = [max([len(head)] + [len(row[n]) for row in rows]) for n, head in enumerate(heads)]
    for line in [heads] + [["-" * width for width in widths]] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip(), file=out)


def print_rows(rows, out):
    heads = ["result", "check", "corner", "item", "reference", "candidate", "difference", "limit", "note"]
    table(heads, [[row[head] for head in heads] for row in rows], out)


def picoseconds(value):
    return f"{value:.2f}"


def describe(pin, key):
    related, timing_type, sense, sdf_cond, when = key
    words = [pin, timing_type] + ([f"from {related}"] if related else []) + ([sense] if sense else [])
    if timing_type not in CLOCK_TREE and not CONSTRAINT.fullmatch(timing_type):
        words.append("early" if sdf_cond else "late")
    elif sdf_cond:
        words.append(f"sdf_cond {sdf_cond}")
    if when:
        words.append(f"when {when}")
    return " ".join(words)


def worst_difference(reference, candidate, direction):
    """Largest candidate minus reference in the bad direction over both tables' index points, as
    (badness, difference, point, reference value, candidate value); None if the tables cannot be compared."""
    if reference.variables != candidate.variables:
        return None
    points = reference.points()
    interpolated = len(reference.axes) != len(candidate.axes) or any(
        len(a) != len(b) or any(abs(x - y) > SAME_INDEX for x, y in zip(a, b)) for a, b in zip(reference.axes, candidate.axes))
    if interpolated:
        points += candidate.points()
    worst = None
    for point in points:
        low, high = reference.at(point), candidate.at(point)
        badness = (high - low) * direction if direction else abs(high - low)
        if worst is None or badness > worst[0]:
            worst = (badness, high - low, point, low, high)
    return worst + (interpolated,)


def point_text(point):
    return ", ".join(f"{value:g}" for value in point) or "scalar"


# checks

def check_pins(report, corner, reference, candidate):
    for name in sorted(set(reference) | set(candidate)):
        low, high = reference.get(name), candidate.get(name)
        passed = low is not None and high is not None and low["direction"] == high["direction"]
        report.add("liberty pins", corner, name, low["direction"] if low else "missing",
                   high["direction"] if high else "missing", "", "same", passed)


def check_clocks(report, corner, clocks, reference, candidate, limit, insertion):
    for clock in clocks:
        low, high = reference[clock], candidate.get(clock)
        if high is None or not high["clock"]:
            report.add("clock insertion", corner, clock, "clock", "missing" if high is None else "not a clock",
                       "", f"within {limit:g} ps", False)
            continue

        for attribute in sorted(set(low["loads"]) | set(high["loads"])):
            before, after = low["loads"].get(attribute), high["loads"].get(attribute)
            if before is None or after is None:
                report.add("clock load", corner, f"{clock} {attribute}", "missing" if before is None else f"{before:.4f}",
                           "missing" if after is None else f"{after:.4f}", "", "<= +0 fF", False)
                continue
            report.add("clock load", corner, f"{clock} {attribute}", f"{before:.4f}", f"{after:.4f}",
                       f"{after - before:+.4f}", "<= +0 fF", after <= before, badness=after - before)

        paths = [key for key in low["arcs"] if key[1] in CLOCK_TREE]
        if sorted(key[1] for key in paths) != sorted(CLOCK_TREE):
            raise ReadError(f"reference {corner}: clock {clock} has no single min and max clock tree path")
        for key in sorted(set(paths) | {key for key in high["arcs"] if key[1] in CLOCK_TREE}):
            before, after = low["arcs"].get(key), high["arcs"].get(key)
            if before is None or after is None:
                report.add("clock insertion", corner, describe(clock, key), "present" if before else "missing",
                           "present" if after else "missing", "", f"within {limit:g} ps", False)
                continue
            for name in sorted(set(before) | set(after)):
                item = f"{clock} {key[1]} {name}"
                if name not in before or name not in after:
                    report.add("clock insertion", corner, item, "present" if name in before else "missing",
                               "present" if name in after else "missing", "", f"within {limit:g} ps", False)
                    continue
                worst = worst_difference(before[name], after[name], 0)
                if worst is None:
                    report.add("clock insertion", corner, item, "", "", "", f"within {limit:g} ps", False,
                               note=f"index variables differ: {before[name].variables} and {after[name].variables}")
                    continue
                badness, difference, point, _, _, interpolated = worst
                first = before[name].points()[0]
                low_value, high_value = before[name].at(first), after[name].at(first)
                insertion.append((clock, corner, key[1], name, first, low_value, high_value, difference))
                report.add("clock insertion", corner, item, picoseconds(low_value), picoseconds(high_value),
                           f"{difference:+.2f}", f"within {limit:g} ps", badness <= limit, badness=badness,
                           note=f"values at {point_text(first)}, largest difference at {point_text(point)}"
                                + (", interpolated" if interpolated else ""))


def check_arcs(report, corner, reference, candidate, limit):
    for pin in sorted(set(reference) & set(candidate)):
        low, high = reference[pin]["arcs"], candidate[pin]["arcs"]
        for key in sorted(set(low) | set(high)):
            if key[1] in CLOCK_TREE:
                continue
            constraint = bool(CONSTRAINT.fullmatch(key[1]))
            check = "constraint arcs" if constraint else "delay arcs"
            direction = 1 if constraint or not key[3] else -1
            bound = f"<= +{limit:g} ps" if direction > 0 else f">= -{limit:g} ps"
            item = describe(pin, key)
            if key not in low or key not in high:
                report.add(check, corner, item, "present" if key in low else "missing",
                           "present" if key in high else "missing", "", bound, False)
                continue
            worst, faults = None, []
            for name in sorted(set(low[key]) | set(high[key])):
                if name not in low[key] or name not in high[key]:
                    faults.append(f"{name} {'missing' if name in low[key] else 'new'}")
                    continue
                result = worst_difference(low[key][name], high[key][name], direction)
                if result is None:
                    faults.append(f"{name} index variables differ")
                elif worst is None or result[0] > worst[0]:
                    worst = result + (name,)
            if worst is None:
                report.add(check, corner, item, "", "", "", bound, False, note="; ".join(faults))
                continue
            badness, difference, point, low_value, high_value, interpolated, name = worst
            note = "; ".join(faults + [f"{name} at {point_text(point)}"] + (["interpolated"] if interpolated else []))
            report.add(check, corner, item, picoseconds(low_value), picoseconds(high_value), f"{difference:+.2f}",
                       bound, badness <= limit and not faults, badness=badness, note=note)


def shapes_text(shapes):
    layers = sorted({shape[0] for shape in shapes})
    if len(shapes) == 1 and shapes[0][1] == "RECT":
        return f"{shapes[0][0]} " + " ".join(f"{value / 1000:g}" for value in shapes[0][2])
    return f"{len(shapes)} shapes on {' '.join(layers)}"


def check_abstract(report, reference_path, candidate_path, reference, candidate):
    (low_size, low_pins), (high_size, high_pins) = reference, candidate
    report.add("abstract size", "", "SIZE", "{:g} x {:g}".format(*low_size), "{:g} x {:g}".format(*high_size),
               "{:+g} x {:+g}".format(high_size[0] - low_size[0], high_size[1] - low_size[1]), "equal",
               low_size == high_size)

    for name in sorted(set(low_pins) | set(high_pins)):
        low, high = low_pins.get(name), high_pins.get(name)
        if low is None or high is None:
            report.add("abstract pins", "", name, "present" if low else "missing", "present" if high else "missing",
                       "", "same", False)
            continue
        low_text, high_text = f"{low['DIRECTION']} {low['USE']}", f"{high['DIRECTION']} {high['USE']}"
        report.add("abstract pins", "", name, low_text, high_text, "", "same", low_text == high_text)

        shift = ""
        if low["shapes"] != high["shapes"] and [shape[:2] + (len(shape[2]),) for shape in low["shapes"]] == \
                [shape[:2] + (len(shape[2]),) for shape in high["shapes"]]:
            shift = max(abs(a - b) for x, y in zip(low["shapes"], high["shapes"]) for a, b in zip(x[2], y[2])) / 1000
        report.add("abstract pin shapes", "", name, shapes_text(low["shapes"]), shapes_text(high["shapes"]),
                   f"{shift:g} um" if shift != "" else "" if low["shapes"] == high["shapes"] else "other shapes",
                   "equal", low["shapes"] == high["shapes"])

    # signal pins by edge, layer and order, through the abstracts' pin check
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_pins.py")
    run = subprocess.run([sys.executable, script, "--reference", reference_path, "--abstract", candidate_path],
                         capture_output=True, text=True)
    lines = (run.stdout + run.stderr).strip().splitlines() or [f"no output, exit {run.returncode}"]
    report.add("signal pin order", "", "edge, layer and order", "", "", "", "same", run.returncode == 0,
               note=lines[-1])
    for line in lines[:-1]:
        report.add("signal pin order", "", line.removeprefix("FAIL").strip(), "", "", "", "same", False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of the reference views")
    parser.add_argument("--candidate", required=True, help="folder of the views to check")
    parser.add_argument("--cell", default="fergana_t1")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--insertion-limit", type=float, default=10.0, help="ps either way")
    parser.add_argument("--arc-limit", type=float, default=5.0, help="ps in the bad direction")
    parser.add_argument("--items", help="write the row of every item here instead of to standard output")
    args = parser.parse_args()

    report, insertion = Report(), []
    try:
        for corner in CORNERS:
            reference = read_liberty(os.path.join(args.reference, f"{args.cell}_{corner}.lib"), args.cell)
            candidate = read_liberty(os.path.join(args.candidate, f"{args.cell}_{corner}.lib"), args.cell)
            clocks = sorted(set(args.clocks) | {name for name, pin in reference.items() if pin["clock"]})
            for clock in clocks:
                if clock not in reference or not reference[clock]["clock"]:
                    raise ReadError(f"reference {corner}: {clock} is not a clock pin")
            check_pins(report, corner, reference, candidate)
            check_clocks(report, corner, clocks, reference, candidate, args.insertion_limit, insertion)
            check_arcs(report, corner, reference, candidate, args.arc_limit)

        abstracts = [os.path.join(folder, f"{args.cell}.lef") for folder in (args.reference, args.candidate)]
        check_abstract(report, *abstracts, *(read_abstract(path, args.cell) for path in abstracts))
    except ReadError as error:
        print(f"compare_timing_model: {error}")
        print("TIMING MODEL FAIL: the views could not be read")
        return 2

    if args.items:
        with open(args.items, "w") as out:
            print_rows(report.rows, out)
        print(f"Every item: {args.items}\n")
        if report.failed():
            print_rows(report.failed(), sys.stdout)
            print()
    else:
        print_rows(report.rows, sys.stdout)
        print()

    print(f"Clock insertion, candidate {args.candidate} against reference {args.reference} (ps, at the lowest input transition)")
    table(["clock", "corner", "path", "table", "transition", "reference", "candidate", "difference"],
          [[clock, corner, path, name, point_text(point), picoseconds(low), picoseconds(high),
            f"{high - low:+.2f}"] for clock, corner, path, name, point, low, high, _ in insertion], sys.stdout)
    print()

    rows = []
    for (check, corner), summary in report.checks.items():
        worst = summary["worst"]
        rows.append([check, corner, str(summary["items"]), str(summary["failed"]),
                     worst["difference"] if worst else "", worst["item"] if worst else "", summary["limit"],
                     "FAIL" if summary["failed"] else "PASS"])
    table(["check", "corner", "items", "failed", "worst difference", "worst item", "limit", "result"], rows, sys.stdout)
    print()

    failed = sum(1 for summary in report.checks.values() if summary["failed"])
    if failed:
        print(f"TIMING MODEL FAIL: {failed} of {len(report.checks)} checks failed, {len(report.failed())} items")
        return 1
    print(f"TIMING MODEL PASS: {len(report.checks)} checks, {len(report.rows)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
