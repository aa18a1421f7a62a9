#!/usr/bin/env python3
"""Manifest of the hand-off: every view with its size, sha256 and writer, and the commit it came from."""
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# what wrote each view, by the end of its name; the longest match holds
WRITERS = {
    ".gds": "flow/stream.tcl (stream_gds) in the final stage, copied from {build}/{level}/final",
    ".def": "{final} (write_def), copied from {build}/{level}/final",
    ".spef": "{final} (extract_parasitics, write_spef), copied from {build}/{level}/final",
    ".physical.v": "{final} (write_verilog, fillers and taps included), copied from {build}/{level}/final",
    ".v": "flow/handoff_views.tcl (write_verilog -remove_cells: fillers, decaps, taps, end caps)",
    ".lef": "flow/views.tcl (write_abstract_lef) and flow/trim_abstract.py, from {build}/{level}/views with the supply "
            "pins on the join layer only (trim_abstract.py --supply-layer)",
    "_SS.lib": "flow/views.tcl (write_timing_model, SS), copied from {build}/{level}/views",
    "_TT.lib": "flow/views.tcl (write_timing_model, TT), copied from {build}/{level}/views",
    "_FF.lib": "flow/views.tcl (write_timing_model, FF), copied from {build}/{level}/views",
    ".func.sdc": "flow/handoff_views.tcl (write_sdc after load_mode func, constraints/{level}.sdc)",
    ".shift.sdc": "flow/handoff_views.tcl (write_sdc after load_mode shift, constraints/{level}.sdc)",
    ".scan_chains.txt": "scripts/scan_chains.py write, from {level}.physical.v",
}
# what an ECO's hand-off adds: its patches and, for each level, its changes
ECO_WRITERS = {
    ".patch": "the ECO's patch of the locked sources, copied from eco/",
    ".netlist_changes.tsv": "scripts/eco_netlist.py (the netlist patch's added and removed cells and changed endpoints), "
                            "copied from {build}/{level}/eco_netlist",
    ".layout_changes.txt": "flow/eco.tcl (cells added, removed and resized and nets routed again against the start), "
                           "copied from {build}/{level}/final/reports",
}
MEMORY_WRITERS = {
    "lef": "flow/release_macros.py from the kit's fakeram LEF, copied from build/macros/lef",
    "lib": "flow/release_macros.py from the kit's fakeram Liberty, copied from build/macros/lib",
}


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", default="build", help="build folder that the views were copied from")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--memories", nargs="+", required=True, help="memory shapes whose LEF and Liberty go along")
    parser.add_argument("--readback", required=True, help="the read-back comparison, listed with the views")
    parser.add_argument("--supply-pins", required=True, help="the supply pin check of the abstracts, listed with the views")
    parser.add_argument("--final-script", default="flow/final.tcl", help="the script that wrote the final layouts")
    parser.add_argument("--eco", action="store_true", help="the hand-off of an ECO, with its patches and changes in eco/")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root)
    rows = []
    problems = []
    for level in arguments.levels:
        folder = root / level
        files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
        if not files:
            problems.append(f"{folder}: no views")
        for path in files:
            ends = [end for end in WRITERS if path.name == level + end]
            if not ends:
                problems.append(f"{path}: not a view of the hand-off; remove it")
                continue
            writer = WRITERS[max(ends, key=len)].format(level=level, build=arguments.build, final=arguments.final_script)
            rows.append((str(path.relative_to(root)), path.stat().st_size, sha256(path), writer))

    if arguments.eco:
        folder = root / "eco"
        files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
        kinds = {end: [path for path in files if path.name.endswith(end)] for end in ECO_WRITERS}
        if not kinds[".patch"]:
            problems.append(f"{folder}: no patch")
        for level in arguments.levels:
            for end in (".netlist_changes.tsv", ".layout_changes.txt"):
                if not (folder / (level + end)).is_file():
                    problems.append(f"{folder / (level + end)}: missing")
        for path in files:
            ends = [end for end in ECO_WRITERS if path.name.endswith(end)]
            if not ends:
                problems.append(f"{path}: not a file of the ECO's hand-off; remove it")
                continue
            level = path.name.split(".")[0]
            rows.append((str(path.relative_to(root)), path.stat().st_size, sha256(path),
                         ECO_WRITERS[ends[0]].format(level=level, build=arguments.build)))

    macros = root / "macros"
    expected = {macros / kind / f"{name}.{kind}": kind for name in arguments.memories for kind in MEMORY_WRITERS}
    found = set(path for path in macros.rglob("*") if path.is_file()) if macros.is_dir() else set()
    for path in sorted(found - set(expected)):
        problems.append(f"{path}: not a memory view of the hand-off; remove it")
    for path, kind in sorted(expected.items()):
        if path not in found:
            problems.append(f"{path}: missing")
            continue
        rows.append((str(path.relative_to(root)), path.stat().st_size, sha256(path), MEMORY_WRITERS[kind]))

    for path, verdict, writer in (
            (arguments.readback, "HANDOFF TIMING PASS",
             "scripts/handoff_timing.py on flow/handoff_timing.tcl sessions (make handoff)"),
            (arguments.supply_pins, "SUPPLY PINS PASS", "scripts/check_supply_pins.py on both abstracts (make handoff)")):
        path = Path(path)
        if not path.is_file() or not path.read_text().rstrip().endswith(verdict):
            problems.append(f"{path}: missing or not passed")
        else:
            rows.append((str(path.relative_to(root)), path.stat().st_size, sha256(path), writer))
    if problems:
        for problem in problems:
            print(f"handoff manifest: {problem}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    state = f"dirty, {len(changed)} files changed or new: {' '.join(changed)}" if changed else "clean"
    width = max(len(row[0]) for row in rows)
    lines = [f"# Fergana-T1 hand-off, written by make handoff at commit {commit}",
             f"# working tree: {state}",
             f"# {'view':<{width - 2}} {'bytes':>11}  {'sha256':<64}  writer"]
    lines += [f"{name:<{width}} {size:>11}  {digest}  {writer}" for name, size, digest, writer in rows]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
