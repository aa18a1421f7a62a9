#!/usr/bin/env python3
"""Decisions and samples per tile per cycle of the workload runs with segmentation symbols off and on."""

import argparse
import re
import shlex
import sys
from pathlib import Path


class Unusable(Exception):
    pass


def figures(log):
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Unusable(f"{log}: the run did not pass")
    found = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    for name in ("decisions_per_cycle", "tiles", "window_cycles"):
        if name not in found:
            raise Unusable(f"{log}: no FIGURE {name}")
    case = re.search(r"test workload, case (\S+),", text)
    if not case:
        raise Unusable(f"{log}: not a workload run")
    return found, case[1]


def summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Unusable(f"no case {folder}")
    lines = path.read_text().splitlines()
    return dict(line.split("=", 1) for line in lines[1:] if "=" in line)


def hex_lines(path):
    return [int(line, 16) for line in path.read_text().split()]


def plusarg(plusargs, name):
    values = [word.split("=", 1)[1] for word in shlex.split(plusargs) if word.startswith(f"+{name}=")]
    return values[0] if values else None


# Tile: the workload test repeats the case's full-size blocks that are first in their slot and not cut, and
# measures from the first block's done to the second-to-last one's, which spans the blocks between.
def tile_blocks(folder):
    loads = hex_lines(folder / "load.hex")
    lines = hex_lines(folder / "blocks.hex")
    entries = hex_lines(folder / "entries.hex")
    descriptors = [beat & ((1 << 64) - 1) for beat in loads if beat >> 67 & 1 and (beat >> 64) & 7 == 0]
    if len(descriptors) != len(lines):
        raise Unusable(f"{folder}: {len(descriptors)} descriptors and {len(lines)} blocks")
    blocks = []
    entry = 0
    for descriptor, line in zip(descriptors, lines):
        passes = line >> 16 & 0xFF
        ends = decisions = 0
        while ends < passes:
            if entries[entry] >> 15:
                ends += 1
            else:
                decisions += 1
            entry += 1
        blocks.append({"width": descriptor & 63, "height": descriptor >> 6 & 63, "slot": descriptor >> 28 & 7,
                       "marked": descriptor >> 31 & 1, "cut": line & 1, "decisions": decisions})
    if entry != len(entries):
        raise Unusable(f"{folder}: {len(entries) - entry} entries after the last block")
    return blocks


def tile_window(folder, repeat):
    blocks = tile_blocks(folder)
    pattern = []
    seen = set()
    for block in blocks:
        if block["slot"] not in seen and not block["cut"] and block["width"] == 32 and block["height"] == 32:
            pattern.append(block)
        seen.add(block["slot"])
    jobs = (pattern * repeat)[1:-1]
    if not jobs:
        raise Unusable(f"{folder}: no block inside the workload's window")
    marked = {block["marked"] for block in jobs}
    if len(marked) != 1:
        raise Unusable(f"{folder}: the workload's blocks are partly marked")
    return sum(b["decisions"] for b in jobs), sum(b["width"] * b["height"] for b in jobs), marked.pop()


# Top: every sample of the case, from the slot sizes in the precinct descriptors; the steady window takes
# the case's decisions per sample, since its precincts are drawn alike.
def top_case(folder, tiles):
    facts = summary(folder)
    if facts.get("n_tiles") != str(tiles):
        raise Unusable(f"{folder}: a case for {facts.get('n_tiles')} tiles, the top has {tiles}")
    if facts.get("decisions") != facts.get("decisions_max"):
        raise Unusable(f"{folder}: cut blocks leave the case's decisions uncertain")
    samples = 0
    for beat in hex_lines(folder / "input.hex"):
        if beat >> 67 & 1:
            word = beat & ((1 << 64) - 1)
            samples += sum((word >> (19 + 13 * slot) & 0x7F) * (word >> (26 + 13 * slot) & 0x3F) for slot in range(3))
    writes = hex_lines(folder / "ring.hex")
    if any(write >> 48 and write >> 32 & 0xFF in (0x01, 0x04) for write in writes):
        raise Unusable(f"{folder}: TILE_ENABLE or STYLE changes after the first precinct")
    enable = (1 << tiles) - 1
    style = 0
    for write in writes:
        if write >> 32 & 0xFF == 0x01:
            enable = write & ((1 << tiles) - 1)
        elif write >> 32 & 0xFF == 0x04:
            style = write & 1
    return int(facts["decisions"]), samples, style, bin(enable).count("1")


def measure(level, runs, logs, cases, tiles=1):
    lines = [line.strip() for line in runs.read_text().splitlines() if line.strip()]
    if len(lines) != 2:
        raise Unusable(f"{runs}: {len(lines)} runs, expected the run with the bit off and the one with it on")
    rows = []
    for index, (bit, plusargs) in enumerate(zip(("off", "on"), lines), start=1):
        found, case = figures(logs / f"run{index}.log")
        if plusarg(plusargs, "case") not in (None, case):
            raise Unusable(f"{logs}/run{index}.log ran case {case}, not that of {plusargs}")
        if level == "tile":
            repeat = plusarg(plusargs, "repeat")
            if repeat is None:
                raise Unusable(f"{runs}: the tile's runs must give +repeat")
            decisions, samples, marked = tile_window(cases / case, int(repeat))
            window = found["window_cycles"]
            measured = found["decisions_per_cycle"] * window
            # the window's ends can take in a few decisions of the block after it
            if abs(measured - decisions) > 1e-3 * decisions:
                raise Unusable(f"{logs}/run{index}.log: {measured:.0f} decisions in the window, the case's blocks "
                               f"there have {decisions}")
        else:
            decisions, samples, marked, enabled = top_case(cases / case, tiles)
            if found["tiles"] != enabled:
                raise Unusable(f"{logs}/run{index}.log: {found['tiles']:.0f} tiles, case {case} enables {enabled}")
        if marked != (bit == "on"):
            raise Unusable(f"case {case} has the bit {'on' if marked else 'off'} in the run meant with it {bit}")
        per_sample = decisions / samples
        rate = found["decisions_per_cycle"] / found["tiles"]
        rows.append((level, bit, case, rate, rate / per_sample, per_sample, found["window_cycles"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", nargs=2, metavar=("RUNS", "LOGS"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("RUNS", "LOGS"), required=True)
    parser.add_argument("--tiles", type=int, required=True, help="the top's tile count")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    cases = Path("tests/cases")
    try:
        rows = measure("tile", Path(args.tile[0]), Path(args.tile[1]), cases)
        top_cases = cases if args.tiles == 6 else cases / f"tiles{args.tiles}"
        rows += measure("top", Path(args.top[0]), Path(args.top[1]), top_cases, args.tiles)
    except (Unusable, OSError, ValueError, IndexError) as error:
        print(f"SEGMARK THROUGHPUT FAIL: {error}")
        return 1

    table = [f"{'level':6} {'bit':4} {'case':22} {'decisions/tile/cycle':>21} {'samples/tile/cycle':>19} "
             f"{'samples vs off':>15} {'decisions/sample':>17} {'window cycles':>14}"]
    off = {}
    for level, bit, case, rate, samples, per_sample, window in rows:
        off.setdefault(level, samples)
        change = f"{100 * (samples / off[level] - 1):+.2f}%"
        table.append(f"{level:6} {bit:4} {case:22} {rate:21.4f} {samples:19.4f} {change:>15} {per_sample:17.4f} "
                     f"{window:14.0f}")
    print("\n".join(table))
    if args.out:
        Path(args.out).write_text("\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
