#!/usr/bin/env python3
"""The memory readers' assertions on the tile bench, and a mutant for each that they must catch.

Every reader takes a memory's word only in the cycle after its read, because the kit's memory gives x
after a cycle without an enable, where a gated one keeps its word. The benches' memory models keep
it too, so the bench alone cannot see a reader that takes the word late; the assertions can. The
clean sources must pass every tile run with assertions on; each mutant moves one reader's capture,
or one memory's read enable, by an edge and must fail on that reader's assertion.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name: (file, text, replacement, assertion that must fire)
MUTANTS = {
    "coef_buffer_late": (
        "rtl/tile/t1_coef_buffer.sv",
        "      read_done <= read_issued;\n",
        "      read_late <= read_issued;\n      read_done <= read_late;\n",
        "read_after_bank_read"),
    "record_reader_late": (
        "rtl/tile/t1_record_reader.sv",
        "      read_valid <= issued_valid;\n",
        "      read_late <= issued_valid;\n      read_valid <= read_late;\n",
        "read_after_grant"),
    "readback_ring_late": (
        "rtl/tile/t1_readback.sv",
        "      fetched_valid <= issued_valid;\n",
        "      fetched_late <= issued_valid;\n      fetched_valid <= fetched_late;\n",
        "ring_read_after_grant"),
    "estimator_early": (
        "rtl/tile/t1_estimator.sv",
        "            state <= WAIT_MACRO;\n",
        "            state <= WAIT_DATA;\n",
        "record_after_grant"),
    "ring_read_not_enabled": (
        "rtl/tile/t1_output_ring.sv",
        "      ring_ce <= word_accept || read_req;\n",
        "      ring_ce <= word_accept;\n",
        "granted_read_enables_ring"),
    "pool_read_not_enabled": (
        "rtl/tile/t1_record_pool.sv",
        "                   || (read_grant && read_record[0] == m[0]);\n",
        ";\n",
        "granted_read_enables_macro"),
}

# a late-capture register each mutant declares next to the register it delays
DECLARATIONS = {
    "coef_buffer_late": ("  logic        read_done;\n", "  logic        read_done;\n  logic        read_late;\n"),
    "record_reader_late": ("  logic       read_valid;\n", "  logic       read_valid;\n  logic       read_late;\n"),
    "readback_ring_late": ("  logic        fetched_valid;\n", "  logic        fetched_valid;\n  logic        fetched_late;\n"),
}


def run_bench(root, out, level):
    environment = dict(os.environ, BENCH_ASSERT="1", BENCH_ROOT=str(root), BENCH_OUT=str(out))
    result = subprocess.run([str(ROOT / "scripts" / "run_bench.sh"), level], env=environment,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_sources(target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for folder in ("rtl", "tb", "designs"):
        shutil.copytree(ROOT / folder, target / folder)
    for folder in ("tests", "model"):
        (target / folder).symlink_to(ROOT / folder)


def mutate(target, name):
    path, text, replacement, _ = MUTANTS[name]
    source = (target / path).read_text()
    if source.count(text) != 1:
        raise SystemExit(f"reader_assertions: {name}: the text to change is not found once in {path}")
    source = source.replace(text, replacement)
    if name in DECLARATIONS:
        old, new = DECLARATIONS[name]
        if source.count(old) != 1:
            raise SystemExit(f"reader_assertions: {name}: the declaration is not found once in {path}")
        source = source.replace(old, new)
    (target / path).write_text(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="a tile level of scripts/run_bench.sh, such as tile_1g_lp")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutants", action="store_true", help="run the mutants instead of the clean sources")
    args = parser.parse_args()
    work = Path(args.work).resolve()

    if not args.mutants:
        code, text = run_bench(ROOT, work / "clean", args.level)
        print(text, end="")
        failed = [line for line in text.splitlines() if "BENCH PASS" not in line and line.startswith(args.level + " +")]
        if code or failed:
            print("READER-ASSERTIONS FAIL: the clean sources fail a run with assertions on")
            sys.exit(1)
        print("READER-ASSERTIONS PASS")
        return

    missed = []
    for name, (_, _, _, assertion) in MUTANTS.items():
        target = work / "mutants" / name
        copy_sources(target)
        mutate(target, name)
        code, text = run_bench(target, target / "bench", args.level)
        caught = re.search(rf"Assertion failed in \S*\.{assertion}\b", text) is not None
        print(f"{name}: {'caught by ' + assertion if caught else 'NOT caught'}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"READER-ASSERTIONS FAIL: {', '.join(missed)} not caught by their assertions")
        sys.exit(1)
    print("READER-ASSERTIONS PASS: every mutant caught")


if __name__ == "__main__":
    main()
