#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import defaultdict

FLIPPED = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [statement.strip() for statement in match.group(2).split(";") if statement.strip().startswith("-")]
    return found


class Design:
    def __init__(self, path, sizes, classes):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = [float(v) / self.dbu for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(points)
        parts = sections(text)
        self.cells = {}
        for statement in parts.get("COMPONENTS", []):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
            if not place:
                self.cells[name] = dict(master=master, placed=False)
                continue
            x, y = float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu
            orient = place.group(4)
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.cells[name] = dict(master=master, placed=True, box=(x, y, x + width, y + height), orient=orient,
                                    kind=classes.get(master, ""))
        self.pins = {}
        for statement in parts.get("PINS", []):
            words = statement.split()
            name = unescape(words[1])
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = dict(layer=layer.group(1) if layer else None,
                                   at=(float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu) if place else None,
                                   use=use.group(1) if use else "SIGNAL")
        self.nets = {}
        for statement in parts.get("NETS", []):
            name = unescape(statement.split()[1])
            self.nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        self.supply_layers = set()
        for statement in parts.get("SPECIALNETS", []):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", statement))
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else 99


def edge_of(design, at):
    x0, y0, x1, y1 = design.die
    distances = {"west": abs(at[0] - x0), "east": abs(at[0] - x1), "south": abs(at[1] - y0), "north": abs(at[1] - y1)}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_common(design, settings, report):
    x0, y0, x1, y1 = design.die
    core = (x1 - x0) * (y1 - y0)
    unplaced = [name for name, cell in design.cells.items() if not cell["placed"]]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    placed = [cell for cell in design.cells.values() if cell["placed"]]
    macros = {name: cell for name, cell in design.cells.items() if cell["placed"] and cell["kind"].startswith("BLOCK")}
    if "CORE_UTILIZATION" in settings:
        area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in placed)
        utilization = area / core
        target = float(settings["CORE_UTILIZATION"])
        margin = float(settings["UTILIZATION_MARGIN"])
        report.check(target - 0.02 <= utilization <= target + margin,
                     f"utilization {100 * utilization:.1f}% against a start of {100 * target:.0f}% (+{100 * margin:.0f} points for repair)")

    halo = float(settings["MACRO_HALO"])
    intruders = 0
    for macro in macros.values():
        bx = macro["box"]
        keepout = (bx[0] - halo, bx[1] - halo, bx[2] + halo, bx[3] + halo)
        for cell in placed:
            if cell["kind"].startswith("BLOCK"):
                continue
            if overlap(cell["box"], keepout):
                intruders += 1
    report.check(intruders == 0, f"no cell within {halo} um of a macro ({intruders} found)")

    signal_top = layer_number(settings["SIGNAL_LAYERS"].split("-")[1])
    high = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL" and layer_number(pin["layer"]) > signal_top]
    report.check(not high, f"signal pins at or below {settings['SIGNAL_LAYERS'].split('-')[1]} ({len(high)} above)")
    supply = settings["SUPPLY_LAYER"]
    supply_pins = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply_pins and all(pin["layer"] == supply for pin in supply_pins.values()),
                 f"supply pins on {supply} ({sorted({p['layer'] for p in supply_pins.values()})})")
    report.check(design.supply_layers and max(map(layer_number, design.supply_layers)) == layer_number(supply),
                 f"grid reaches {supply} and no higher ({sorted(design.supply_layers, key=layer_number)})")
    return macros


def flop_clock_root(design, flop):
    net = design.net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        drivers = [(inst, pin) for inst, pin in design.nets[net]
                   if inst == "PIN" or pin in ("Y", "GCLK")]
        if not drivers:
            return None
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin
        master = design.cells[inst]["master"]
        net = design.net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
    return None


BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def reach(design, net, wanted):
    """Pins of the kinds wanted that a net reaches through buffers and inverters, and the nets passed."""
    found, nets, queue = [], [], [net]
    while queue:
        net = queue.pop()
        if net is None or net in nets:
            continue
        nets.append(net)
        for inst, pin in design.nets.get(net, []):
            if (inst, pin) in wanted or (inst == "PIN" and ("PIN", pin) in wanted):
                found.append((inst, pin))
            elif inst != "PIN" and pin == "A" and BUFFER.match(design.cells[inst]["master"]):
                queue.append(design.net_of.get((inst, "Y")))
    return found, nets


def trace_chain(design, scan_in, scan_out, flops):
    scan_inputs = {(flop, "SI") for flop in flops}
    order, net = [], design.net_of.get(("PIN", scan_in))
    for _ in range(len(flops) + 1):
        found, _ = reach(design, net, scan_inputs | {("PIN", scan_out)})
        if found == [("PIN", scan_out)]:
            return order, True
        if len(found) != 1 or found[0][0] == "PIN" or found[0][0] in order:
            return order, False
        order.append(found[0][0])
        net = design.net_of.get((found[0][0], "QN"))
    return order, False


def check_chains(design, settings, report, chains, flops):
    covered = set()
    first_stage = settings.get("SYNC_FIRST_STAGE")
    for scan_in, scan_out, rule in chains:
        order, closed = trace_chain(design, scan_in, scan_out, flops)
        report.check(closed and order, f"chain {scan_in} -> {scan_out} closed through {len(order)} scan flops")
        if order:
            ok, text = rule(order)
            report.check(ok, text)
            if first_stage:
                last = order[-1]
                report.check(not re.search(first_stage, last), f"chain {scan_out} ends on {last}, not a synchronizer's first stage")
        covered.update(order)
    missed = set(flops) - covered
    report.check(not missed, f"every scan flop on a chain ({len(missed)} left out)")
    plain = [name for name, cell in design.cells.items() if re.match(r"DFF", cell["master"])]
    report.check(not plain, f"no flop left without scan ({len(plain)} found)")


def memory_gates(design):
    """Clock gates that clock memories alone; the memories are on no chain, so their test enable is tied low."""
    gates = set()
    for name, cell in design.cells.items():
        if not re.match(r"^ICG", cell["master"]):
            continue
        loads = [term for term in design.nets.get(design.net_of.get((name, "GCLK")), []) if term != (name, "GCLK")]
        if loads and all(design.cells.get(inst, {}).get("master", "").startswith("fakeram") for inst, _ in loads):
            gates.add(name)
    return gates


def check_scan_enable(design, report, fanout_limit):
    held = memory_gates(design)
    enables = {(name, "SE") for name, cell in design.cells.items()
               if re.match(r"^(SDFH|ICG)", cell["master"]) and name not in held}
    found, nets = reach(design, design.net_of.get(("PIN", "scan_en")), enables)
    widest = max((sum(1 for term in design.nets[net] if term in enables) for net in nets), default=0)
    report.check(bool(enables) and len(found) == len(enables) and widest <= fanout_limit,
                 f"scan_en reaches all {len(enables)} scan and gate enables ({len(found)}) through a tree whose nets drive at most {widest} (limit {fanout_limit})")
    if held:
        tied = [name for name in held
                if any(re.match(r"^TIELO", design.cells.get(inst, {}).get("master", ""))
                       for inst, _ in design.nets.get(design.net_of.get((name, "SE")), []))]
        report.check(len(tied) == len(held) and not held & {inst for inst, _ in found},
                     f"the {len(held)} memory clock gates have their test enable tied low ({len(tied)}), off the scan enable tree")


def check_tile(design, settings, report):
    macros = check_common(design, settings, report)
    x0, y0, x1, y1 = design.die

    bad = {name: cell["orient"] for name, cell in macros.items() if cell["orient"] not in ("N", "FN")}
    report.check(not bad, "memories only mirrored about the y axis, never turned " + (str({n: FLIPPED[o] for n, o in bad.items()}) if bad else ""))
    band = float(settings["MACRO_EDGE_GAP"]) + max(cell["box"][3] - cell["box"][1] for cell in macros.values())
    low = [name for name, cell in macros.items() if cell["box"][1] < y1 - band - 0.01]
    report.check(not low, f"memories in a band of {band:.2f} um along the north edge, away from the channel ({low})")

    banks = sorted((c for n, c in macros.items() if re.search(settings["BANK_PATTERN"].replace("*", ".*"), n)), key=lambda c: c["box"][0])
    rings = [c for n, c in macros.items() if re.search(settings["RING_PATTERN"].replace("*", ".*"), n)]
    records = sorted((c for c in macros.values() if c["master"] == "fakeram7_64x28"), key=lambda c: c["box"][1])
    if len(banks) == 2:
        west, east = banks
        gap = east["box"][0] - west["box"][2]
        report.check(west["orient"] == "FN" and east["orient"] == "N" and gap >= float(settings["BANK_CHANNEL"]) - 0.1,
                     f"coefficient banks face each other across a {gap:.2f} um channel")
    else:
        report.check(False, f"two coefficient banks ({len(banks)} found)")
    if len(rings) == 1 and len(records) == 2:
        ring = rings[0]
        same_column = abs(records[0]["box"][0] - records[1]["box"][0]) < 0.01
        gap = records[0]["box"][0] - ring["box"][2]
        report.check(ring["orient"] == "FN" and all(r["orient"] == "N" for r in records) and same_column
                     and gap >= float(settings["RING_CHANNEL"]) - 0.1,
                     f"output ring faces the stacked record memories across a {gap:.2f} um channel")
    else:
        report.check(False, f"one output ring and two record memories ({len(rings)}, {len(records)} found)")

    sides = {"west": ("ld_in_", "rs_in_", "rq_out_"), "east": ("ld_out_", "rs_out_", "rq_in_")}
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL" or pin["at"] is None:
            continue
        want = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), "south")
        layer = "M5" if want == "south" else "M4"
        if edge_of(design, pin["at"]) != want or pin["layer"] != layer:
            wrong.append(name)
    report.check(not wrong, f"chain pins west and east on M4, the rest south on M5 ({len(wrong)} misplaced: {wrong[:4]})")
    unpaired = [name for name, pin in design.pins.items() if name.startswith(sides["west"])
                for partner in [name.replace("_in_", "_out_") if "_in_" in name else name.replace("_out_", "_in_")]
                if partner not in design.pins or abs(design.pins[partner]["at"][1] - pin["at"][1]) > 0.001]
    report.check(not unpaired, f"each chain input shares its track with the matching output ({len(unpaired)} apart)")

    flops = {name for name, cell in design.cells.items() if cell["master"].startswith("SDFH")}
    center = {name: (design.cells[name]["box"][0] + design.cells[name]["box"][2]) / 2 for name in flops}
    cut = sorted(center.values())[len(center) // 2] if center else 0.0
    drift = float(settings["SCAN_DRIFT"])

    def half(side):
        def rule(order):
            outside = [name for name in order if (center[name] > cut + drift if side == "west" else center[name] < cut - drift)]
            allowed = int(float(settings["SCAN_DRIFT_SHARE"]) * len(order))
            return len(outside) <= allowed, f"chain on the {side} half of the flops, cut at x = {cut:.1f} um ({len(outside)} flops over {drift} um beyond it, at most {allowed})"
        return rule

    check_chains(design, settings, report, [("scan_in[0]", "scan_out[0]", half("west")), ("scan_in[1]", "scan_out[1]", half("east"))], flops)
    check_scan_enable(design, report, int(settings.get("SCAN_ENABLE_FANOUT", "64")))


def check_top(design, settings, report):
    macros = check_common(design, settings, report)
    x0, y0, x1, y1 = design.die
    tiles = {name: cell for name, cell in macros.items() if cell["master"] == "t1_tile"}
    tiles_wanted = int(settings["N_TILES"])
    report.check(len(tiles) == tiles_wanted, f"{tiles_wanted} tiles placed ({len(tiles)} found)")
    aspect = (x1 - x0) / (y1 - y0)
    report.check(1.8 <= aspect <= 2.2, f"die aspect {aspect:.2f}, about 2:1")

    rows = defaultdict(list)
    for name, cell in tiles.items():
        rows[round(cell["box"][1], 1)].append(cell)
    levels = sorted(rows)
    report.check(len(levels) == 2, f"tiles in two rows ({len(levels)} found)")
    if len(levels) == 2:
        lower, upper = rows[levels[0]], rows[levels[1]]
        report.check(all(c["orient"] == "FS" for c in lower) and all(c["orient"] == "N" for c in upper),
                     "lower row mirrored about the x axis, upper row as drawn, both facing the central channel")
        report.check(len(upper) - len(lower) in (0, 1), f"upper row takes the odd tile ({len(lower)} below, {len(upper)} above)")
        widest = float(settings["TILE_CHANNEL_MAX"])
        gaps = []
        for row in (lower, upper):
            row.sort(key=lambda c: c["box"][0])
            gaps += [b["box"][0] - a["box"][2] for a, b in zip(row, row[1:])]
        report.check(all(0 < gap <= widest + 0.01 for gap in gaps), f"channels between tiles at most {widest} um ({[round(g, 2) for g in gaps]})")

    blocks = sum((c["box"][2] - c["box"][0] + 2 * float(settings["MACRO_HALO"])) * (c["box"][3] - c["box"][1] + 2 * float(settings["MACRO_HALO"]))
                 for c in tiles.values())
    logic = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in design.cells.values()
                if c["placed"] and not c["kind"].startswith("BLOCK"))
    density = logic / ((x1 - x0) * (y1 - y0) - blocks)
    report.check(density <= float(settings["PLACE_DENSITY"]),
                 f"cells fill {100 * density:.1f}% of the area outside the tiles (placement target {100 * float(settings['PLACE_DENSITY']):.0f}%)")
    in_channels = []
    if len(levels) == 2:
        for row in (lower, upper):
            for left, right in zip(row, row[1:]):
                channel = (left["box"][2], left["box"][1], right["box"][0], left["box"][3])
                in_channels += [name for name, cell in design.cells.items() if cell["placed"] and not cell["kind"].startswith(("BLOCK", "CORE WELLTAP"))
                                and channel[0] < (cell["box"][0] + cell["box"][2]) / 2 < channel[2] and channel[1] < (cell["box"][1] + cell["box"][3]) / 2 < channel[3]]
    report.check(not in_channels, f"channels between tiles hold no logic ({len(in_channels)} cells: {in_channels[:3]})")

    sides = {"west": ("coef_",), "east": ("pkt_",)}
    wrong = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL" and pin["at"] is not None
             and edge_of(design, pin["at"]) != next((side for side, prefixes in sides.items() if name.startswith(prefixes)), "south")]
    report.check(not wrong, f"coef_ pins west, pkt_ pins east, ring, scan, clocks and resets south ({len(wrong)} misplaced: {wrong[:4]})")

    chains = []
    for tile in range(tiles_wanted):
        for half in (0, 1):
            chain = 2 * tile + half
            chains.append((f"scan_in[{chain}]", f"scan_out[{chain}]", tile, half))
    open_tiles = []
    for scan_in, scan_out, tile, half in chains:
        inner, _ = reach(design, design.net_of.get(("PIN", scan_in)), {(name, f"scan_in[{half}]") for name in tiles})
        outer = [name for name in tiles
                 if ("PIN", scan_out) in reach(design, design.net_of.get((name, f"scan_out[{half}]")), {("PIN", scan_out)})[0]]
        if len(inner) != 1 or [inner[0][0]] != outer:
            open_tiles.append(scan_in)
    report.check(not open_tiles, f"each tile chain runs from its scan_in to its scan_out port ({open_tiles})")

    flops = {name for name, cell in design.cells.items() if cell["master"].startswith("SDFH")}

    def domain(clock):
        def rule(order):
            roots = {flop_clock_root(design, flop) for flop in order}
            return roots == {clock}, f"chain clocked by {clock} alone ({sorted(map(str, roots))})"
        return rule

    core, ring = 2 * tiles_wanted, 2 * tiles_wanted + 1
    check_chains(design, settings, report, [(f"scan_in[{core}]", f"scan_out[{core}]", domain("core_clk")),
                                            (f"scan_in[{ring}]", f"scan_out[{ring}]", domain("ring_clk"))], flops)
    check_scan_enable(design, report, int(settings.get("SCAN_ENABLE_FANOUT", "64")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=[], help="NAME=VALUE words of the flow's settings")
    parser.add_argument("--only", choices=("scan-enable",), help="one check alone, on a layout of any stage")
    args = parser.parse_args()

    title = "SCAN ENABLE" if args.only else "FLOORPLAN"
    settings = dict(word.split("=", 1) for word in args.settings)
    try:
        open(args.def_file).close()
        sizes, classes = read_lef(args.lef)
        design = Design(args.def_file, sizes, classes)
    except OSError as error:
        sys.exit(f"{title} FAIL: cannot read {error.filename} ({error.strerror})")
    report = Report()
    if args.only:
        check_scan_enable(design, report, int(settings.get("SCAN_ENABLE_FANOUT", "64")))
    elif args.level == "tile":
        check_tile(design, settings, report)
    else:
        check_top(design, settings, report)
    print(f"{title} {'FAIL' if report.failures else 'PASS'}: {report.failures} failed, {args.def_file}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
