#!/usr/bin/env python3
"""Flow against sign-off slack by path class, setup at the slow corner and hold at the fast one."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
QUERIES = ROOT / "scripts" / "signoff_classes.tcl"
ROW = re.compile(r"^(?P<name>\S.*?)\s+(?P<mode>func|shift)\s+(?P<setup>-?\d+\.\d|none)\s+(?P<hold>-?\d+\.\d|none)(?:\s+(?P<path>.*))?$")
CHECKS = (("setup", "SS"), ("hold", "FF"))


class Failure(Exception):
    pass


def read_classes(path):
    """Rows of a class table as {(name, mode): {"setup": ps, "hold": ps, "path": text}}."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no class table")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("class "):
        raise Failure(f"{path}: no header line")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        key = (match["name"], match["mode"])
        if key in rows:
            raise Failure(f"{path}:{number}: class {key[0]} ({key[1]}) given twice")
        rows[key] = {check: None if match[check] == "none" else float(match[check]) for check in ("setup", "hold")}
        rows[key]["path"] = match["path"] or ""
    if not rows:
        raise Failure(f"{path}: no classes")
    return rows


def unmatched(rows, label):
    return [f"{label}: {name} ({mode}) matches no {check} path"
            for (name, mode), row in rows.items() for check in ("setup", "hold") if row[check] is None]


def finished_report(signoff):
    report = signoff / "report.json"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{report}: not a finished sign-off report ({error})")
    if "verdict" not in data or "figures" not in data:
        raise Failure(f"{report}: no verdict or figures, so the run has not ended")
    return data


def prepare(signoff, mode, corner, work):
    """A copy of the sign-off's session for one mode and corner that writes into work and then times the classes."""
    session = signoff / "timing" / mode / corner
    script = session / "sta.tcl"
    record = session / "sta.log.cmd"
    for needed in (script, record, session / "sta.log"):
        if not needed.is_file():
            raise Failure(f"{needed}: missing, so the sign-off has no {mode} {corner} timing session")
    if "SCRIPT FINISHED" not in (session / "sta.log").read_text():
        raise Failure(f"{session / 'sta.log'}: the session did not finish")

    # Its own folder appears in the session as the working folder and the facts file, both written to.
    text = script.read_text()
    here = re.findall(r'^set ::so::here "([^"]*)"$', text, re.M)
    facts = re.findall(r'^set ::so::facts "([^"]*)"$', text, re.M)
    if len(here) != 1 or len(facts) != 1 or Path(facts[0]).parent != Path(here[0]):
        raise Failure(f"{script}: cannot find the one working folder and facts file to move")
    original = here[0]
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("classes.txt", "classes.paths", "sta.tsv", "sta.log"):
        (work / stale).unlink(missing_ok=True)
    text = text.replace(f'set ::so::here "{original}"', f'set ::so::here "{work}"')
    text = text.replace(f'set ::so::facts "{original}/sta.tsv"', f'set ::so::facts "{work}/sta.tsv"')
    if original in text:
        raise Failure(f"{script}: names its own folder {original} in a way the copy would not move")
    (work / "sta.tcl").write_text(text + f"\nsource {QUERIES}\n")

    command = record.read_text().strip()
    match = re.fullmatch(r"cd (\S+) && (.+)", command)
    if not match or Path(match[1]) != Path(original) or f"{original}/sta.tcl" not in match[2]:
        raise Failure(f"{record}: not the command line of a session in {original}: {command}")
    return shlex.split(match[2].replace(f"{original}/sta.tcl", f"{work}/sta.tcl"))


def run(command, work):
    with open(work / "sta.log", "w") as log:
        code = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (work / "sta.log").read_text()
    if code or "SCRIPT FINISHED" not in text or "Error" in text.split("SCRIPT FINISHED")[-1]:
        raise Failure(f"{work / 'sta.log'}: the copied session failed (exit {code})")
    return work


def same_layout(report, layout):
    """The flow's tables must come from the layout that the sign-off took."""
    inputs = report.get("inputs", {})
    if layout not in inputs:
        raise Failure(f"{layout}: not among the sign-off's inputs")
    if hashlib.sha256(Path(layout).read_bytes()).hexdigest() != inputs[layout]:
        raise Failure(f"{layout}: not the layout the sign-off took")


def reproduced(work, figures, mode, corner):
    """The copy's worst slacks must be the sign-off's own figures, or the copy is not its session."""
    worst = {}
    for line in (work / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures or side not in worst:
            raise Failure(f"{work}: no {check} figure to compare ({key})")
        # The report rounds its figure apart from the session's facts, so the two may part in the last digit.
        if abs(worst[side] - figures[key]) > 2e-6:
            raise Failure(f"{work}: the copy's worst {check} slack {worst[side]} ns is not the sign-off's {figures[key]} ns")


def table(flow, timed):
    lines = [f"{'class':<24} {'mode':<6} {'check':<9} {'flow':>8} {'sign-off':>8} {'difference':>10}"]
    worst = {}
    for key in timed["SS"]:
        for check, corner in CHECKS:
            ours, theirs = flow[corner][key][check], timed[corner][key][check]
            difference = round(ours - theirs, 1)
            lines.append(f"{key[0]:<24} {key[1]:<6} {check + ' ' + corner:<9} {ours:>+8.1f} {theirs:>+8.1f} {difference:>+10.1f}")
            if check not in worst or difference > worst[check][0]:
                worst[check] = (difference, key)
    lines.append("")
    for check, corner in CHECKS:
        difference, (name, mode) = worst[check]
        lines.append(f"worst optimism, {check} {corner}: {difference:+.1f} ps ({name}, {mode})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of the sign-off run")
    parser.add_argument("--setup", required=True, help="the flow's class table at SS")
    parser.add_argument("--hold", required=True, help="the flow's class table at FF")
    parser.add_argument("--layout", required=True, help="the layout the flow's tables were timed on, as the sign-off names it")
    parser.add_argument("--work", required=True, type=Path, help="folder for the copied sessions")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # flow tables
    flow = {"SS": read_classes(args.setup), "FF": read_classes(args.hold)}
    problems = unmatched(flow["SS"], args.setup) + unmatched(flow["FF"], args.hold)
    for key in sorted(set(flow["SS"]) ^ set(flow["FF"])):
        problems.append(f"{key[0]} ({key[1]}) is missing from {args.hold if key in flow['SS'] else args.setup}")
    if problems:
        raise Failure("\n".join(problems))

    # sign-off sessions
    signoff = args.signoff.resolve()
    report = finished_report(signoff)
    same_layout(report, args.layout)
    figures = report["figures"]
    modes = sorted(folder.name for folder in (signoff / "timing").glob("*") if folder.is_dir())
    if not modes:
        raise Failure(f"{signoff}: no timing sessions")
    work = args.work.resolve()
    commands = {(mode, corner): prepare(signoff, mode, corner, work / mode / corner)
                for mode in modes for _, corner in CHECKS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = {key: pool.submit(run, command, work / key[0] / key[1]) for key, command in commands.items()}
        for future in done.values():
            future.result()
    for mode, corner in commands:
        reproduced(work / mode / corner, figures, mode, corner)

    timed = {"SS": {}, "FF": {}}
    for (mode, corner) in commands:
        rows = read_classes(work / mode / corner / "classes.txt")
        stray = [key for key in rows if key[1] != mode]
        if stray:
            raise Failure(f"{work / mode / corner}: classes of another mode: {stray}")
        timed[corner].update(rows)

    # both sides must name the same classes, every one matching paths
    problems = unmatched(timed["SS"], "sign-off SS") + unmatched(timed["FF"], "sign-off FF")
    for corner in ("SS", "FF"):
        for key in sorted(set(timed[corner]) - set(flow[corner])):
            problems.append(f"{key[0]} ({key[1]}) is missing from the flow's {corner} table")
        for key in sorted(set(flow[corner]) - set(timed[corner])):
            problems.append(f"{key[0]} ({key[1]}) of the flow's {corner} table is not a class of the sign-off session")
    if problems:
        raise Failure("\n".join(problems))

    lines = table(flow, timed)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"correlation: {failure}")
