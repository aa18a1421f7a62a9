#!/usr/bin/env python3
"""Write the memory power record from the whole sign-off runs of the tile and the top."""
import argparse
import csv
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

# the specification's power for each memory, in mW
SPECIFIED_MW = {"fakeram_256x64": 3.0, "fakeram7_64x28": 1.0}
MEMORY = re.compile(r"^fakeram")
NETS = ("VDD", "VSS")
CLOCK_PORT = "core_clk"
RELATIVE = 1e-9

WATTS = re.compile(r"^set ::so::watts \[list (.*)\]\s*$")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
RUN = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)")
CLOCK_ENERGY = re.compile(r"pin\(clk\)\s*\{.*?rise_power\([^)]*\)\s*\{.*?values\s*\(\s*\"\s*([\d.eE+-]+)"
                          r".*?fall_power\([^)]*\)\s*\{.*?values\s*\(\s*\"\s*([\d.eE+-]+)", re.S)


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"no {what} {path} ({error.strerror})") from None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def close(a, b):
    return abs(a - b) <= RELATIVE * max(abs(a), abs(b), 1e-12) + 1e-15


def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path, "sign-off report"))
        figures = report["figures"]
        power = report["checks"]["power"]
        ir = report["checks"]["ir"]
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: unreadable ({error})") from None
    if report.get("not_run"):
        raise InputError(f"{path}: checks not run ({', '.join(report['not_run'])}); a whole run is needed")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = RUN.search(total)
    if not match:
        raise InputError(f"{path}: the power check names no workload run")
    return {"report": report, "figures": figures, "workload": match.group(1), "mode": match.group(2),
            "corner": match.group(3), "ir_status": ir.get("status"), "power_notes": power.get("notes", [])}


def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    rows = {}
    lines = read_text(path, "power table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = {"cell": fields[1], "internal": float(fields[2]), "switching": float(fields[3]),
                               "leakage": float(fields[4]), "total": float(fields[5])}
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unreadable line") from None
    return rows


def read_ir_watts(folder, net):
    path = Path(folder) / "ir" / f"{net}.tcl"
    for line in read_text(path, "IR script").splitlines():
        match = WATTS.match(line)
        if match:
            words = [unescape(word) for word in QUOTED.findall(match.group(1))]
            if len(words) % 2:
                raise InputError(f"{path}: odd watts list")
            try:
                return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
            except ValueError:
                raise InputError(f"{path}: unreadable watts") from None
    raise InputError(f"{path}: no watts list")


def read_activity(folder, names):
    path = Path(folder) / "activity" / "activity.tcl"
    wanted = {f"{name}.{pin}": (name, pin) for name in names for pin in ("clk", "ce_in", "we_in")}
    wanted[CLOCK_PORT] = (None, CLOCK_PORT)
    found = {}
    for line in read_text(path, "activity").splitlines():
        match = ACTIVITY.match(line)
        if match and unescape(match.group(1)) in wanted:
            found[wanted[unescape(match.group(1))]] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(wanted.values()) - set(found))
    if missing:
        raise InputError(f"{path}: no activity for {', '.join(f'{name}.{pin}' for name, pin in missing)}")
    return found


def clock_energy(folder, cell):
    for path in sorted((Path(folder) / "power").glob("macro*.lib")):
        text = read_text(path, "Liberty view")
        start = text.find(f"cell({cell})")
        if start >= 0:
            match = CLOCK_ENERGY.search(text, start)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise InputError(f"{folder}/power: no clock pin energy of {cell}")


def macro_mw(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    seen = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.loads(read_text(path, "sign-off configuration"))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
        includes = data.get("include", [])
        pending.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            if cell in seen and seen[cell] != value:
                raise InputError(f"{path}: macro_mw of {cell} given twice")
            seen[cell] = float(value)
    return seen


def def_digest_and_count(path):
    sha = hashlib.sha256()
    count = None
    try:
        with open(path, "rb") as layout:
            for block in iter(lambda: layout.read(1 << 20), b""):
                sha.update(block)
        with open(path) as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    count = int(line.split()[1])
                    break
    except OSError as error:
        raise InputError(f"no DEF {path} ({error.strerror})") from None
    if count is None:
        raise InputError(f"{path}: no COMPONENTS")
    return sha.hexdigest(), count


def check_run(report, def_path, runs_path, run):
    digest, count = def_digest_and_count(def_path)
    if report["report"].get("inputs", {}).get(def_path) != digest:
        raise InputError(f"the sign-off report was not made on {def_path} as it is now")
    text = read_text(runs_path, "run table")
    row = next((row for row in csv.DictReader(text.splitlines()) if row["run"] == run), None)
    if row is None:
        raise InputError(f"{runs_path}: no run {run}")
    if int(row["instances"]) != count:
        raise InputError(f"{def_path} has {count} instances, run {run} {row['instances']}")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-signoff", required=True, help="sign-off folder of the tile's whole run")
    parser.add_argument("--top-signoff", required=True, help="sign-off folder of the top's whole run")
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--tile-name", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--specified", action="append", default=[], metavar="CELL=MW",
                        help="the specification's power of a memory where it differs from the 0.9 GHz figure")
    args = parser.parse_args()
    for item in args.specified:
        cell, _, value = item.partition("=")
        try:
            SPECIFIED_MW[cell] = float(value)
        except ValueError:
            parser.error(f"--specified {item}: not CELL=MW")

    faults = []
    try:
        tile = read_report(args.tile_signoff)
        top = read_report(args.top_signoff)
        check_run(tile, args.tile_def, args.runs, args.tile_run)
        check_run(top, args.top_def, args.runs, args.top_run)
        tile_rows = read_instances(args.tile_signoff)
        top_rows = read_instances(args.top_signoff)
        tile_ir = {net: read_ir_watts(args.tile_signoff, net) for net in NETS}
        top_ir = {net: read_ir_watts(args.top_signoff, net) for net in NETS}
        configured = macro_mw(args.tile_config)
        memories = {name: row for name, row in tile_rows.items() if MEMORY.match(row["cell"])}
        if not memories:
            raise InputError(f"{args.tile_signoff}/power/instances.tsv: no memory")
        activity = read_activity(args.tile_signoff, memories)
        energy = {cell: clock_energy(args.tile_signoff, cell) for cell in {row["cell"] for row in memories.values()}}
        tile_power = tile["figures"]["power_mw"] / 1e3
        macro_figure = tile["figures"]["macro_power_mw"] / 1e3
        top_macro_figure = top["figures"]["macro_power_mw"] / 1e3
    except (InputError, KeyError) as error:
        print(f"memory_power: {error}", file=sys.stderr)
        return 1

    # each memory of the tile: Liberty, configured estimate, the power check and the IR figure
    rows = []
    check_sum = 0.0
    for name in sorted(memories):
        row = memories[name]
        cell = row["cell"]
        if cell not in configured or cell not in SPECIFIED_MW:
            faults.append(f"{cell} has no macro_mw in {args.tile_config} or no figure in the specification")
            continue
        counted = row["total"] + configured[cell] / 1e3
        check_sum += counted
        figures = [tile_ir[net].get(name) for net in NETS]
        if any(figure is None for figure in figures):
            faults.append(f"{name} has no power in the tile's IR scripts")
            continue
        for net, figure in zip(NETS, figures):
            if not close(figure, counted):
                faults.append(f"{name}: IR on {net} takes {mw(figure)} mW, the power check {mw(counted)} mW")
        rows.append({"name": name, "cell": cell, "internal": row["internal"], "switching": row["switching"],
                     "leakage": row["leakage"], "configured": configured[cell] / 1e3, "counted": counted,
                     "ir": figures[0], "specified": SPECIFIED_MW[cell] / 1e3,
                     "enabled": activity[(name, "ce_in")][1], "written": activity[(name, "we_in")][1],
                     "clock_rate": activity[(name, "clk")][0]})
    if not close(check_sum, macro_figure):
        faults.append(f"memories add up to {mw(check_sum)} mW, the tile's macro_power_mw is {mw(macro_figure)}")

    # each tile at the top: its own run's power in the power check and in the IR
    blocks = {name: row for name, row in top_rows.items() if row["cell"] == args.tile_name}
    if not blocks:
        faults.append(f"{args.top_signoff}/power/instances.tsv: no {args.tile_name}")
    if not close(top_macro_figure, sum(row["total"] for row in blocks.values()) + len(blocks) * tile_power):
        faults.append(f"the top's macro_power_mw {mw(top_macro_figure)} is not"
                      f" {len(blocks)} tiles of {mw(tile_power)} mW")
    block_rows = []
    for name in sorted(blocks):
        figures = [top_ir[net].get(name) for net in NETS]
        if any(figure is None or not close(figure, tile_power) for figure in figures):
            faults.append(f"{name}: IR takes {figures} W, not the tile's {mw(tile_power)} mW")
            continue
        block_rows.append([f"``{name}``", mw(tile_power), mw(check_sum), mw(figures[0])])
    if faults:
        for fault in faults:
            print(f"memory_power: {fault}", file=sys.stderr)
        return 1

    # the record
    shapes = [cell for cell in SPECIFIED_MW if any(row["cell"] == cell for row in rows)]
    table_rows = [[f"``{row['name']}``", f"``{row['cell']}``", f"{100 * row['enabled']:.1f}%", mw(row["internal"]),
                   mw(row["leakage"]), mw(row["configured"]), mw(row["counted"]), mw(row["ir"]), mw(row["specified"])]
                  for row in rows]
    below = [row for row in rows if row["ir"] < row["specified"]]
    smallest = {cell: min(row["ir"] for row in rows if row["cell"] == cell) for cell in shapes}
    # Behind a clock gate the memories' clock pins toggle at their own rates, so the clock energy is
    # given at the core clock's rate and each memory draws its share of it.
    fastest = activity[(None, CLOCK_PORT)][0]
    gated = any(row["clock_rate"] < fastest * 0.999 for row in rows)
    clock_mw = {cell: sum(energy[cell]) / 2 * 1e-12 * fastest for cell in shapes}
    if len({energy[cell] for cell in shapes}) == 1 and gated:
        rise, fall = energy[shapes[0]]
        shares = ", ".join(f"{100 * row['clock_rate'] / fastest:.2f}%" for row in rows)
        clock = (f"Every shape carries {rise:g} pJ on a rising and {fall:g} pJ on a falling edge of ``clk``,"
                 f" which is {clock_mw[shapes[0]] * 1e3:.2f} mW at every edge of ``{CLOCK_PORT}``."
                 f" The memories' clocks come through gates, and their pins see {shares} of those edges in the"
                 f" order of the table.")
    elif len({energy[cell] for cell in shapes}) == 1:
        rise, fall = energy[shapes[0]]
        clock = (f"Every shape carries {rise:g} pJ on a rising and {fall:g} pJ on a falling edge of ``clk``,"
                 f" which is {clock_mw[shapes[0]] * 1e3:.2f} mW at the workload's clock whatever the access rate.")
    else:
        clock = "On ``clk`` " + ", ".join(
            f"``{cell}`` carries {energy[cell][0]:g} pJ on a rising and {energy[cell][1]:g} pJ on a falling edge"
            f" ({clock_mw[cell] * 1e3:.2f} mW at the workload's clock)" for cell in shapes) + "."
    leakages = sorted({round(row["leakage"], 6) for row in rows})
    leakage = (f"Leakage is {mw(leakages[0])} mW for every memory." if len(leakages) == 1 else
               f"Leakage is {mw(leakages[0])} to {mw(leakages[-1])} mW.")
    drop = next((item["text"] for item in tile["report"]["checks"]["ir"].get("items", [])
                 if item.get("name") == "drop/VDD"), "not given")
    top_drop = next((item["text"] for item in top["report"]["checks"]["ir"].get("items", [])
                     if item.get("name") == "drop/VDD"), "not given")
    tiles_alike = all(row[1:] == block_rows[0][1:] for row in block_rows)
    if tiles_alike:
        block_rows = [[f"every tile ({block_rows[0][0]} to {block_rows[-1][0]})"] + block_rows[0][1:]]
    if below:
        verdict = ("The tile's IR check rests on less than the specification's figures for "
                   + ", ".join(f"``{row['name']}``" for row in below) + ".")
    else:
        verdict = ("The tile's IR check rests on more than the specification's figures, because the Liberty power"
                   " comes on top of the configured estimate: the smallest figure of each shape is "
                   + ", ".join(f"{smallest[cell] * 1e3:.2f} mW for ``{cell}`` against {SPECIFIED_MW[cell]:g} mW"
                               for cell in shapes) + ".")

    def paragraph(words):
        return textwrap.fill(" ".join(words.split()), width=100, break_on_hyphens=False)

    parts = [
        "============\nMemory power\n============",
        paragraph(f"""This record is written by ``scripts/memory_power.py`` (``make memory-power``) from the whole
            sign-off runs of the tile ({args.tile_run}) and the top ({args.top_run}), and is regenerated rather than
            edited. The memories have typical-only views, so every figure here is an estimate."""),
        "Tile\n====",
        paragraph(f"""The power check runs the workload ``{tile['workload']}`` on the final netlist of
            {args.tile_run} in the mode ``{tile['mode']}`` at the corner {tile['corner']}, and takes each memory's
            internal and leakage power from its Liberty view with that activity. It then adds the configured
            estimate ``macro_mw`` to each instance ("""
                  + ", ".join(f"{configured[cell]:g} mW for ``{cell}``" for cell in shapes)
                  + """). The IR check takes the same sum for each memory, on both supply nets. Figures are in mW,
            and ``ce_in high`` is the share of the workload's cycles with the memory enabled."""),
        rst_table(["instance", "shape", "ce_in high", "Liberty internal", "Liberty leakage", "configured",
                   "power check", "IR", "specification"], table_rows).rstrip(),
        paragraph(f"""The Liberty internal power is almost all clock. {clock} {leakage} The memories add up to
            {mw(check_sum)} mW of the tile's {mw(tile_power)} mW. The IR check's line for VDD reads::""")
        + f"\n\n   {drop}",
        "Top\n===",
        paragraph(f"""The top holds no memory of its own. Its power check counts each tile as a block with the power
            of the tile's own run, {mw(tile_power)} mW, and its IR check puts that figure on the tile instance as a
            whole, so the memories enter the top's IR only inside it. The IR check's line for VDD in {args.top_run}
            reads::""") + f"\n\n   {top_drop}",
        rst_table(["tile", "tile's own run", "of which memories", "IR"], block_rows).rstrip(),
        "Against the specification\n=========================",
        paragraph("The specification asks the IR analysis to take "
                  + ", ".join(f"{SPECIFIED_MW[cell]:g} mW for each ``{cell}``" for cell in shapes)
                  + f". {verdict} At the top every tile carries its whole run's power, memories included."),
        paragraph("""Not covered: power at the slow and fast corners, glitch power (the activity comes from a run
            without cell delays), and any access energy beyond what the kit's Liberty views state."""),
    ]
    text = "\n\n".join(parts) + "\n"
    Path(args.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
