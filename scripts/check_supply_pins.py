#!/usr/bin/env python3
"""Supply pins of a block abstract: shapes only on the layer where the parent joins, and the layout's other supply
metal kept under obstructions."""
import argparse
import sys
from pathlib import Path

UNITS = 1000
SUPPLY_NAMES = {"VDD", "VSS"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "END", "CLASS"}


def box(words):
    return tuple(round(float(value) * UNITS) for value in words[:4])


def text_of(rect):
    return " ".join(f"{value / UNITS:.3f}" for value in rect)


def read_abstract(path, problems):
    """Macro name, {pin: {"use": USE, "shapes": {layer: [rect]}, "other": [statement]}} and {layer: [rect]} of OBS."""
    pins = {}
    obstructions = {}
    macro = None
    section = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                problems.append(f"{path}:{number}: a second MACRO ({words[1]})")
            macro = words[1]
        elif keyword == "PIN":
            section = words[1]
            pins[section] = {"use": None, "shapes": {}, "other": []}
            layer = None
        elif keyword == "OBS":
            section = "OBS"
            layer = None
        elif section is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif keyword == "END" and section == "OBS" and len(words) == 1:
            section = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                rect = box(words[1:])
            except (ValueError, IndexError):
                problems.append(f"{path}:{number}: unparsed RECT: {line.strip()}")
                continue
            if section == "OBS":
                obstructions.setdefault(layer, []).append(rect)
            else:
                pins[section]["shapes"].setdefault(layer, []).append(rect)
        elif section == "OBS":
            problems.append(f"{path}:{number}: unparsed obstruction statement: {line.strip()}")
        elif keyword == "USE":
            pins[section]["use"] = words[1]
        elif keyword in ("POLYGON", "VIA"):
            pins[section]["other"].append(f"{keyword} on {layer or words[1:2]}")
        elif keyword not in PIN_STATEMENTS:
            problems.append(f"{path}:{number}: unparsed pin statement: {line.strip()}")
    if macro is None:
        problems.append(f"{path}: no MACRO")
    return macro, pins, obstructions


def uncovered(rect, cover):
    pieces = [rect]
    for cx0, cy0, cx1, cy1 in cover:
        cut = []
        for x0, y0, x1, y1 in pieces:
            if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
                cut.append((x0, y0, x1, y1))
                continue
            if y0 < cy0:
                cut.append((x0, y0, x1, cy0))
            if y1 > cy1:
                cut.append((x0, cy1, x1, y1))
            if x0 < cx0:
                cut.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
            if x1 > cx1:
                cut.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
        pieces = cut
        if not pieces:
            break
    return pieces


def check(lef, join, layout, lines, failures):
    problems = []
    macro, pins, obstructions = read_abstract(lef, problems)
    _, layout_pins, _ = read_abstract(layout, problems)
    failures += [f"{macro or lef}: {problem}" for problem in problems]
    if problems:
        return

    supply = sorted(name for name, pin in pins.items() if name in SUPPLY_NAMES or pin["use"] in ("POWER", "GROUND"))
    for name in sorted(SUPPLY_NAMES - set(supply)):
        failures.append(f"{macro} {name}: no such pin")
    for name in supply:
        shapes = pins[name]["shapes"]
        on_join = len(shapes.get(join, []))
        if not on_join:
            failures.append(f"{macro} {name}: no shape on {join}")
        for layer, rects in sorted(shapes.items()):
            if layer != join:
                count = f"{len(rects)} shape" + ("s" if len(rects) > 1 else "")
                failures.append(f"{macro} {name}: {count} on {layer}, the first at {text_of(rects[0])}")
        for other in pins[name]["other"]:
            failures.append(f"{macro} {name}: {other}")
        lines.append(f"{macro} {name}: {on_join} shapes on {join}, "
                     f"{sum(len(rects) for layer, rects in shapes.items() if layer != join)} on other layers")

        # the layout's supply metal off the join layer, still under a shape of its layer
        bare = []
        moved = 0
        for layer, rects in sorted(layout_pins.get(name, {"shapes": {}})["shapes"].items()):
            if layer == join:
                continue
            for rect in sorted(set(rects)):
                moved += 1
                if uncovered(rect, obstructions.get(layer, []) + shapes.get(layer, [])):
                    bare.append((layer, rect))
        if name not in layout_pins:
            failures.append(f"{macro} {name}: not in the layout's abstract {layout}")
        for layer, rect in bare[:5]:
            failures.append(f"{macro} {name}: supply metal on {layer} at {text_of(rect)} is neither pin nor obstruction")
        if len(bare) > 5:
            failures.append(f"{macro} {name}: {len(bare) - 5} more such shapes")
        lines.append(f"{macro} {name}: {moved} shapes of the layout off {join}, {len(bare)} of them uncovered")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs=3, action="append", required=True, metavar=("LEF", "JOIN_LAYER", "LAYOUT_LEF"),
                        help="an abstract, the layer where its parent joins the supply, and the layout tool's abstract")
    parser.add_argument("--out", help="the report, written on a pass only")
    arguments = parser.parse_args()

    lines = ["# supply pins of the hand-off abstracts, written by scripts/check_supply_pins.py"]
    failures = []
    for lef, join, layout in arguments.check:
        missing = [path for path in (lef, layout) if not Path(path).is_file()]
        failures += [f"{path}: missing" for path in missing]
        if not missing:
            check(lef, join, layout, lines, failures)
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("SUPPLY PINS FAIL" if failures else "SUPPLY PINS PASS")
    print("\n".join(lines))
    if failures:
        return 1
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
