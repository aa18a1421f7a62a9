#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: trace, shift bench, verdict and mutants."""
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"(S?DF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("R", "L", "SL")
BACKSLASH = "\\"


class TraceError(Exception):
    pass


def name_of(token):
    if token.startswith(BACKSLASH) and PLAIN_NAME.match(token[1:]):
        return token[1:]
    return token


# cell models: pin directions and widths

def read_models(paths):
    """Pins of every module in the model files: {module: {pin: (direction, msb, lsb)}}."""
    models = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            direction, msb, lsb = None, 0, 0
            words = TOKEN.findall(match.group(2))
            position = 0
            while position < len(words):
                word = words[position]
                if word in ("input", "output", "inout"):
                    direction, msb, lsb = word, 0, 0
                elif word in (";", ")"):
                    direction = None
                elif direction and word == "[":
                    close = words.index("]", position)
                    span = words[position + 1:close]
                    if ":" in span:
                        msb, lsb = int(span[0]), int(span[2])
                    position = close
                elif direction and word in ("wire", "logic", "reg", "signed", "var", ","):
                    pass
                elif direction and PLAIN_NAME.match(word):
                    pins[word] = (direction, msb, lsb)
                elif direction:
                    direction = None
                position += 1
            models[match.group(1)] = pins
    return models


# netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port -> (direction, msb, lsb)
        self.ranges = {}         # bus -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin: [bits, msb first]})
        self.spans = {}          # (instance, pin) -> (start, end) of the expression in the text
        self.driver = {}         # bit -> (instance, pin, index) or ("=", source bit)
        self.inputs = set()

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self, expected=None):
        word = self.items[self.position][0]
        if expected is not None and word != expected:
            start = self.items[self.position][1]
            line = self.text.count("\n", 0, start) + 1
            raise TraceError(f"netlist line {line}: expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def take_range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or assign side, msb first; constants become '0' or '1' or 'x'."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        self.take()
        if CONSTANT.match(word):
            width_text, value = re.match(r"(\d*)'[sS]?([bBoOdDhH].*)", word).groups()
            width = int(width_text or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["x"] * width
            number = int(digits, base)
            return [str((number >> i) & 1) for i in range(width - 1, -1, -1)]
        if word.isdigit():
            number = int(word)
            return [str((number >> i) & 1) for i in range(31, -1, -1)]
        name = name_of(word)
        if self.peek() == "[":
            msb, lsb = self.take_range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.expand(name)


def read_netlist(path):
    text = Path(path).read_text()
    if "/*" in text or "//" in text:
        text = COMMENT.sub(lambda m: " " * len(m.group(0)), text)
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(name_of(parser.take()))
        modules[module.name] = module
        while parser.take() != ";":
            pass
        while True:
            word = parser.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                msb = lsb = None
                while parser.peek() in ("wire", "reg", "signed"):
                    parser.take()
                if parser.peek() == "[":
                    msb, lsb = parser.take_range()
                while True:
                    name = name_of(parser.take())
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, msb if msb is not None else 0, lsb if lsb is not None else 0)
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                for target, source in zip(reversed(left), reversed(right)):
                    module.driver[target] = ("=", source)
            else:
                master = name_of(word)
                if parser.peek() == "#":
                    raise TraceError(f"{path}: parameters on instance of {master} are not handled")
                instance = name_of(parser.take())
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    start = parser.items[parser.position][1]
                    pins[pin] = parser.expression(module)
                    end = parser.items[parser.position][1]
                    module.spans[(instance, pin)] = (start, end)
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take()
                parser.take(")")
                parser.take(";")
                module.instances[instance] = (master, pins)
    for module in modules.values():
        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                module.inputs.update(module.expand(port))
    return modules, text


def index_drivers(module, models):
    """Drivers of every bit; a master with no model ends the trace."""
    missing = set()
    for instance, (master, pins) in module.instances.items():
        model = models.get(master)
        if model is None:
            missing.add(master)
            continue
        for pin, bits in pins.items():
            direction, msb, lsb = model.get(pin, ("input", 0, 0))
            if direction != "output":
                continue
            step = -1 if msb >= lsb else 1
            indices = list(range(msb, lsb + step, step))
            if len(indices) != len(bits):
                indices = list(range(len(bits) - 1, -1, -1))
            for bit, index in zip(bits, indices):
                if bit in ("0", "1", "x"):
                    continue
                if bit in module.driver:
                    raise TraceError(f"{module.name}: net {bit} has two drivers")
                module.driver[bit] = (instance, pin, index)
    if missing:
        raise TraceError(f"{module.name}: no simulation model for {', '.join(sorted(missing))}")


# tracing

def pin_bit(module, instance, pin, index=0):
    master, pins = module.instances[instance]
    bits = pins.get(pin)
    if not bits:
        raise TraceError(f"{instance} ({master}) has nothing on pin {pin}")
    return bits[len(bits) - 1 - index]


def trace_to_port(module, bit, through_gates, memo):
    """Input port behind a clock or enable net, through buffers, inverters and clock gates."""
    path = []
    inversions = 0
    while True:
        if bit in memo:
            port, more = memo[bit]
            inversions += more
            break
        path.append((bit, inversions))
        driver = module.driver.get(bit)
        if bit in module.inputs:
            port = bit
            break
        if driver is None:
            port = f"constant {bit}" if bit in ("0", "1", "x") else f"undriven {bit}"
            break
        if driver[0] == "=":
            bit = driver[1]
            continue
        instance, pin, _ = driver
        master = module.instances[instance][0]
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            bit = pin_bit(module, instance, "A")
        elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
            bit = pin_bit(module, instance, "CLK")
        else:
            port = f"{master} {instance}"
            break
    for step, before in path:
        memo[step] = (port, inversions - before)
    return port, inversions


def trace_module(module, submodules, expected_clocks):
    """Every chain of a module from scan_out[i] back to scan_in[i]."""
    width = len(module.expand("scan_out"))
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise TraceError(f"{module.name}: no scan_in or scan_out port")
    clock_memo, enable_memo = {}, {}
    chains = []
    on_chain = {}
    for chain in range(width):
        entry = {"chain": chain, "flops": 0, "inversions": 0, "buffers": 0, "inverters": 0,
                 "clocks": [], "segments": [], "errors": [], "order": []}
        chains.append(entry)
        clocks = set()
        # flops and inner chains from scan_out back, each with the inversions between it and scan_out
        behind = []
        bit = f"scan_out[{chain}]"
        try:
            while True:
                if bit in module.inputs:
                    if bit != f"scan_in[{chain}]":
                        raise TraceError(f"starts at input {bit}")
                    break
                driver = module.driver.get(bit)
                if driver is None:
                    raise TraceError(f"net {bit} is {'a constant' if bit in ('0', '1', 'x') else 'undriven'}")
                if driver[0] == "=":
                    bit = driver[1]
                    continue
                instance, pin, index = driver
                master = module.instances[instance][0]
                key = (instance, index) if master in submodules else instance
                if key in on_chain:
                    raise TraceError(f"{instance} already on chain {on_chain[key]}")
                on_chain[key] = chain
                if SCAN_FLOP.match(master) and pin == "QN":
                    behind.append((instance.lstrip(BACKSLASH), None, entry["inversions"]))
                    entry["flops"] += 1
                    entry["inversions"] += 1
                    port, inversions = trace_to_port(module, pin_bit(module, instance, "CLK"), True, clock_memo)
                    if inversions % 2:
                        raise TraceError(f"clock of {instance} is inverted from {port}")
                    clocks.add(port)
                    port, inversions = trace_to_port(module, pin_bit(module, instance, "SE"), False, enable_memo)
                    if port != "scan_en" or inversions % 2:
                        raise TraceError(f"scan enable of {instance} comes from {port}"
                                         f"{' inverted' if inversions % 2 else ''}")
                    bit = pin_bit(module, instance, "SI")
                elif BUFFER.match(master) or INVERTER.match(master):
                    if INVERTER.match(master):
                        entry["inverters"] += 1
                        entry["inversions"] += 1
                    else:
                        entry["buffers"] += 1
                    bit = pin_bit(module, instance, "A")
                elif master in submodules and pin == "scan_out":
                    inner = submodules[master][index]
                    if inner["errors"]:
                        raise TraceError(f"passes {instance} chain {index}, which fails")
                    behind.append((instance.lstrip(BACKSLASH), inner, entry["inversions"]))
                    for field in ("flops", "inversions", "buffers", "inverters"):
                        entry[field] += inner[field]
                    for inner_clock in inner["clocks"]:
                        port, inversions = trace_to_port(module, pin_bit(module, instance, inner_clock), True, clock_memo)
                        if inversions % 2:
                            raise TraceError(f"clock {inner_clock} of {instance} is inverted from {port}")
                        clocks.add(port)
                    port, inversions = trace_to_port(module, pin_bit(module, instance, "scan_en"), False, enable_memo)
                    if port != "scan_en" or inversions % 2:
                        raise TraceError(f"scan_en of {instance} comes from {port}")
                    entry["segments"].insert(0, f"{instance.lstrip(BACKSLASH)}:{index}")
                    bit = pin_bit(module, instance, "scan_in", index)
                else:
                    raise TraceError(f"net {bit} is driven by {master} {instance} pin {pin}")
            if entry["flops"] == 0:
                raise TraceError("holds no scan flop")
            if len(clocks) != 1:
                raise TraceError(f"mixes clocks {', '.join(sorted(clocks))}")
            clock = clocks.pop()
            if clock not in expected_clocks:
                raise TraceError(f"flops clocked from {clock}")
            entry["clocks"] = [clock]
            entry["order"] = flop_order(behind, entry["inversions"])
        except TraceError as error:
            entry["errors"].append(str(error))

    # every scan flop and every inner chain on exactly one chain, and no other kind of flop
    stray = []
    for instance, (master, _) in module.instances.items():
        if SCAN_FLOP.match(master):
            if instance not in on_chain:
                stray.append(instance)
        elif SEQUENTIAL.match(master):
            stray.append(f"{instance} ({master})")
        elif master in submodules:
            for index in range(len(submodules[master])):
                if (instance, index) not in on_chain:
                    stray.append(f"{instance} chain {index}")
    return chains, stray


def flop_order(behind, inversions):
    """[instance path, polarity] of every flop from scan_in to scan_out; polarity 1 where the flop's
    scan input holds the complement of the bit shifted in. The path of an inner chain's flop starts
    with the instance that holds the chain."""
    order = []
    for name, inner, after in reversed(behind):
        if inner is None:
            order.append([[name], (inversions - after - 1) % 2])
            continue
        before = inversions - after - inner["inversions"]
        order += [[[name] + path, (before + polarity) % 2] for path, polarity in inner["order"]]
    return order


def load_design(netlists, model_files):
    models = read_models(model_files)
    modules = {}
    text = {}
    for path in netlists:
        found, text[path] = read_netlist(path)
        modules.update(found)
    for module in modules.values():
        models[module.name] = dict(module.ports)
    for module in modules.values():
        index_drivers(module, models)
    return modules, text


def trace_design(modules, top, clocks):
    """Chains of the top and of every netlist module it instantiates."""
    traced = {}
    stray = {}

    def visit(name):
        if name in traced:
            return
        module = modules[name]
        for master, _ in module.instances.values():
            if master in modules and master != name:
                visit(master)
        inner = {master: traced[master] for master in traced}
        traced[name], stray[name] = trace_module(module, inner, clocks)

    visit(top)
    return traced, stray


def check_order(chains, tile_pattern, own_clocks):
    """Chain numbering of the interface: tile t on chains 2t and 2t + 1, then the own chains in clock order."""
    own_first = len(chains) - len(own_clocks)
    for entry in chains:
        if entry["errors"]:
            continue
        chain = entry["chain"]
        if chain < own_first and tile_pattern:
            expected = [f"{tile_pattern.format(chain // 2)}:{chain % 2}"]
            if entry["segments"] != expected:
                entry["errors"].append(f"passes {' '.join(entry['segments']) or 'no tile'}, not {expected[0]}")
        elif chain >= own_first:
            if entry["segments"]:
                entry["errors"].append(f"passes {' '.join(entry['segments'])}, not the top's own flops alone")
            if entry["clocks"] != [own_clocks[chain - own_first]]:
                entry["errors"].append(f"is clocked by {entry['clocks'][0]}, not {own_clocks[chain - own_first]}")


# commands

def file_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def command_cells(arguments):
    """Run-time copies of the kit's models, one per threshold flavour, without the cells that we model ourselves.

    Every clock gate size and flavour runs on our clock gate model, because the layout resizes the gates.
    """
    own = set(read_models(arguments.own))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    gate_text = Path(arguments.clock_gate).read_text()
    (gate_name,) = read_models([arguments.clock_gate])
    written = []
    gate_sizes = set()
    for source in arguments.kit:
        text = Path(source).read_text(errors="replace")
        gate_sizes.update(re.findall(r"\bmodule\s+ICG(\w*)_ASAP7_75t_R\b", text))
        for name in own | {r"ICG\w*_ASAP7_75t_R"}:
            text = re.sub(rf"(`celldefine\s*)?\bmodule\s+{name}\b.*?\bendmodule\b(\s*`endcelldefine)?", "", text, flags=re.S)
        for flavour in arguments.flavours:
            target = out / f"{flavour}_{Path(source).name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(str(target))
    gates = [re.sub(rf"\b{gate_name}\b", f"ICG{size}_ASAP7_75t_{flavour}", gate_text)
             for size in sorted(gate_sizes) for flavour in arguments.flavours]
    (out / "clock_gates.sv").write_text("\n".join(gates))
    written.append(str(out / "clock_gates.sv"))
    Path(arguments.list).write_text("\n".join(written + arguments.own) + "\n")


def command_trace(arguments):
    models = file_list(arguments.models)
    modules, _ = load_design(arguments.netlist, models)
    if arguments.top not in modules:
        raise TraceError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    traced, stray = trace_design(modules, arguments.top, arguments.clock)
    check_order(traced[arguments.top], arguments.tile_chains, arguments.own_chains)
    failed = False
    for name, chains in traced.items():
        print(f"{name}: {len(chains)} chains")
        print(f"  {'chain':>5} {'flops':>6} {'invert':>6} {'buffers':>7} {'inverters':>9}  clock     through")
        for entry in chains:
            if entry["errors"]:
                failed = True
                print(f"  {entry['chain']:>5}  TRACE FAIL: {'; '.join(entry['errors'])}")
                continue
            print(f"  {entry['chain']:>5} {entry['flops']:>6} {entry['inversions'] % 2:>6} {entry['buffers']:>7} "
                  f"{entry['inverters']:>9}  {entry['clocks'][0]:<9} {' '.join(entry['segments']) or '-'}")
        if stray[name]:
            failed = True
            print(f"  TRACE FAIL: {len(stray[name])} flops or inner chains on no chain, first {', '.join(stray[name][:5])}")
    record = {"top": arguments.top, "clocks": arguments.clock, "netlists": arguments.netlist,
              "ports": modules[arguments.top].ports, "chains": traced[arguments.top], "failed": failed}
    Path(arguments.json).write_text(json.dumps(record, indent=1) + "\n")
    if failed:
        print("TRACE FAIL")
        return 1
    print("TRACE PASS")
    return 0


def command_bench(arguments):
    record = json.loads(Path(arguments.chains).read_text())
    if record["failed"]:
        raise TraceError(f"{arguments.chains}: the trace failed, no bench is written")
    models = file_list(arguments.models)
    chains = record["chains"]
    clocks = record["clocks"]
    periods = dict(item.split("=") for item in arguments.period)
    ties = dict(item.split("=") for item in arguments.tie)
    for port in ties:
        if record["ports"].get(port, ["output"])[0] != "input":
            raise TraceError(f"{record['top']} has no input {port} to hold")

    # per clock: enough shifts to pass every bit of the longest chain through twice and a margin
    shifts = []
    for clock in clocks:
        lengths = [entry["flops"] for entry in chains if entry["clocks"][0] == clock]
        shifts.append(2 * max(lengths, default=0) + arguments.margin)

    connections = []
    for port, (direction, msb, lsb) in record["ports"].items():
        width = abs(msb - lsb) + 1
        if port in clocks:
            value = f"clock[{clocks.index(port)}]"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        else:
            value = f"{width}'d{ties.get(port, 0)}"
        connections.append(f"    .{port}({value})")
    dut = f"  {record['top']} dut (\n" + ",\n".join(connections) + "\n  );"

    fields = {
        "CHAINS": str(len(chains)),
        "CLOCKS": str(len(clocks)),
        "LENGTHS": ", ".join(str(entry["flops"]) for entry in chains),
        "INVERTS": ", ".join(str(entry["inversions"] % 2) for entry in chains),
        "CLOCK_OF": ", ".join(str(clocks.index(entry["clocks"][0])) for entry in chains),
        "CLOCK_NAMES": ", ".join(f'"{clock}"' for clock in clocks),
        "PERIODS": ", ".join(periods[clock] for clock in clocks),
        "SHIFTS": ", ".join(str(count) for count in shifts),
        "DUT": dut,
    }
    checker = Path(arguments.out).with_name("scan_order_check.sv")
    checker.write_text(order_checker(record, arguments.order, shifts))
    fields["DUT"] += "\n\n  scan_order_check order_check (.clock(clock), .scan_in(scan_in));"

    text = Path(arguments.template).read_text()
    text = re.sub(r"@([A-Z_]+)@", lambda m: fields[m.group(1)], text)
    Path(arguments.out).write_text(text)
    simulated = arguments.simulate or record["netlists"]
    Path(arguments.list).write_text("\n".join(simulated + models + [str(checker), arguments.out]) + "\n")
    return 0


def escaped(name):
    return name if PLAIN_NAME.match(name) else f"{BACKSLASH}{name} "


ORDER_SAMPLES = 32


def order_checker(record, description, shifts):
    """A module that, at ORDER_SAMPLES falling edges once every chain is full, compares each flop of the
    description with the bit that its position must hold, and prints one ORDER line a chain."""
    from scan_chains import read_description

    chains = read_description(description)
    clocks = record["clocks"]
    if len(chains) != len(record["chains"]):
        raise TraceError(f"{description} lists {len(chains)} chains, the netlist has {len(record['chains'])}")
    for listed, traced in zip(chains, record["chains"]):
        index = traced["chain"]
        expected = (f"scan_in[{index}]", f"scan_out[{index}]", traced["clocks"][0], traced["flops"])
        found = (listed["scan_in"], listed["scan_out"], listed["clock"], listed["length"])
        if found != expected:
            raise TraceError(f"{description} chain {index}: {' '.join(map(str, found))}, "
                             f"the netlist has {' '.join(map(str, expected))}")
        if listed["length"] + ORDER_SAMPLES + 2 > shifts[clocks.index(listed["clock"])]:
            raise TraceError(f"chain {index}: too few shifts to sample the flop order")
    names = [tuple(path) for chain in chains for path, _ in chain["flops"]]
    if len(set(names)) != len(names):
        raise TraceError(f"{description} lists a flop twice")

    lines = [f"// Flop order of every chain against {description}",
             f"module scan_order_check (input logic [{len(clocks) - 1}:0] clock, "
             f"input logic [{len(chains) - 1}:0] scan_in);"]
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        clock = clocks.index(chain["clock"])
        states = [f"~scan_shift_tb.dut.{'.'.join(escaped(part) for part in path)}.QN"
                  for path, _ in reversed(chain["flops"])]
        polarity = "".join(str(polarity) for _, polarity in reversed(chain["flops"]))
        lines += [
            "",
            f"  // chain {index}: position p at bit p - 1",
            f"  wire [{length - 1}:0] state_{index} = {{",
            ",\n".join(f"    {state}" for state in states),
            "  };",
            f"  localparam logic [{length - 1}:0] POLARITY_{index} = {length}'b{polarity};",
            f"  logic [{length - 1}:0] shifted_{index};",
            f"  int edges_{index} = 0;",
            f"  int samples_{index} = 0;",
            f"  int wrong_{index} = 0;",
            f"  int first_{index} = 0;",
            f"  always @(posedge clock[{clock}]) begin",
            f"    shifted_{index} <= {{shifted_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1
            else f"    shifted_{index} <= scan_in[{index}];",
            f"    edges_{index} <= edges_{index} + 1;",
            "  end",
            f"  always @(negedge clock[{clock}]) begin",
            f"    if (edges_{index} >= {length} && samples_{index} < {ORDER_SAMPLES}) begin",
            f"      for (int position = 1; position <= {length}; position++)",
            f"        if ((state_{index}[position - 1] ^ POLARITY_{index}[position - 1]) !== shifted_{index}[position - 1]) begin",
            f"          wrong_{index}++;",
            f"          if (first_{index} == 0) first_{index} = position;",
            "        end",
            f"      samples_{index}++;",
            f"      if (samples_{index} == {ORDER_SAMPLES})",
            f"        $display(\"ORDER {index} length {length} samples %0d wrong %0d first_wrong_position %0d %s\",",
            f"                 samples_{index}, wrong_{index}, first_{index}, wrong_{index} == 0 ? \"PASS\" : \"FAIL\");",
            "    end",
            "  end",
        ]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def command_verdict(arguments):
    record = json.loads(Path(arguments.chains).read_text())
    text = Path(arguments.log).read_text(errors="replace")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) (.*)$", text, re.M):
        results[int(match.group(1))] = match.group(2)
    orders = {}
    for match in re.finditer(r"^ORDER (\d+) (.*)$", text, re.M):
        orders[int(match.group(1))] = match.group(2)
    failed = False
    print(f"{record['top']}: {arguments.log}")
    for entry in record["chains"]:
        line = results.get(entry["chain"])
        if line is None:
            line = "FAIL: no result in the log"
        order = orders.get(entry["chain"])
        if order is None:
            order = "FAIL: no flop order result in the log"
        if not line.endswith("PASS") or not order.endswith("PASS"):
            failed = True
        print(f"  chain {entry['chain']:>2}: {line}")
        print(f"  order {entry['chain']:>2}: {order}")
    if len(results) != len(record["chains"]) or len(orders) != len(record["chains"]):
        failed = True
    if not re.search(r"^SCAN PASS$", text, re.M) or re.search(r"^SCAN FAIL", text, re.M):
        failed = True
        problem = re.search(r"^(SCAN FAIL.*|.*\b(error|Error|ERROR)\b.*)$", text, re.M)
        print(f"  {problem.group(0) if problem else 'the bench did not finish'}")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def chain_flops(module, chain):
    """Scan flops of one chain, from scan_in to scan_out."""
    hops = []
    bit = f"scan_out[{chain}]"
    while bit not in module.inputs:
        driver = module.driver[bit]
        if driver[0] == "=":
            bit = driver[1]
            continue
        instance, _, _ = driver
        if SCAN_FLOP.match(module.instances[instance][0]):
            hops.append(instance)
            bit = pin_bit(module, instance, "SI")
        else:
            bit = pin_bit(module, instance, "A")
    return hops[::-1]


def clock_gate_of(module, flop):
    bit = pin_bit(module, flop, "CLK")
    while bit in module.driver:
        driver = module.driver[bit]
        if driver[0] == "=":
            bit = driver[1]
            continue
        instance = driver[0]
        master = module.instances[instance][0]
        if CLOCK_GATE.match(master):
            return instance
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return None
        bit = pin_bit(module, instance, "A")
    return None


def command_mutate(arguments):
    """A copy of the netlist with one scan fault in the given chain.

    skip: a flop takes its predecessor's scan input, so the predecessor leaves the chain.
    gate: the test enable of a clock gate that clocks flops of the chain is tied low.
    """
    models = file_list(arguments.models)
    modules, texts = load_design([arguments.netlist], models)
    module = modules[arguments.top]
    text = texts[arguments.netlist]
    hops = chain_flops(module, arguments.chain)
    if arguments.kind == "skip":
        position = len(hops) // 2
        flop, predecessor = hops[position], hops[position - 1]
        start, end = module.spans[(flop, "SI")]
        source_start, source_end = module.spans[(predecessor, "SI")]
        replacement = text[source_start:source_end]
        story = (f"{flop} takes the scan input of {predecessor} (hop {position} of {len(hops)}), "
                 f"so {predecessor} leaves the chain")
    else:
        gates = [gate for gate in map(lambda flop: clock_gate_of(module, flop), hops) if gate]
        if not gates:
            raise TraceError(f"no clock gate clocks chain {arguments.chain}")
        gate = max(set(gates), key=gates.count)
        start, end = module.spans[(gate, "SE")]
        replacement = "1'b0"
        story = f"the test enable of {gate}, which clocks {gates.count(gate)} of its {len(hops)} flops, is tied low"
    mutant = text[:start] + replacement + text[end:]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(mutant)
    print(f"mutant: chain {arguments.chain}, {story}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--kit", nargs="+", required=True)
    cells.add_argument("--own", nargs="*", default=[])
    cells.add_argument("--clock-gate", required=True)
    cells.add_argument("--flavours", nargs="+", default=list(FLAVOURS))
    cells.add_argument("--out", required=True)
    cells.add_argument("--list", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--models", required=True)
    trace.add_argument("--clock", nargs="+", required=True)
    trace.add_argument("--json", required=True)
    trace.add_argument("--tile-chains", help="tile instance name with {} for the tile number")
    trace.add_argument("--own-chains", nargs="*", default=[], help="clocks of the last chains, in order")

    bench = commands.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--models", required=True)
    bench.add_argument("--template", required=True)
    bench.add_argument("--period", nargs="+", required=True)
    bench.add_argument("--tie", nargs="*", default=[])
    bench.add_argument("--margin", type=int, default=64)
    bench.add_argument("--out", required=True)
    bench.add_argument("--list", required=True)
    bench.add_argument("--simulate", nargs="+", help="netlists to simulate in place of the traced ones")
    bench.add_argument("--order", required=True, help="scan chain description whose flop order the bench checks")

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)

    mutate = commands.add_parser("mutate")
    mutate.add_argument("--netlist", required=True)
    mutate.add_argument("--top", required=True)
    mutate.add_argument("--models", required=True)
    mutate.add_argument("--chain", type=int, default=0)
    mutate.add_argument("--kind", choices=("skip", "gate"), default="skip")
    mutate.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"cells": command_cells, "trace": command_trace, "bench": command_bench,
               "verdict": command_verdict, "mutate": command_mutate}[arguments.command]
    try:
        return handler(arguments) or 0
    except (TraceError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"SCAN FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
