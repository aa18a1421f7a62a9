#!/usr/bin/env python3
"""Count the hold buffers in front of each memory's inputs in a final tile netlist.

Each input bit of a memory is traced back through the buffers and inverters that drive it, up to the
register or gate before them, and every buffer that the hold repair inserted (hold<N>) on the way
counts once. A buffer there may also serve another end behind a fan-out, such as a scan chain's next
flop, where the shift mode's repair put it; it still sets the memory input's hold. The count fails when it exceeds --max.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(L|R|SL)$")
HOLD = re.compile(r"^hold\d+$")
MEMORY = re.compile(r"^fakeram")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"clk"}


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip().lstrip("\\").strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression.lstrip("\\").strip()] if expression else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max", type=int, required=True, help="the most hold buffers allowed on memory inputs")
    args = parser.parse_args()
    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        sys.exit(f"memory_hold_buffers: no netlist {args.netlist} ({error.strerror})")

    driver = {}
    memories = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: nets_of(expression) for pin, expression in PIN.findall(body)}
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                for net in nets:
                    driver[net] = (name, master, pins)
        if MEMORY.match(master):
            memories.append((name, master, pins))
    if not memories:
        sys.exit(f"memory_hold_buffers: no memory in {args.netlist}")

    seen = set()
    per_memory = collections.Counter()
    inputs_padded = collections.Counter()
    inputs = collections.Counter()
    for name, master, pins in memories:
        for pin, nets in pins.items():
            if pin in OUTPUTS or pin in CLOCK_PINS:
                continue
            for net in nets:
                inputs[name] += 1
                found = 0
                current = net
                for _ in range(64):
                    if current not in driver:
                        break
                    source, source_master, source_pins = driver[current]
                    if not BUFFER.match(source_master):
                        break
                    if HOLD.match(source) and source not in seen:
                        seen.add(source)
                        found += 1
                    current = (source_pins.get("A") or [None])[0]
                per_memory[name] += found
                inputs_padded[name] += 1 if found else 0

    total = sum(per_memory.values())
    for name, _, _ in memories:
        print(f"{name}: {per_memory[name]} hold buffers on {inputs_padded[name]} of {inputs[name]} inputs")
    print(f"FIGURE memory_input_hold_buffers {total}")
    print(f"FIGURE memory_inputs_padded {sum(inputs_padded.values())} of {sum(inputs.values())}")
    if total > args.max:
        print(f"MEMORY-HOLD FAIL: {total} hold buffers on memory inputs, at most {args.max}")
        sys.exit(1)
    print("MEMORY-HOLD PASS")


if __name__ == "__main__":
    main()
