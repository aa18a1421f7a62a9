#!/usr/bin/env python3
"""Wires and routing tracks of the central channel between the two tile rows of a placed top."""
import argparse
import re
import shlex
import sys
from collections import Counter, defaultdict
from pathlib import Path

# name prefixes of the cells that the layout adds, as in scripts/count_cells.py
INSERTED = re.compile(r"^(clkbuf_\w+|hold\d+|input\d+|output\d+|(rebuffer|load_slew|max_length|wire|split|clone)\d+|scan_en_bound\d+)$")
BUFFER_CELL = re.compile(r"^(BUF|INV)")

KINDS = [("clock", re.compile(r"clk")), ("reset", re.compile(r"rst")), ("scan", re.compile(r"^scan_")),
         ("status", re.compile(r"^st_")), ("other", re.compile(r""))]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PORT = "PIN"


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {what} {path} ({error.strerror})") from None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# technology LEF

def read_tech(path):
    text = read_text(path, "technology LEF")
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        # properties are quoted strings that repeat the keywords, so they are cut out first
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body)
        body = re.sub(r"#.*", "", body)
        where = f"{path}: layer {name}"
        layer = {"name": name}
        for key in ("DIRECTION", "PITCH", "WIDTH", "OFFSET"):
            match = re.search(rf"^\s*{key}\s+([^;]+);", body, re.M)
            if match:
                layer[key.lower()] = match.group(1).split()
        if "direction" not in layer or "pitch" not in layer or "width" not in layer:
            raise InputError(f"{where} has no direction, pitch or width")
        layer["direction"] = layer["direction"][0]
        # a pitch or offset given as x and y: a horizontal layer's tracks step in y
        pick = 1 if layer["direction"] == "HORIZONTAL" else 0
        values = [number(v, where) for v in layer["pitch"]]
        layer["pitch"] = values[min(pick, len(values) - 1)]
        layer["width"] = number(layer["width"][0], where)
        if "offset" in layer:
            values = [number(v, where) for v in layer["offset"]]
            layer["offset"] = values[min(pick, len(values) - 1)]
        else:
            layer["offset"] = layer["pitch"] / 2
        # wide-wire spacing from a parallel run length table, the longest run's column
        layer["wide"] = []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
                layer["wide"].append((number(row[0], where), number(row[1].split()[-1], where)))
        spacing = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)
        if spacing:
            layer["spacing"] = number(spacing.group(1), where)
        elif layer["wide"]:
            layer["spacing"] = min(rule for _, rule in layer["wide"])
        else:
            raise InputError(f"{where} has no spacing rule")
        layers[name] = layer
    if not layers:
        raise InputError(f"{path}: no routing layer")
    return layers


def spacing_for(layer, width):
    rule = layer["spacing"]
    for least, spacing in layer["wide"]:
        if width >= least:
            rule = max(rule, spacing)
    return rule


def layer_range(text, layers):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text)
    if not match or match.group(1) not in layers or match.group(2) not in layers:
        raise InputError(f"layer range {text} is not two routing layers of the technology")
    names = list(layers)
    return names[names.index(match.group(1)):names.index(match.group(2)) + 1]


# tile abstract

def read_abstract(path):
    text = read_text(path, "tile abstract")
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise InputError(f"{path}: MACRO {name} has no SIZE")
    width, height = number(size.group(1), path), number(size.group(2), path)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) != "SIGNAL":
            continue
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise InputError(f"{path}: pin {pin} has a rectangle without a layer")
                rects.append((layer, *(number(v, f"{path}: pin {pin}") for v in words[1:5])))
        if not rects:
            raise InputError(f"{path}: pin {pin} has no shape")
        pins[pin] = rects
    if not pins:
        raise InputError(f"{path}: MACRO {name} has no signal pin")
    return {"name": name, "width": width, "height": height, "pins": pins}


# placed DEF

def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    def section(name):
        match = re.search(rf"^{name}\s+(\d+)\s*;\s*$(.*?)^END\s+{name}\s*$", text, re.S | re.M)
        if not match:
            raise InputError(f"{path}: no {name} section")
        entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise InputError(f"{path}: read {len(entries)} {name.lower()}, the header says {match.group(1)}")
        return entries

    components = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot parse component '{entry[:80]}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: bad location of {words[1]}") from None
        components[words[1].replace("\\", "")] = (words[2], place)

    ports = {}
    for entry in section("PINS"):
        words = entry.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: cannot parse pin '{entry[:80]}'")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    ports[words[1].replace("\\", "")] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                except (IndexError, ValueError):
                    raise InputError(f"{path}: bad location of pin {words[1]}") from None
                break

    nets = []
    for entry in section("NETS"):
        words = entry.split(None, 2)
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: cannot parse net '{entry[:80]}'")
        # the connections stand before the first '+', routing after it is skipped
        head = re.split(r"\s\+\s", " " + (words[2] if len(words) > 2 else "") + " ")[0]
        nets.append((words[1].replace("\\", ""),
                     [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in CONNECTION.findall(head)]))
    return {"scale": scale, "rows": rows, "components": components, "ports": ports, "nets": nets}


def transform(x, y, place, tile):
    origin_x, origin_y, orient = place
    width, height = tile["width"], tile["height"]
    mapped = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orient not in mapped:
        raise InputError(f"tile orientation {orient} is not handled")
    dx, dy = mapped[orient]
    return origin_x + dx, origin_y + dy


def kind_of(pin):
    return next(kind for kind, pattern in KINDS if pattern.search(pin))


# grid

def read_straps(path, settings):
    text = read_text(path, "grid script")
    straps = []
    for line in text.splitlines():
        words = shlex.split(line, comments=True) if line.strip().startswith("add_pdn_stripe") else []
        if not words:
            continue
        options = {}
        index = 1
        while index < len(words):
            if words[index] == "-followpins":
                options["followpins"] = True
                index += 1
            else:
                options[words[index].lstrip("-")] = words[index + 1] if index + 1 < len(words) else ""
                index += 2
        for key, value in list(options.items()):
            if isinstance(value, str):
                for name in re.findall(r"\$::env\((\w+)\)", value):
                    if name not in settings:
                        raise InputError(f"{path}: {name} is not among the settings given")
                    value = value.replace(f"$::env({name})", settings[name])
                options[key] = value
        for key in ("layer", "width"):
            if key not in options:
                raise InputError(f"{path}: add_pdn_stripe without -{key}: {line.strip()}")
        strap = {"layer": options["layer"], "width": number(options["width"], path),
                 "followpins": options.get("followpins", False)}
        if not strap["followpins"]:
            for key in ("pitch", "offset", "spacing"):
                if key not in options:
                    raise InputError(f"{path}: {options['layer']} straps without -{key}")
                strap[key] = number(options[key], path)
        straps.append(strap)
    if not straps:
        raise InputError(f"{path}: no add_pdn_stripe")
    return straps


def strap_centres(strap, low, high, rows, span):
    """Centres of a layer's supply shapes near [low, high] in y."""
    if strap["followpins"]:
        ys = sorted({row[1] for row in rows if row[0] < span[1] and row[2] > span[0]})
        if len(ys) < 2:
            raise InputError("too few rows to place the followpin rails")
        height = min(b - a for a, b in zip(ys, ys[1:]))
        edges = set(ys) | {y + height for y in ys}
        return sorted(y for y in edges if low - 1 <= y <= high + 1)
    centres = []
    pair = strap["width"] + strap["spacing"]
    k = int((low - 1 - strap["offset"]) // strap["pitch"])
    while strap["offset"] + k * strap["pitch"] <= high + 1:
        first = strap["offset"] + k * strap["pitch"]
        centres += [first, first + pair]
        k += 1
    return centres


def tracks(layer, straps, low, high, rows, span):
    pitch, width, spacing = layer["pitch"], layer["width"], layer["spacing"]
    first = layer["offset"] + pitch * -(-(low - layer["offset"]) // pitch)
    positions = []
    y = first
    # a wire keeps half its width and one spacing clear of the tile outlines
    while y <= high:
        if y - width / 2 >= low + spacing - 1e-9 and y + width / 2 <= high - spacing + 1e-9:
            positions.append(y)
        y += pitch
    taken = set()
    for strap in straps:
        if strap["layer"] != layer["name"]:
            continue
        clearance = strap["width"] / 2 + spacing_for(layer, max(width, strap["width"])) + width / 2
        for centre in strap_centres(strap, low, high, rows, span):
            taken |= {y for y in positions if abs(y - centre) < clearance - 1e-9}
    return len(positions), len(taken)


# channel

def analyse(args):
    layers = read_tech(args.tech_lef)
    tile = read_abstract(args.tile_lef)
    design = read_def(args.def_file)
    settings = dict(setting.split("=", 1) for setting in args.setting)
    straps = read_straps(args.grid, settings)
    signal_layers = layer_range(args.layers, layers)

    components = design["components"]
    tiles = {name: place for name, (cell, place) in components.items() if cell == tile["name"]}
    if not tiles:
        raise InputError(f"{args.def_file}: no instance of {tile['name']}")
    if any(place is None for place in tiles.values()):
        raise InputError(f"{args.def_file}: a tile is not placed")

    # rows and the channel between them
    rows = defaultdict(list)
    for name, place in tiles.items():
        rows[round(place[1], 3)].append(name)
    if len(rows) != 2:
        raise InputError(f"{args.def_file}: tiles stand in {len(rows)} rows, two expected")
    lower_y, upper_y = sorted(rows)
    low = lower_y + tile["height"]
    high = upper_y
    if high <= low:
        raise InputError(f"{args.def_file}: the tile rows overlap")
    span = (min(place[0] for place in tiles.values()), max(place[0] for place in tiles.values()) + tile["width"])

    # channel-edge pins: the shapes that touch the channel
    edge_pins = []
    for name, place in sorted(tiles.items()):
        facing = low if place[1] == lower_y else high
        found = 0
        for pin, rects in tile["pins"].items():
            layer, x0, y0, x1, y1 = rects[0]
            a = transform(x0, y0, place, tile)
            b = transform(x1, y1, place, tile)
            if min(a[1], b[1]) - 1e-6 <= facing <= max(a[1], b[1]) + 1e-6:
                edge_pins.append((name, pin, ((a[0] + b[0]) / 2, facing)))
                found += 1
        if not found:
            raise InputError(f"{name} has no pin on the channel")

    # logical nets, followed through the buffers that the layout inserted
    pin_net = {}
    for index, (_, connections) in enumerate(design["nets"]):
        for connection in connections:
            pin_net[connection] = index
    cell_pins = defaultdict(dict)
    for connection, index in pin_net.items():
        cell_pins[connection[0]][connection[1]] = index

    def is_buffer(inst):
        if inst == PORT or inst not in components:
            return False
        return (INSERTED.match(inst.rsplit("/", 1)[-1]) is not None and BUFFER_CELL.match(components[inst][0]) is not None
                and set(cell_pins[inst]) <= {"A", "Y"})

    def logical(index):
        nets, ends, stack = {index}, set(), [index]
        while stack:
            for inst, pin in design["nets"][stack.pop()][1]:
                if is_buffer(inst):
                    for other in cell_pins[inst].values():
                        if other not in nets:
                            nets.add(other)
                            stack.append(other)
                else:
                    ends.add((inst, pin))
        return frozenset(nets), ends

    def position(inst, pin):
        if inst == PORT:
            if pin not in design["ports"]:
                raise InputError(f"port {pin} is not placed")
            return design["ports"][pin]
        if inst in tiles:
            if pin not in tile["pins"]:
                raise InputError(f"{inst} has no pin {pin} in the abstract")
            layer, x0, y0, x1, y1 = tile["pins"][pin][0]
            a, b = transform(x0, y0, tiles[inst], tile), transform(x1, y1, tiles[inst], tile)
            return (a[0] + b[0]) / 2, (a[1] + b[1]) / 2
        if inst not in components or components[inst][1] is None:
            raise InputError(f"{inst} is no placed component")
        return components[inst][1][:2]

    groups = {}
    unconnected = Counter()
    for name, pin, _ in edge_pins:
        if (name, pin) not in pin_net:
            unconnected[kind_of(pin)] += 1
            continue
        nets, ends = logical(pin_net[name, pin])
        groups.setdefault(nets, {"ends": ends, "pins": []})["pins"].append((name, pin))

    pins_by_kind = Counter(kind_of(pin) for _, pin, _ in edge_pins)
    nets_by_kind = Counter()
    along_by_kind = Counter()
    for group in groups.values():
        kinds = {kind_of(pin) for _, pin in group["pins"]}
        if len(kinds) > 1:
            raise InputError(f"one net joins channel-edge pins of several kinds: {sorted(group['pins'])[:4]}")
        kind = kinds.pop()
        nets_by_kind[kind] += 1
        along = False
        for name, pin in group["pins"]:
            left, right = tiles[name][0], tiles[name][0] + tile["width"]
            for inst, end_pin in group["ends"]:
                if inst == name:
                    continue
                x = position(inst, end_pin)[0]
                if x < left - 1e-6 or x > right + 1e-6:
                    along = True
        along_by_kind[kind] += along

    # tracks along the channel
    track_rows = []
    for name in signal_layers:
        layer = layers[name]
        if layer["direction"] != "HORIZONTAL":
            continue
        total, taken = tracks(layer, straps, low, high, design["rows"], span)
        track_rows.append((name, layer["pitch"], total, taken, total - taken))
    if not track_rows:
        raise InputError(f"no horizontal layer among {args.layers}")

    return {"tiles": tiles, "rows": rows, "low": low, "high": high, "span": span, "edge_pins": edge_pins,
            "pins": pins_by_kind, "nets": nets_by_kind, "along": along_by_kind, "unconnected": unconnected,
            "tracks": track_rows}


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows) + "\n"


def report(args, result):
    lines = [f"Generated by scripts/channel_tracks.py from {args.def_file}, {args.tile_lef}, {args.tech_lef} and {args.grid}\n\n"]
    lines.append(f"{len(result['tiles'])} tiles in two rows; central channel from y = {result['low']:.3f} to"
                 f" {result['high']:.3f} um ({result['high'] - result['low']:.3f} um wide), x = {result['span'][0]:.3f}"
                 f" to {result['span'][1]:.3f} um ({result['span'][1] - result['span'][0]:.3f} um long)\n\n")

    kinds = [kind for kind, _ in KINDS]
    rows = [[kind, result["pins"][kind], result["unconnected"][kind], result["nets"][kind], result["along"][kind]]
            for kind in kinds]
    rows.append(["total"] + [sum(row[i] for row in rows) for i in range(1, 5)])
    lines.append("Channel-edge pins of the tiles and their nets, followed through inserted buffers; a net runs along"
                 " the channel when it joins a pin to anything outside that tile's column\n\n")
    lines.append(table(["kind", "pins", "unconnected", "nets", "along the channel"], rows))

    rows = [[name, f"{pitch:.3f}", total, taken, free] for name, pitch, total, taken, free in result["tracks"]]
    free = sum(row[4] for row in result["tracks"])
    rows.append(["total", "", sum(row[2] for row in result["tracks"]), sum(row[3] for row in result["tracks"]), free])
    lines.append(f"\nTracks along the channel on the horizontal signal layers of {args.layers}; a track is taken when a"
                 " wire on it would come closer than the layer's spacing to a supply strap or rail\n\n")
    lines.append(table(["layer", "pitch um", "tracks", "taken by supply", "free"], rows))

    wires = sum(result["along"].values())
    lines.append(f"\nwires along the channel {wires}, free tracks {free}, ratio {wires / free:.3f}\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tile-lef", required=True, help="tile abstract")
    parser.add_argument("--grid", required=True, help="top grid script with the add_pdn_stripe commands")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE for the grid script's $::env()")
    parser.add_argument("--layers", required=True, help="top signal layers, as M2-M7")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        if any("=" not in setting for setting in args.setting):
            raise InputError("a setting is not NAME=VALUE")
        text = report(args, analyse(args))
    except InputError as error:
        print(f"channel_tracks: {error}", file=sys.stderr)
        return 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
