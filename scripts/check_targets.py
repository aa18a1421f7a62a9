#!/usr/bin/env python3
"""Hold the final layouts of the tile and the top to the layout targets that sign-off does not measure."""
import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# targets of the specification
SLVT_SHARE_MAX = 0.28
FLOORPLAN_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
DIE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
IR_RAIL_BUDGET_PCT = 3.0
TILE_MEMORIES = {"fakeram_256x64": 3, "fakeram7_64x28": 2}
WITHDRAWN_MEMORY = "fakeram_256x128"

NOT_CELLS = ("FILLER", "DECAP", "TAPCELL")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MEMORY = re.compile(r"^(fakeram|fakeregfile)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
FLOORPLAN_LINE = re.compile(r"^floorplan: cells ([\d.]+) um2, memories ([\d.]+) um2, tile ([\d.]+) x ([\d.]+) um")
ROUNDING = 1e-6


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_input(path, what, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        raise InputError(f"no {what} {path} ({error.strerror})") from None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


class Layout:
    """Header, rows and components of a DEF. Reading stops at the end of COMPONENTS."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.masters = Counter()
        self.blocks = []
        declared = None
        found = 0
        pending = ""
        finished = False
        with open_input(path, "DEF") as source:
            for line in source:
                if declared is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    elif words[0] == "ROW":
                        self.rows.append(dict(site=words[2], x=int(words[3]), y=int(words[4]), columns=int(words[7]),
                                              lines=int(words[9]), step_x=int(words[11]), step_y=int(words[12])))
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                    continue
                if line.startswith("END COMPONENTS"):
                    finished = True
                    break
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: cannot read the component '{pending.strip()[:80]}'")
                master = words[2]
                self.masters[master] += 1
                found += 1
                if not (master.startswith(NOT_CELLS) or STANDARD_CELL.search(master)):
                    place = PLACEMENT.search(pending)
                    self.blocks.append((unescape(words[1]), master,
                                        (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None))
                pending = ""
        if not finished:
            raise InputError(f"{path}: no complete COMPONENTS section")
        if found != declared:
            raise InputError(f"{path}: COMPONENTS declares {declared}, {found} read")
        if self.design is None or self.dbu is None or not self.die:
            raise InputError(f"{path}: DESIGN, UNITS or DIEAREA missing")

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs) / self.dbu, min(ys) / self.dbu, max(xs) / self.dbu, max(ys) / self.dbu

    def is_rectangle(self):
        xs = {x for x, _ in self.die}
        ys = {y for _, y in self.die}
        return len(self.die) == 2 or (len(self.die) == 4 and len(xs) == 2 and len(ys) == 2)

    def unknown_masters(self, tile):
        return sorted(m for m in self.masters
                      if not (m.startswith(NOT_CELLS) or STANDARD_CELL.search(m) or MEMORY.match(m) or m == tile))

    def memories(self):
        return {master: count for master, count in self.masters.items() if MEMORY.match(master)}


def read_lef(paths):
    sizes, sites = {}, {}
    for path in paths:
        kind, name = None, None
        with open_input(path, "LEF") as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind, name = None, None
    return sizes, sites


class Inputs:
    """Every input is read on first use. A missing or unreadable one fails each item that needs it."""

    def __init__(self, args):
        self.args = args
        self.cache = {}

    def get(self, key, reader):
        if key not in self.cache:
            try:
                self.cache[key] = (reader(), None)
            except InputError as error:
                self.cache[key] = (None, error)
            except (ValueError, IndexError, AttributeError) as error:
                self.cache[key] = (None, InputError(f"cannot read {key if isinstance(key, str) else key[-1]}: {error}"))
        value, error = self.cache[key]
        if error:
            raise error
        return value

    def tile(self):
        layout = self.get(self.args.tile_def, lambda: Layout(self.args.tile_def))
        if layout.design != self.args.tile_name:
            raise InputError(f"{self.args.tile_def} holds {layout.design}, not {self.args.tile_name}")
        return layout

    def top(self):
        layout = self.get(self.args.top_def, lambda: Layout(self.args.top_def))
        if layout.design != self.args.top_name:
            raise InputError(f"{self.args.top_def} holds {layout.design}, not {self.args.top_name}")
        return layout

    def lefs(self):
        return self.get("LEF", lambda: read_lef(self.args.lef))

    def tile_size(self):
        sizes, _ = self.get(self.args.tile_lef, lambda: read_lef([self.args.tile_lef]))
        if self.args.tile_name not in sizes:
            raise InputError(f"{self.args.tile_lef} has no MACRO {self.args.tile_name} with a SIZE")
        return sizes[self.args.tile_name]

    def report(self, level):
        path = self.args.tile_report if level == self.args.tile_name else self.args.top_report
        name = self.args.tile_signoff if level == self.args.tile_name else self.args.top_signoff
        return self.get(("report", level, path), lambda: read_ir_report(path, name or level))

    def limit(self, level):
        path = self.args.tile_limits if level == self.args.tile_name else self.args.top_limits

        def read():
            with open_input(path, "limits file", "rb") as source:
                try:
                    return float(tomllib.load(source)["limits"]["ir_drop_pct"])
                except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
                    raise InputError(f"{path}: no [limits] ir_drop_pct ({error})") from None
        return self.get(("limits", level, path), read)


def read_ir_report(path, level):
    with open_input(path, "sign-off report") as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})") from None
    if report.get("name") != level:
        raise InputError(f"{path} is the report of {report.get('name')}, not {level}")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not rail:
            continue
        value = re.match(r"\s*(\d+(?:\.\d*)?)\s*%", item.get("text", ""))
        if not value:
            raise InputError(f"{path}: cannot read the drop of {rail.group(1)} in '{item.get('text')}'")
        rails[rail.group(1)] = float(value.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not rails and figure is None:
        raise InputError(f"{path} holds no IR drop (neither ir_drop_pct nor the ir check's drop items)")
    worst = max(list(rails.values()) + ([float(figure)] if figure is not None else []))
    return dict(rails=rails, worst=worst, inputs=report.get("inputs", {}))


class Record:
    def __init__(self):
        self.failed = []
        self.checked = 0

    def line(self, status, key, text):
        print(f"{status:<5} {key:<42} {text}")

    def check(self, key, ok, text):
        self.checked += 1
        if not ok:
            self.failed.append(key)
        self.line("pass" if ok else "FAIL", key, text)

    def info(self, key, text):
        self.line("info", key, text)

    def item(self, key, work, *arguments):
        try:
            work(*arguments)
        except InputError as error:
            self.check(key, False, f"not checked: {error}")


def percent(value):
    return f"{100 * value:.2f}%"


# SLVT share

def flavours(layout, tile):
    unknown = layout.unknown_masters(tile)
    if unknown:
        raise InputError(f"{layout.path}: masters of no known kind {unknown[:4]}")
    counts = Counter()
    for master, count in layout.masters.items():
        match = None if master.startswith(NOT_CELLS) else STANDARD_CELL.search(master)
        if match:
            counts[match.group(1)] += count
    return counts


def share_text(counts):
    total = sum(counts.values())
    if total == 0:
        raise InputError("no standard cells")
    return counts["SL"] / total, f"{counts['SL']:,} SLVT of {total:,} cells (LVT {counts['L']:,}, RVT {counts['R']:,})"


def slvt_level(inputs, record, level):
    layout = inputs.tile() if level == inputs.args.tile_name else inputs.top()
    share, text = share_text(flavours(layout, inputs.args.tile_name))
    record.info(f"slvt/{level}", f"{percent(share)}: {text}")


def slvt_chip(inputs, record):
    tile, top = inputs.tile(), inputs.top()
    instances = top.masters[inputs.args.tile_name]
    counts = flavours(top, inputs.args.tile_name)
    for flavour, count in flavours(tile, inputs.args.tile_name).items():
        counts[flavour] += instances * count
    share, text = share_text(counts)
    record.check("slvt/chip", share <= SLVT_SHARE_MAX + ROUNDING,
                 f"{percent(share)}: {text}, the top's own and {instances} tiles; at most {100 * SLVT_SHARE_MAX:.0f}%")


# tile utilization

def utilization_floorplan(inputs, record):
    path = inputs.args.floorplan_log
    with open_input(path, "floorplan log") as source:
        matches = [FLOORPLAN_LINE.match(line) for line in source]
    matches = [match for match in matches if match]
    if not matches:
        raise InputError(f"{path} has no line 'floorplan: cells ... um2, memories ... um2, tile ... x ... um'")
    cells, memories, width, height = map(float, matches[-1].groups())
    value = (cells + memories) / (width * height)
    record.check("utilization/floorplan", abs(value - FLOORPLAN_UTILIZATION) <= UTILIZATION_TOLERANCE + ROUNDING,
                 f"{percent(value)}: cells {cells:.1f} um2 and memories {memories:.1f} um2 in {width:.3f} x {height:.3f} um; "
                 f"{100 * FLOORPLAN_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point")


def utilization_final(inputs, record):
    tile = inputs.tile()
    sizes, sites = inputs.lefs()
    if not tile.rows:
        raise InputError(f"{tile.path} has no rows")
    site = tile.rows[0]["site"]
    if site not in sites:
        raise InputError(f"no LEF size for the site {site}")
    site_height = sites[site][1]
    x0 = min(row["x"] for row in tile.rows) / tile.dbu
    y0 = min(row["y"] for row in tile.rows) / tile.dbu
    x1 = max(row["x"] + row["columns"] * row["step_x"] for row in tile.rows) / tile.dbu
    y1 = max(row["y"] + (row["lines"] - 1) * row["step_y"] for row in tile.rows) / tile.dbu + site_height
    core = (x1 - x0) * (y1 - y0)
    missing = sorted(m for m in tile.masters if m not in sizes and not m.startswith(("FILLER", "DECAP")))
    if missing:
        raise InputError(f"no LEF size for {missing[:4]}")
    area = Counter()
    for master, count in tile.masters.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area["memories" if MEMORY.match(master) else "cells"] += count * width * height
    value = (area["cells"] + area["memories"]) / core
    record.info("utilization/final",
                f"{percent(value)}: cells with taps {area['cells']:.1f} um2 and memories {area['memories']:.1f} um2 "
                f"over the core of {x1 - x0:.3f} x {y1 - y0:.3f} um; fillers and decaps left out")


# channels between tiles

def channels(inputs, record):
    top = inputs.top()
    width, height = inputs.tile_size()
    boxes = []
    for name, master, place in top.blocks:
        if master != inputs.args.tile_name:
            continue
        if place is None:
            raise InputError(f"tile {name} is not placed")
        x, y, orient = place[0] / top.dbu, place[1] / top.dbu, place[2]
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + w, y + h))
    if len(boxes) < 2:
        raise InputError(f"{len(boxes)} {inputs.args.tile_name} instances in {top.path}")

    rows = []
    for box in sorted(boxes, key=lambda b: (b[2], b[1])):
        if rows and box[2] - rows[-1][0][2] < 1.0:
            rows[-1].append(box)
        else:
            rows.append([box])
    if len(rows) != 2:
        raise InputError(f"tiles stand in {len(rows)} rows, two facing the central channel expected")
    pairs = []
    for row in rows:
        row.sort(key=lambda b: b[1])
        pairs += [(left, right, right[1] - left[3], "row") for left, right in zip(row, row[1:])]
    lower, upper = rows
    for high in upper:
        for low in lower:
            if min(high[3], low[3]) - max(high[1], low[1]) > 0:
                pairs.append((low, high, high[2] - low[4], "central"))
    for first, second, gap, kind in pairs:
        text = f"{gap:.3f} um ({kind} channel)" if gap > 0 else f"tiles overlap by {-gap:.3f} um ({kind} channel)"
        record.check(f"channel/{first[0]}/{second[0]}", 0 < gap <= CHANNEL_MAX_UM + ROUNDING,
                     f"{text}; more than 0 and at most {CHANNEL_MAX_UM:g} um")


# die aspect

def aspect(inputs, record):
    top = inputs.top()
    x0, y0, x1, y1 = top.die_box()
    if not top.is_rectangle():
        record.check("aspect", False, f"the die of {top.path} is not a rectangle ({len(top.die)} points)")
        return
    value = (x1 - x0) / (y1 - y0)
    record.check("aspect", abs(value - DIE_ASPECT) <= ASPECT_TOLERANCE + ROUNDING,
                 f"{value:.3f} ({x1 - x0:.3f} x {y1 - y0:.3f} um); {DIE_ASPECT:g} within {ASPECT_TOLERANCE:g}")


# IR-drop split

def rail_text(drop):
    return ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drop["rails"].items())) or "no rail items"


def ir_level(inputs, record, level):
    drop = inputs.report(level)
    limit = inputs.limit(level)
    record.check(f"ir/{level}", drop["worst"] <= limit + ROUNDING,
                 f"worst rail {drop['worst']:.3f}% ({rail_text(drop)}); at most {limit:g}%")


def ir_layout(inputs, record, level):
    drop = inputs.report(level)
    layout = inputs.tile() if level == inputs.args.tile_name else inputs.top()
    sha = digest(layout.path)
    record.check(f"ir/{level}/layout", sha in drop["inputs"].values(),
                 f"the sign-off run read {layout.path}" if sha in drop["inputs"].values()
                 else f"the sign-off run read another {Path(layout.path).name} than {layout.path}, so its drop is not of this layout")


def ir_sum(inputs, record):
    tile = inputs.report(inputs.args.tile_name)
    top = inputs.report(inputs.args.top_name)
    rails = sorted(tile["rails"])
    if rails and rails == sorted(top["rails"]):
        for rail in rails:
            total = tile["rails"][rail] + top["rails"][rail]
            record.check(f"ir/sum/{rail}", total <= IR_RAIL_BUDGET_PCT + ROUNDING,
                         f"{total:.3f}% (tile {tile['rails'][rail]:.3f}% + top {top['rails'][rail]:.3f}%); at most {IR_RAIL_BUDGET_PCT:g}%")
        return
    total = tile["worst"] + top["worst"]
    record.check("ir/sum", total <= IR_RAIL_BUDGET_PCT + ROUNDING,
                 f"{total:.3f}% (worst rails, tile {tile['worst']:.3f}% + top {top['worst']:.3f}%); at most {IR_RAIL_BUDGET_PCT:g}%")


# macro counts

def count_text(counts):
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"


def macros_tile(inputs, record):
    memories = inputs.tile().memories()
    record.check(f"macros/{inputs.args.tile_name}", memories == TILE_MEMORIES,
                 f"{count_text(memories)}; exactly {count_text(TILE_MEMORIES)}")


def macros_top(inputs, record):
    top = inputs.top()
    tiles = top.masters[inputs.args.tile_name]
    memories = top.memories()
    record.check(f"macros/{inputs.args.top_name}", tiles == inputs.args.tiles and not memories,
                 f"{tiles} {inputs.args.tile_name} and memories outside the tiles: {count_text(memories)}; "
                 f"exactly {inputs.args.tiles} tiles and no memory")


def macros_withdrawn(inputs, record):
    found = {level: layout.masters[WITHDRAWN_MEMORY] for level, layout in
             ((inputs.args.tile_name, inputs.tile()), (inputs.args.top_name, inputs.top()))}
    record.check("macros/withdrawn", not any(found.values()),
                 f"{WITHDRAWN_MEMORY}: " + ", ".join(f"{count} in {level}" for level, count in found.items()) + "; none anywhere")


def macros_chip(inputs, record):
    top = inputs.top()
    tiles = top.masters[inputs.args.tile_name]
    total = Counter(top.memories())
    for master, count in inputs.tile().memories().items():
        total[master] += tiles * count
    expected = Counter({master: inputs.args.tiles * count for master, count in TILE_MEMORIES.items()})
    record.check("macros/chip", total == expected,
                 f"{sum(total.values())} memories over the chip: {count_text(total)}; "
                 f"exactly {sum(expected.values())}: {count_text(expected)}")


def check(args):
    inputs = Inputs(args)
    record = Record()
    print("Cells are standard cells: fillers (FILLER*), decaps (DECAP*) and tap cells (TAPCELL*) are not counted, "
          "nor are memories and tiles.")
    for level in (args.tile_name, args.top_name):
        record.item(f"slvt/{level}", slvt_level, inputs, record, level)
    record.item("slvt/chip", slvt_chip, inputs, record)
    record.item("utilization/floorplan", utilization_floorplan, inputs, record)
    record.item("utilization/final", utilization_final, inputs, record)
    record.item("channel", channels, inputs, record)
    record.item("aspect", aspect, inputs, record)
    if args.layout_only:
        print("not checked: ir (the IR split needs the whole sign-off runs of both levels; make targets checks it)")
    else:
        for level in (args.tile_name, args.top_name):
            record.item(f"ir/{level}", ir_level, inputs, record, level)
            record.item(f"ir/{level}/layout", ir_layout, inputs, record, level)
        record.item("ir/sum", ir_sum, inputs, record)
    record.item(f"macros/{args.tile_name}", macros_tile, inputs, record)
    record.item(f"macros/{args.top_name}", macros_top, inputs, record)
    record.item("macros/withdrawn", macros_withdrawn, inputs, record)
    record.item("macros/chip", macros_chip, inputs, record)

    if record.failed:
        print(f"TARGETS FAIL: {len(record.failed)} of {record.checked} items failed")
        return 1
    print(f"TARGETS PASS: {record.checked} items")
    return 0


# Altered copies for the check on bad input. Each fault fails its own item, except that the withdrawn
# memory at the top also fails the top's and the chip's counts, and the tile's drop also fails the VDD sum.

def write_report(path, level, layout, rails):
    report = {
        "name": level,
        "figures": {"ir_drop_pct": max(rails.values())},
        "checks": {"ir": {"items": [{"name": f"drop/{rail}", "status": "written",
                                     "text": f"{value:.4f} % (altered copy)"} for rail, value in rails.items()]}},
        "inputs": {layout: digest(layout)},
    }
    Path(path).write_text(json.dumps(report, indent=1) + "\n")


def alter(args):
    bad = Path(args.out) / "bad"
    base = Path(args.out) / "base"
    bad.mkdir(parents=True, exist_ok=True)
    base.mkdir(parents=True, exist_ok=True)
    sizes, _ = read_lef(args.lef)

    # tile: every second LVT or RVT cell becomes its SLVT twin
    tile_copy = bad / Path(args.tile_def).name
    lvt, renamed = 0, 0
    inside = False
    with open_input(args.tile_def, "DEF") as source, open(tile_copy, "w") as target:
        for line in source:
            if inside and line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R")) \
                        and not words[2].startswith(NOT_CELLS):
                    twin = words[2][:-1] + "SL"
                    if twin in sizes:
                        lvt += 1
                        if lvt % 2 == 0:
                            line = re.sub(r"^(\s*-\s+\S+\s+)\S+", lambda m: m.group(1) + twin, line, count=1)
                            renamed += 1
            elif line.startswith("COMPONENTS"):
                inside = True
            target.write(line)

    # top: one tile moved east, the die widened, a withdrawn memory added
    top_copy = bad / Path(args.top_def).name
    moved, widened = False, False
    with open_input(args.top_def, "DEF") as source, open(top_copy, "w") as target:
        dbu = None
        inside = False
        for line in source:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(words[3])
            elif line.startswith("DIEAREA"):
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                x1 = x0 + round((1 + args.widen) * (x1 - x0))
                line = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
                widened = True
            elif line.startswith("COMPONENTS"):
                if not (dbu and widened):
                    raise InputError(f"{args.top_def}: no UNITS or DIEAREA before COMPONENTS")
                inside = True
                line = f"COMPONENTS {int(words[1]) + 1} ;\n" + \
                    f"    - u_withdrawn_buffer {WITHDRAWN_MEMORY} + PLACED ( {x0 + 10 * dbu} {y0 + 2 * dbu} ) N ;\n"
            elif inside and line.startswith("END COMPONENTS"):
                inside = False
            elif inside and len(words) > 1 and words[0] == "-" and unescape(words[1]) == args.move_tile:
                shift = round(args.move * dbu)
                line = PLACEMENT.sub(lambda m: m.group(0).replace(f"( {m.group(1)} ", f"( {int(m.group(1)) + shift} ", 1), line)
                moved = True
            target.write(line)

    # floorplan log: the cell area raised by a tenth
    log_copy = bad / Path(args.floorplan_log).name
    raised = False
    lines = []
    with open_input(args.floorplan_log, "floorplan log") as source:
        for line in source:
            match = FLOORPLAN_LINE.match(line)
            if match:
                line = line.replace(f"cells {match.group(1)} ", f"cells {1.1 * float(match.group(1)):.1f} ", 1)
                raised = True
            lines.append(line)
    log_copy.write_text("".join(lines))

    # sign-off reports: the tile over its share and the rail sum over budget on VDD only
    tile_signoff, top_signoff = args.tile_signoff or args.tile_name, args.top_signoff or args.top_name
    write_report(base / f"{args.tile_name}.report.json", tile_signoff, args.tile_def, {"VDD": 0.8, "VSS": 0.7})
    write_report(base / f"{args.top_name}.report.json", top_signoff, args.top_def, {"VDD": 1.9, "VSS": 1.8})
    write_report(bad / f"{args.tile_name}.report.json", tile_signoff, str(tile_copy), {"VDD": 1.2, "VSS": 1.1})
    write_report(bad / f"{args.top_name}.report.json", top_signoff, str(top_copy), {"VDD": 1.9, "VSS": 1.8})

    print(f"alter: {renamed} of {lvt} LVT and RVT cells of the tile renamed to SLVT")
    print(f"alter: {args.move_tile} moved {args.move:g} um east, die {100 * args.widen:.0f}% wider, one {WITHDRAWN_MEMORY} at the top")
    print("alter: floorplan cell area raised by 10%; tile drop 1.2% on VDD, top 1.9%")
    if not (renamed and moved and widened and raised):
        print(f"alter: an alteration found nothing to change (SLVT {renamed}, tile moved {moved}, die {widened}, log {raised})")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check")
    run.add_argument("--tile-def", required=True)
    run.add_argument("--top-def", required=True)
    run.add_argument("--tile-lef", required=True, help="abstract of the tile, for its size")
    run.add_argument("--lef", nargs="+", required=True, help="cell and memory LEFs, for the areas")
    run.add_argument("--floorplan-log", required=True)
    run.add_argument("--tile-report")
    run.add_argument("--top-report")
    run.add_argument("--layout-only", action="store_true", help="leave out the IR split, which needs the sign-off reports")
    run.add_argument("--tile-limits", required=True)
    run.add_argument("--top-limits", required=True)
    run.add_argument("--tiles", type=int, required=True)
    run.add_argument("--tile-name", default="t1_tile")
    run.add_argument("--top-name", default="fergana_t1")
    run.add_argument("--tile-signoff", help="sign-off name of the tile's run, if not the tile's module name")
    run.add_argument("--top-signoff", help="sign-off name of the top's run, if not the top's module name")

    spoil = commands.add_parser("alter")
    spoil.add_argument("--tile-def", required=True)
    spoil.add_argument("--top-def", required=True)
    spoil.add_argument("--floorplan-log", required=True)
    spoil.add_argument("--lef", nargs="+", required=True)
    spoil.add_argument("--move-tile", required=True)
    spoil.add_argument("--move", type=float, default=5.0)
    spoil.add_argument("--widen", type=float, default=0.1)
    spoil.add_argument("--tile-name", default="t1_tile")
    spoil.add_argument("--top-name", default="fergana_t1")
    spoil.add_argument("--tile-signoff")
    spoil.add_argument("--top-signoff")
    spoil.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "check" and not args.layout_only and not (args.tile_report and args.top_report):
        parser.error("--tile-report and --top-report are needed unless --layout-only is given")
    try:
        return check(args) if args.command == "check" else alter(args)
    except InputError as error:
        print(f"TARGETS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
