#!/usr/bin/env python3
"""Manifest of the hand-off: every view with its size, sha256 and writer, and the commit it came from."""
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# what wrote each view, by the end of its name; the longest match holds
WRITERS = {
    ".gds": "flow/stream.tcl (stream_gds) in the final stage, copied from build/{level}/final",
    ".def": "flow/final.tcl (write_def), copied from build/{level}/final",
    ".spef": "flow/final.tcl (extract_parasitics, write_spef), copied from build/{level}/final",
    ".physical.v": "flow/final.tcl (write_verilog, fillers and taps included), copied from build/{level}/final",
    ".v": "flow/handoff_views.tcl (write_verilog -remove_cells: fillers, decaps, taps, end caps)",
    ".lef": "flow/views.tcl (write_abstract_lef) and flow/trim_abstract.py, copied from build/{level}/views",
    "_SS.lib": "flow/views.tcl (write_timing_model, SS), copied from build/{level}/views",
    "_TT.lib": "flow/views.tcl (write_timing_model, TT), copied from build/{level}/views",
    "_FF.lib": "flow/views.tcl (write_timing_model, FF), copied from build/{level}/views",
    ".func.sdc": "flow/handoff_views.tcl (write_sdc after load_mode func, constraints/{level}.sdc)",
    ".shift.sdc": "flow/handoff_views.tcl (write_sdc after load_mode shift, constraints/{level}.sdc)",
    ".scan_chains.txt": "scripts/scan_chains.py write, from {level}.physical.v",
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
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--readback", required=True, help="the read-back comparison, listed with the views")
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
            writer = WRITERS[max(ends, key=len)].format(level=level)
            rows.append((str(path.relative_to(root)), path.stat().st_size, sha256(path), writer))
    readback = Path(arguments.readback)
    if not readback.is_file() or not readback.read_text().rstrip().endswith("HANDOFF TIMING PASS"):
        problems.append(f"{readback}: missing or not passed")
    else:
        rows.append((str(readback.relative_to(root)), readback.stat().st_size, sha256(readback),
                     "scripts/handoff_timing.py on flow/handoff_timing.tcl sessions (make handoff)"))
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
