#!/usr/bin/env python3
"""Zero-delay two-state Verilog models of the standard cells that netlists use, from their Liberty functions."""
import argparse
import fnmatch
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """(name, body) of each top-level group of the kind, found by brace matching."""
    for found in re.finditer(rf"\b{kind}\s*\(\s*([^)]*?)\s*\)\s*\{{", text):
        depth = 1
        index = found.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield found.group(1).strip('"'), text[found.end():index - 1]


def expression(function):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^|&()']", function)
    out = []
    for token in tokens:
        operand_start = token not in ("*", "+", "^", "|", "&", ")", "'")
        if out and operand_start and (out[-1] not in ("~", "&", "|", "^", "(")):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            # postfix complement of the operand before it
            if out[-1] == ")":
                depth = 0
                for index in range(len(out) - 1, -1, -1):
                    depth += out[index] == ")"
                    depth -= out[index] == "("
                    if depth == 0:
                        break
                out.insert(index, "~")
            else:
                out.insert(len(out) - 1, "~")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(token)
    if not out:
        raise ValueError(f"empty function {function!r}")
    return " ".join(out)


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def model(cell, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        if attribute(pin_body, "direction") != "internal":
            pins.append((pin, attribute(pin_body, "direction"), attribute(pin_body, "function"), pin_body))
    header = f"module {cell} (" + ", ".join(pin for pin, *_ in pins) + ");"
    lines = [header]
    for pin, direction, _, _ in pins:
        if direction not in ("input", "output"):
            raise ValueError(f"{cell}: pin {pin} is {direction}")
        lines.append(f"  {direction} {pin};")
    if "clock_gating_integrated_cell" in body:
        enable = " | ".join(pin for pin, direction, _, pin_body in pins
                            if direction == "input" and re.search(r"clock_gate_(enable|test)_pin\s*:\s*true", pin_body))
        clock = [pin for pin, _, _, pin_body in pins if re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body)]
        gated = [pin for pin, _, _, pin_body in pins if re.search(r"clock_gate_out_pin\s*:\s*true", pin_body)]
        if not enable or len(clock) != 1 or len(gated) != 1:
            raise ValueError(f"{cell}: clock gate pins not found")
        lines += ["  reg enable_latch;", f"  always_latch if (!{clock[0]}) enable_latch = {enable};",
                  f"  assign {gated[0]} = {clock[0]} & enable_latch;", "endmodule"]
        return "\n".join(lines)
    flops = list(groups(body, "ff"))
    if list(groups(body, "latch")) or list(groups(body, "statetable")):
        raise ValueError(f"{cell}: latches are not modelled")
    for states, ff_body in flops:
        state, state_n = [name.strip().strip('"') for name in states.split(",")]
        if attribute(ff_body, "clear") or attribute(ff_body, "preset"):
            raise ValueError(f"{cell}: asynchronous clear or preset is not modelled")
        clocked = attribute(ff_body, "clocked_on")
        edge = "negedge" if clocked.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_n} = ~{state};")
        lines.append(f"  always @({edge} {clocked.lstrip('!')}) {state} <= {expression(attribute(ff_body, 'next_state'))};")
    for pin, direction, function, _ in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"{cell}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere (memories)")
    parser.add_argument("--physical", nargs="*", default=[], help="patterns of cells without logic, modelled empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = [read(netlist) for netlist in args.cells]
    modules = {name for text in texts for name in re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.M)}
    used = set()
    for text in texts:
        for master in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", text, re.M):
            if master not in modules and master not in ("module", "input", "output", "wire", "assign"):
                used.add(master)
    used -= set(args.skip)
    physical = {cell for cell in used if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.physical)}
    used -= physical
    bodies = {}
    for lib in args.lib:
        for cell, body in groups(read(lib), "cell"):
            bodies.setdefault(cell, body)
    missing = sorted(used - set(bodies))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")
    text = ["// Zero-delay cell models from the cells' Liberty functions, generated by scripts/cell_models.py"]
    text += [f"module {cell} ();\nendmodule" for cell in sorted(physical)]
    for cell in sorted(used):
        try:
            text.append(model(cell, bodies[cell]))
        except ValueError as error:
            sys.exit(f"cell_models: {error}")
    with open(args.out, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print(f"cell_models: {len(used)} cells in {args.out}")


if __name__ == "__main__":
    main()
