#!/usr/bin/env python3
"""Coefficient-buffer read latency on the flat tile netlist: probe, cell models and faulty copies."""
import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}

READ_REQUEST = re.compile(r"u_coef_buffer\.read_issued(\$\S*)?$")
DATA_BIT = re.compile(r"u_coef_buffer\.rd_data\[(\d+)\](\$\S*)?$")
MACRO = re.compile(r"u_coef_buffer\.g_bank\[(\d+)\]\.u_bank\.u_macro$")
SELECT_PIPE = re.compile(r"u_coef_buffer\.read_done(_bank)?(\$\S*)?$")
TILE_RESET = re.compile(r"reset_n(\$\S*)?$")
MACRO_CELL = "fakeram_256x64"
MACRO_PINS = ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")
FLOP_CELL = re.compile(r"(S?DFF\w*|SDFH\w*)_ASAP7_75t_(R|L|SL)$")

FLAVOURS = ("R", "L", "SL")
KIT_NAME = re.compile(r"_ASAP7_75t_R\b")
CLOCK_GATE_MODULE = re.compile(r"^module\s+ICG\w*_ASAP7_75t_R\b.*?^endmodule[^\n]*\n", re.M | re.S)
CLOCK_GATE_NAME = re.compile(r"^module\s+ICG(\w*)_ASAP7_75t_R\b", re.M)
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive[^\n]*\n", re.M | re.S)

STAGE_FLOP = "DFFHQNx1_ASAP7_75t_R"
STAGE_INVERTER = "INVx1_ASAP7_75t_R"
CLEAR_GATE = "AND2x2_ASAP7_75t_R"


class NetlistError(Exception):
    pass


def plain(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression] if expression else []


class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.name = plain(match.group(2))
        body = match.start(3)
        self.pins = {}
        for pin in PIN.finditer(match.group(3)):
            self.pins[pin.group(1)] = (bits_of(pin.group(2)), body + pin.start(2), body + pin.end(2))

    def output_pin(self):
        for pin in ("Q", "QN"):
            if pin in self.pins and self.pins[pin][0]:
                return pin
        raise NetlistError(f"flop {self.name} has neither Q nor QN connected")


def read_instances(path):
    if not Path(path).is_file():
        raise NetlistError(f"no netlist {path}")
    text = Path(path).read_text(errors="replace")
    instances = [Instance(match) for match in STATEMENT.finditer(text) if match.group(1) not in KEYWORDS]
    if not instances:
        raise NetlistError(f"{path} holds no cell instances")
    return text, instances


def find_buffer(instances):
    """The registers and macros of the coefficient buffer, by their RTL names."""
    request = [cell for cell in instances if READ_REQUEST.match(cell.name)]
    data = {}
    macros = {}
    for cell in instances:
        bit = DATA_BIT.match(cell.name)
        if bit:
            if int(bit.group(1)) in data:
                raise NetlistError(f"two flops for rd_data[{bit.group(1)}]")
            data[int(bit.group(1))] = cell
        bank = MACRO.match(cell.name)
        if bank:
            macros[int(bank.group(1))] = cell

    if len(request) != 1:
        raise NetlistError(f"{len(request)} flops named u_coef_buffer.read_issued, expected one")
    if sorted(data) != list(range(64)):
        missing = sorted(set(range(64)) - set(data))
        raise NetlistError(f"rd_data flops found for {len(data)} of 64 bits, missing {missing[:8]}")
    if sorted(macros) != [0, 1]:
        raise NetlistError(f"bank macros found: {sorted(macros)}, expected banks 0 and 1")
    for cell in [request[0], *data.values()]:
        if not FLOP_CELL.match(cell.cell):
            raise NetlistError(f"{cell.name} is a {cell.cell}, not a flop")
    for bank, cell in macros.items():
        if cell.cell != MACRO_CELL:
            raise NetlistError(f"bank {bank} macro {cell.name} is a {cell.cell}, not {MACRO_CELL}")
        for pin in MACRO_PINS:
            if pin not in cell.pins or not cell.pins[pin][0]:
                raise NetlistError(f"bank {bank} macro {cell.name} has no net on {pin}")
    return request[0], data, macros


# probe

def reference(dut, cell, pin):
    return f"{dut}.\\{cell.name} .{pin}"


def flop_value(dut, cell):
    pin = cell.output_pin()
    inversion = "~" if pin == "QN" else ""
    return f"{inversion}{reference(dut, cell, pin)}"


def command_probe(arguments):
    _, instances = read_instances(arguments.netlist)
    request, data, macros = find_buffer(instances)
    lines = [
        "// Coefficient buffer of the netlist under test, written by scripts/latency_final.py",
        "module coef_buffer_probe (",
        "  output logic             request,",
        "  output logic [63:0]      word,",
        "  output logic [1:0]       bank_ce,",
        "  output logic [1:0]       bank_we,",
        "  output logic [1:0][7:0]  bank_addr,",
        "  output logic [1:0][63:0] bank_wdata",
        ");",
        "",
        "  // input register of rd_en",
        f"  assign request = {flop_value(arguments.dut, request)};",
        "",
        "  // data register",
    ]
    for bit in range(64):
        lines.append(f"  assign word[{bit}] = {flop_value(arguments.dut, data[bit])};")
    for bank in (0, 1):
        macro = macros[bank]
        lines += [
            "",
            f"  // bank {bank} macro pins",
            f"  assign bank_ce[{bank}] = {reference(arguments.dut, macro, 'ce_in')};",
            f"  assign bank_we[{bank}] = {reference(arguments.dut, macro, 'we_in')};",
            f"  assign bank_addr[{bank}] = {reference(arguments.dut, macro, 'addr_in')};",
            f"  assign bank_wdata[{bank}] = {reference(arguments.dut, macro, 'wd_in')};",
        ]
    lines += ["", "endmodule", ""]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"probe: {request.name} ({request.cell}), rd_data in {len(data)} flops "
          f"({', '.join(sorted({cell.cell for cell in data.values()}))}), macros {macros[0].name}, {macros[1].name}")
    return 0


# cell models

def command_cells(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    sizes = []
    own_gate = Path(arguments.clock_gate).read_text()
    if "module ICGx1_ASAP7_75t_R" not in own_gate:
        raise NetlistError(f"{arguments.clock_gate} has no module ICGx1_ASAP7_75t_R")
    if not arguments.kit:
        raise NetlistError("no kit cell models given")

    for path in map(Path, arguments.kit):
        text = path.read_text(errors="replace")
        sizes += CLOCK_GATE_NAME.findall(text)
        text = CLOCK_GATE_MODULE.sub("", text)
        for flavour in FLAVOURS:
            # the primitives stay in the regular copy alone, so each is defined once
            copy = text if flavour == "R" else PRIMITIVE.sub("", text)
            copy = KIT_NAME.sub(f"_ASAP7_75t_{flavour}", copy)
            target = out / f"{flavour}_{path.name}"
            target.write_text(copy)
            files.append(target)

    # Every clock gate size and flavour runs on our one model, since the layout resizes the gates
    if not sizes:
        raise NetlistError("the kit models hold no clock gate")
    gates = []
    for size in sorted(set(sizes)):
        for flavour in FLAVOURS:
            gates.append(re.sub(r"\bICGx1_ASAP7_75t_R\b", f"ICG{size}_ASAP7_75t_{flavour}", own_gate))
    target = out / "clock_gates.sv"
    target.write_text("\n".join(gates))
    files.append(target)
    Path(arguments.list).write_text("".join(f"{file}\n" for file in files))
    print(f"cells: {len(files) - 1} kit copies, {len(gates)} clock gates in {out}")
    return 0


# faulty copies

def command_stage(arguments):
    """Adds one register stage behind each macro's rd_out. With --kind full, the registers that load
    and steer the data register move one edge later too, which keeps the read consistent at one more
    cycle, and the data register is cleared in reset."""
    text, instances = read_instances(arguments.netlist)
    _, data, macros = find_buffer(instances)
    # A macro clocked through a gate sees edges only when enabled; the stage takes the gate's own clock.
    gated = {cell.pins["GCLK"][0][0]: cell.pins["CLK"][0][0] for cell in instances
             if "GCLK" in cell.pins and "CLK" in cell.pins}
    targets = [(macro, "rd_out", gated.get(macro.pins["clk"][0][0], macro.pins["clk"][0][0])) for macro in macros.values()]
    if arguments.kind == "full":
        select = [cell for cell in instances if SELECT_PIPE.match(cell.name)]
        if len(select) != 2:
            raise NetlistError(f"{len(select)} flops named u_coef_buffer.read_done and read_done_bank, expected two")
        targets += [(cell, cell.output_pin(), cell.pins["CLK"][0][0]) for cell in select]

    # each net keeps its loads and is now driven through a new flop and inverter
    edits = []
    wires = []
    cells = []
    count = 0
    for cell, pin, clock in targets:
        bits, start, end = cell.pins[pin]
        early = []
        for bit in bits:
            if not re.match(r"[A-Za-z_][\w$]*$", bit):
                raise NetlistError(f"{cell.name} .{pin} drives {bit}, which the stage cannot take")
            name = f"latency_stage_{count}"
            early.append(f"{name}_early")
            wires += [f" wire {name}_early;", f" wire {name}_late_n;"]
            cells += [f" {STAGE_FLOP} {name}_flop (.CLK({clock}), .D({name}_early), .QN({name}_late_n));",
                      f" {STAGE_INVERTER} {name}_inverter (.A({name}_late_n), .Y({bit}));"]
            count += 1
        replacement = "{" + ", ".join(early) + "}" if len(early) > 1 else early[0]
        edits.append((start, end, replacement))

    # The coder looks at the data register one edge before it is loaded. A clear in reset keeps that
    # first look at a known word, so unknowns do not spread through the coder and stop its reads.
    if arguments.kind == "full":
        reset = [cell for cell in instances if TILE_RESET.match(cell.name)]
        if len(reset) != 1:
            raise NetlistError(f"{len(reset)} flops named reset_n, expected one")
        pin = reset[0].output_pin()
        active = reset[0].pins[pin][0][0]
        if pin == "QN":
            wires.append(" wire latency_clear_reset;")
            cells.append(f" {STAGE_INVERTER} latency_clear_inverter (.A({active}), .Y(latency_clear_reset));")
            active = "latency_clear_reset"
        for bit, cell in data.items():
            source, start, end = cell.pins["D"]
            wires.append(f" wire latency_clear_{bit};")
            cells.append(f" {CLEAR_GATE} latency_clear_{bit}_gate (.A({source[0]}), .B({active}), "
                         f".Y(latency_clear_{bit}));")
            edits.append((start, end, f"latency_clear_{bit}"))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    close = text.rfind("endmodule")
    if close < 0:
        raise NetlistError(f"{arguments.netlist} has no endmodule")
    text = text[:close] + "\n".join(wires + cells) + "\n" + text[close:]
    Path(arguments.out).write_text(text)
    print(f"stage ({arguments.kind}): {count} nets delayed by one register in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe")
    probe.add_argument("--netlist", required=True)
    probe.add_argument("--dut", required=True, help="hierarchical path of the tile instance")
    probe.add_argument("--out", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--kit", nargs="*", default=[])
    cells.add_argument("--clock-gate", required=True)
    cells.add_argument("--out", required=True)
    cells.add_argument("--list", required=True)

    stage = commands.add_parser("stage")
    stage.add_argument("--netlist", required=True)
    stage.add_argument("--kind", choices=("data", "full"), default="data")
    stage.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"probe": command_probe, "cells": command_cells, "stage": command_stage}[arguments.command]
    try:
        return handler(arguments)
    except (NetlistError, OSError) as error:
        print(f"LATENCY-FINAL FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
