#!/usr/bin/env python3
"""Patch a released layout netlist at its registers to the function of a new synthesis."""
import argparse
import collections
import gzip
import re
import sys

import numpy as np

# the layout's buffer on an input port
PORT_BUFFER = re.compile(r"^input\d+$")


class EcoError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;'
    r'|\w+\s*\([^(){}]*\)\s*;', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.groups = set()
        self.clock_gate = False
        self.kind = None

    def finish(self):
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.clock_gate:
            self.kind = "clock_gate"
        elif "ff" in self.groups or "ff_bank" in self.groups:
            self.kind = "register"
        elif "latch" in self.groups or "latch_bank" in self.groups or "statetable" in self.groups:
            self.kind = "latch"
        elif outputs and all(pin in self.functions for pin in outputs) and "memory" not in self.groups:
            self.kind = "logic"
        else:
            self.kind = "macro"
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = outputs
        self.buffer = self.kind == "logic" and len(self.inputs) == 1 and len(outputs) == 1 \
            and strip_parens(self.functions[outputs[0]]) == self.inputs[0]
        self.tie = self.kind == "logic" and not self.inputs


def strip_parens(text):
    text = text.strip()
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1].strip()
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"{path}: {error}")
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, key, value = match.group(1, 2, 3, 4, 5)
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(stack[-1][1])
                elif cell is not None and len(stack) == 3:
                    cell.groups.add(group)
            elif close:
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces at offset {match.start()}")
                closed = stack.pop()
                if closed[0] == "cell" and len(stack) == 1:
                    cell.finish()
                    cells[cell.name] = cell
                    cell = None
            elif key and cell is not None:
                value = value.strip().strip('"')
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                    name = stack[2][1]
                    if key == "direction":
                        cell.pins[name] = value
                    elif key == "function":
                        cell.functions[name] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(name)
        if stack:
            raise EcoError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise EcoError("no cells in the Liberty files")
    return cells


# Liberty functions as numpy expressions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_function(text, pins, cell):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, other = match.groups()
        if name:
            if name not in pins:
                raise EcoError(f"{cell}: function '{text}' names {name}, which is no input")
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif other and not other.isspace():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        left = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                return left
            left = f"({left} & {parse_xor()})"

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return f"(~{parse_unary()})"
        kind, value = take()
        if kind == "name":
            result = "v_" + re.sub(r"\W", "_", value)
        elif kind == "const":
            result = "ONE" if value == "1" else "ZERO"
        elif (kind, value) == ("op", "("):
            result = parse_or()
            if take() != ("op", ")"):
                raise EcoError(f"{cell}: unbalanced function '{text}'")
        else:
            raise EcoError(f"{cell}: cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    expression = parse_or()
    if position[0] != len(tokens):
        raise EcoError(f"{cell}: cannot read function '{text}'")
    return expression


class Evaluator:
    def __init__(self, library, words):
        self.library = library
        self.words = words
        self.cache = {}
        self.one = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.zero = np.zeros(words, dtype=np.uint64)

    def function(self, master, output):
        key = (master, output)
        if key not in self.cache:
            cell = self.library[master]
            expression = compile_function(cell.functions[output], cell.inputs, master)
            arguments = ", ".join("v_" + re.sub(r"\W", "_", pin) for pin in cell.inputs)
            code = f"lambda {arguments}: {expression}"
            self.cache[key] = (eval(code, {"ONE": self.one, "ZERO": self.zero}), list(cell.inputs))
        return self.cache[key]


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(.)", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*\Z")
BIT_KEY = re.compile(r"(.*)\[(\d+)\]\Z")
CONSTANTS = ("1'b0", "1'b1")


def escape(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.declarations = []
        self.buses = {}
        self.port_direction = {}
        self.port_names = set()
        self.wires = []
        self.instances = {}

    def bus_keys(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_keys(self, name):
        return self.bus_keys(name) if name in self.buses else [name]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"{path}: {error}")
        self.stream = self.tokens(text)
        self.lookahead = None

    @staticmethod
    def tokens(text):
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, constant, number, other = match.groups()
            if escaped is not None:
                yield ("name", escaped, line)
            elif name is not None:
                yield ("keyword" if name in ("module", "endmodule", "input", "output", "inout", "wire",
                                             "assign", "reg", "supply0", "supply1", "tri") else "name", name, line)
            elif constant is not None:
                yield ("constant", constant, line)
            elif number is not None:
                yield ("number", number, line)
            elif other is not None:
                yield ("op", other, line)
            line += match.group(0).count("\n")

    def peek(self):
        if self.lookahead is None:
            self.lookahead = next(self.stream, (None, None, None))
        return self.lookahead

    def take(self, kind=None, value=None):
        token = self.peek()
        self.lookahead = None
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise EcoError(f"{self.path}:{token[2]}: expected {value or kind}, found '{token[1]}'")
        return token

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            module = self.module()
            if module.name in modules:
                raise EcoError(f"{self.path}: module {module.name} twice")
            modules[module.name] = module
        if not modules:
            raise EcoError(f"{self.path}: no module")
        return modules

    def module(self):
        self.take("keyword", "module")
        module = Module(self.take("name")[1])
        self.take("op", "(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take("name")[1])
            if self.peek()[1] == ",":
                self.take()
        self.take("op", ")")
        self.take("op", ";")
        self.used_as_scalar = set()
        while True:
            kind, value, line = self.peek()
            if kind is None:
                raise EcoError(f"{self.path}: no endmodule in {module.name}")
            if (kind, value) == ("keyword", "endmodule"):
                self.take()
                break
            if kind == "keyword" and value in ("input", "output", "inout", "wire"):
                self.declaration(module, self.take()[1])
            elif kind == "name":
                self.instance(module)
            else:
                raise EcoError(f"{self.path}:{line}: cannot read '{value}' (only declarations and cell instances)")
        for port in module.port_order:
            if port not in module.port_names:
                raise EcoError(f"{self.path}: port {port} of {module.name} has no direction")
        for key in self.used_as_scalar:
            bit = BIT_KEY.match(key)
            if bit and bit.group(1) in module.buses:
                raise EcoError(f"{self.path}: the name {key} is both a scalar and a bus bit in {module.name}")
        return module

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = int(self.take("number")[1])
        self.take("op", ":")
        lsb = int(self.take("number")[1])
        self.take("op", "]")
        return (msb, lsb)

    def declaration(self, module, direction):
        bits = self.range()
        while True:
            name = self.take("name")[1]
            if name in self.used_as_scalar and bits:
                raise EcoError(f"{self.path}: {name} is used before its declaration as a bus")
            if bits:
                module.buses[name] = bits
            keys = module.port_keys(name)
            if direction == "wire":
                if name not in module.port_names:
                    module.wires.extend(keys)
            else:
                module.port_names.add(name)
                module.declarations.append((direction, name, bits))
                for key in keys:
                    module.port_direction[key] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("op", ";")
            break

    def instance(self, module):
        master = self.take("name")[1]
        if self.peek()[1] == "#":
            raise EcoError(f"{self.path}:{self.peek()[2]}: parameters on an instance of {master}")
        name = self.take("name")[1]
        self.take("op", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("op", ".")
            pin = self.take("name")[1]
            self.take("op", "(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take("op", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("op", ")")
        self.take("op", ";")
        if name in module.instances:
            raise EcoError(f"{self.path}: instance {name} twice in {module.name}")
        module.instances[name] = Instance(name, master, pins)

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            keys = []
            while True:
                keys.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("op", "}")
                return keys
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            if base != "b" or any(char not in "01" for char in digits):
                raise EcoError(f"{self.path}:{line}: constant {value} (only 0 and 1 bits are read)")
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [CONSTANTS[int(char)] for char in digits]
        if kind != "name":
            raise EcoError(f"{self.path}:{line}: cannot read connection '{value}'")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take("number")[1])
            if self.peek()[1] == ":":
                self.take()
                last = int(self.take("number")[1])
                self.take("op", "]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("op", "]")
            return [f"{name}[{first}]"]
        if name in module.buses:
            return module.bus_keys(name)
        self.used_as_scalar.add(name)
        return [name]


class Netlist:
    """One netlist, flattened: modules kept by synthesis become instance and net names with a '/'."""

    def __init__(self, path):
        self.path = path
        modules = Parser(path).modules()
        # an empty module is a black box, read as a cell
        modules = {name: module for name, module in modules.items() if module.instances}
        used = {instance.master for module in modules.values() for instance in module.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise EcoError(f"{path}: {len(tops)} top modules ({', '.join(tops[:5])})")
        top = modules[tops[0]]
        self.top = top.name
        self.port_order = top.port_order
        self.declarations = top.declarations
        self.buses = top.buses
        self.port_direction = top.port_direction
        self.hierarchical = len(modules) > 1
        if not self.hierarchical:
            self.wires = top.wires
            self.instances = top.instances
            return
        self.wires = []
        self.instances = {}
        self.flatten(modules, top, "", {}, [top.name])

    def flatten(self, modules, module, prefix, binding, path):
        def outer(key):
            if key in CONSTANTS:
                return key
            return binding[key] if key in binding else prefix + key

        if prefix:
            self.wires.extend(prefix + key for key in module.wires)
            self.wires.extend(prefix + key for key in module.port_direction if key not in binding)
        else:
            self.wires.extend(module.wires)
        for instance in module.instances.values():
            name = prefix + instance.name
            if instance.master not in modules:
                if name in self.instances:
                    raise EcoError(f"{self.path}: instance {name} twice after flattening")
                self.instances[name] = Instance(name, instance.master,
                                                {pin: [outer(key) for key in keys] for pin, keys in instance.pins.items()})
                continue
            child = modules[instance.master]
            if child.name in path:
                raise EcoError(f"{self.path}: module {child.name} instantiates itself")
            inner = {}
            for pin, keys in instance.pins.items():
                if pin not in child.port_names:
                    raise EcoError(f"{self.path}: {name} ({child.name}) has no port {pin}")
                ports = child.port_keys(pin)
                if not keys:
                    continue
                if len(keys) != len(ports):
                    raise EcoError(f"{self.path}: {name}/{pin} joins {len(keys)} bits to a port of {len(ports)}")
                for port, key in zip(ports, keys):
                    inner[port] = outer(key)
            self.flatten(modules, child, name + "/", inner, path + [child.name])

    # output in the layout tool's layout
    def write(self, path, extra_wires=()):
        used = set()
        for instance in self.instances.values():
            for keys in instance.pins.values():
                used.update(keys)
        ports = set(self.port_direction)
        declared = set()
        lines = [f"module {escape(self.top)} (" + ",\n    ".join(escape(port) for port in self.port_order) + ");"]
        for direction, name, bits in self.declarations:
            lines.append(f" {direction} " + (f"[{bits[0]}:{bits[1]}] " if bits else "") + f"{escape(name)};")
        lines.append("")
        for key in list(self.wires) + list(extra_wires):
            if key in used and key not in ports and key not in declared and key not in CONSTANTS:
                declared.add(key)
                lines.append(f" wire {self.net_text(key)};")
        missing = sorted(key for key in used - ports - declared if key not in CONSTANTS)
        for key in missing:
            lines.append(f" wire {self.net_text(key)};")
        lines.append("")
        for instance in self.instances.values():
            connections = []
            for pin, keys in instance.pins.items():
                if len(keys) == 1:
                    connections.append(f".{pin}({self.net_text(keys[0])})")
                elif keys:
                    connections.append(f".{pin}({{" + ",\n    ".join(self.net_text(key) for key in keys) + "})")
                else:
                    connections.append(f".{pin}()")
            lines.append(f" {instance.master} {escape(instance.name)} (" + ",\n    ".join(connections) + ");")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def net_text(self, key):
        if key in CONSTANTS:
            return key
        bit = BIT_KEY.match(key)
        if bit and bit.group(1) in self.buses:
            return f"{escape(bit.group(1))}[{bit.group(2)}]"
        return escape(key)


# connectivity

class Connectivity:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for key, direction in netlist.port_direction.items():
            if direction == "input":
                self.drivers[key] = (None, key, 0)
            elif direction == "output":
                self.loads[key].append((None, key, 0))
            else:
                raise EcoError(f"{netlist.path}: inout port {key}")
        for instance in netlist.instances.values():
            cell = library.get(instance.master)
            if cell is None:
                if any(instance.pins.values()):
                    raise EcoError(f"{netlist.path}: {instance.name} is of {instance.master}, which no Liberty file holds")
                continue
            for pin, keys in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise EcoError(f"{netlist.path}: {instance.name} ({instance.master}) has no pin {pin}")
                for position, key in enumerate(keys):
                    if direction == "output":
                        if key in CONSTANTS:
                            raise EcoError(f"{netlist.path}: output {instance.name}/{pin} tied to a constant")
                        if key in self.drivers:
                            raise EcoError(f"{netlist.path}: net {key} has several drivers")
                        self.drivers[key] = (instance.name, pin, position)
                    elif direction == "input":
                        self.loads[key].append((instance.name, pin, position))
                    else:
                        raise EcoError(f"{netlist.path}: {instance.name}/{pin} is {direction}")

    def clock_root(self, key, what):
        seen = 0
        while True:
            driver = self.drivers.get(key)
            if driver is None:
                raise EcoError(f"{self.netlist.path}: the clock of {what} has no driver (net {key})")
            name, pin, _ = driver
            if name is None:
                return ("port", key)
            instance = self.netlist.instances[name]
            cell = self.library[instance.master]
            if cell.kind == "clock_gate":
                return ("gate", name)
            if not cell.buffer:
                raise EcoError(f"{self.netlist.path}: the clock of {what} comes through {name} ({instance.master}), "
                               "which is neither a buffer nor a clock gate")
            key = instance.pins[cell.inputs[0]][0]
            seen += 1
            if seen > 1000:
                raise EcoError(f"{self.netlist.path}: the clock of {what} runs in a loop")


# registers as synthesis records them

def read_registers(path):
    records = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise EcoError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise EcoError(f"{path}:{number}: expected 6 fields")
        source, fate, instance, pin, polarity, _ = fields
        if fate == "removed":
            continue
        if fate != "kept":
            raise EcoError(f"{path}:{number}: register fate '{fate}' is not handled")
        if source in records:
            raise EcoError(f"{path}:{number}: register {source} twice")
        records[source] = (instance, pin, polarity)
    return records


# a synthesized netlist as leaves, logic and endpoints

class Model:
    def __init__(self, netlist, library, registers, label):
        self.netlist = netlist
        self.library = library
        self.label = label
        self.connectivity = Connectivity(netlist, library)
        self.register_of = {}
        for source, (instance, pin, polarity) in registers.items():
            if instance not in netlist.instances:
                raise EcoError(f"{label}: register {source} ({instance}) is not in {netlist.path}")
            if library.get(netlist.instances[instance].master, Cell("")).kind != "register":
                raise EcoError(f"{label}: {instance} is no register")
            self.register_of[instance] = (source, pin, polarity)
        self.records = registers

        self.leaf_of_net = {}
        self.endpoints = {}
        self.clocks = {}
        self.sequential = {}
        for name, instance in netlist.instances.items():
            cell = library.get(instance.master)
            if cell is None or cell.kind == "logic":
                continue
            if cell.kind == "latch":
                raise EcoError(f"{label}: {name} ({instance.master}) is a latch, which the patch does not handle")
            if cell.kind == "register":
                if name not in self.register_of:
                    raise EcoError(f"{label}: register {name} has no record in the register list")
                source, record_pin, _ = self.register_of[name]
                owner = ("reg", source)
            else:
                owner = (cell.kind, name)
            self.sequential[owner] = name
            for pin, keys in instance.pins.items():
                direction = cell.pins[pin]
                for position, key in enumerate(keys):
                    if direction == "output":
                        if cell.kind == "register" and pin != record_pin:
                            raise EcoError(f"{label}: {name}/{pin} is used, but the register list names {record_pin}")
                        self.leaf_of_net[key] = owner + (pin, position)
                    elif pin in cell.clocks:
                        self.clocks[owner + (pin, position)] = key
                    else:
                        self.endpoints[owner + (pin, position)] = key
        for key, direction in netlist.port_direction.items():
            if direction == "input":
                self.leaf_of_net[key] = ("port", key)
            else:
                self.endpoints[("port", key)] = key

        self.gates = []
        order = self.topological_order()
        for name in order:
            instance = netlist.instances[name]
            for output in library[instance.master].outputs:
                for key in instance.pins.get(output, []):
                    self.gates.append((name, output, key))

    def topological_order(self):
        netlist, links = self.netlist, self.connectivity
        pending = {}
        ready = []
        readers = collections.defaultdict(list)
        for name, instance in netlist.instances.items():
            cell = self.library.get(instance.master)
            if cell is None or cell.kind != "logic":
                continue
            inputs = set()
            for pin in cell.inputs:
                keys = instance.pins.get(pin)
                if not keys:
                    raise EcoError(f"{self.label}: input {name}/{pin} is unconnected")
                for key in keys:
                    if key in CONSTANTS or key in self.leaf_of_net:
                        continue
                    driver = links.drivers.get(key)
                    if driver is None:
                        raise EcoError(f"{self.label}: net {key} into {name}/{pin} has no driver")
                    inputs.add(driver[0])
            pending[name] = len(inputs)
            for source in inputs:
                readers[source].append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in readers[name]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count)[:5]
            raise EcoError(f"{self.label}: a combinational loop through {', '.join(stuck)}")
        return order

    def leaf_ids(self):
        return {leaf for leaf in self.leaf_of_net.values()}

    def compile(self, evaluator):
        index = {}
        for key in self.leaf_of_net:
            index.setdefault(key, len(index))
        for _, _, key in self.gates:
            index.setdefault(key, len(index))
        steps = []
        for name, output, key in self.gates:
            instance = self.netlist.instances[name]
            function, pins = evaluator.function(instance.master, output)
            arguments = []
            for pin in pins:
                net = instance.pins[pin][0]
                arguments.append(net if net in CONSTANTS else index[net])
            steps.append((index[key], function, arguments))
        endpoint_nets = {}
        for endpoint, key in self.endpoints.items():
            if key in CONSTANTS:
                endpoint_nets[endpoint] = key
            elif key not in index:
                raise EcoError(f"{self.label}: endpoint {show(endpoint)} reads net {key}, which nothing drives")
            else:
                endpoint_nets[endpoint] = index[key]
        leaves = [(index[key], leaf) for key, leaf in self.leaf_of_net.items()]
        self.program = (len(index), leaves, steps, endpoint_nets)
        self.slots = index

    def net_values(self, leaf_values, evaluator):
        """The value of every net driven by a logic cell, by net key."""
        size, leaves, steps, _ = self.program
        values = [None] * size
        constants = {"1'b0": evaluator.zero, "1'b1": evaluator.one}
        for slot, leaf in leaves:
            values[slot] = leaf_values[leaf]
        for slot, function, arguments in steps:
            values[slot] = function(*[values[a] if isinstance(a, int) else constants[a] for a in arguments])
        return {key: values[slot] for key, slot in self.slots.items() if key not in self.leaf_of_net}

    def evaluate(self, leaf_values, evaluator):
        size, leaves, steps, endpoint_nets = self.program
        values = [None] * size
        constants = {"1'b0": evaluator.zero, "1'b1": evaluator.one}
        for slot, leaf in leaves:
            values[slot] = leaf_values[leaf]
        for slot, function, arguments in steps:
            values[slot] = function(*[values[a] if isinstance(a, int) else constants[a] for a in arguments])
        return {endpoint: (values[slot] if isinstance(slot, int) else constants[slot])
                for endpoint, slot in endpoint_nets.items()}

    def cone(self, key):
        """Logic instances in the fan-in of a net, up to the leaves."""
        cells = []
        seen = set()
        stack = [key]
        while stack:
            key = stack.pop()
            if key in CONSTANTS or key in self.leaf_of_net:
                continue
            driver = self.connectivity.drivers.get(key)
            if driver is None:
                raise EcoError(f"{self.label}: net {key} has no driver")
            name = driver[0]
            if name in seen:
                continue
            seen.add(name)
            instance = self.netlist.instances[name]
            cell = self.library[instance.master]
            if cell.kind != "logic":
                raise EcoError(f"{self.label}: the cone reaches {name} ({instance.master}), "
                               "which is no named register, port, macro output or constant")
            cells.append(name)
            for pin in cell.inputs:
                stack.extend(instance.pins[pin])
        return cells


def show(endpoint):
    kind = endpoint[0]
    if kind == "port":
        return endpoint[1]
    name, pin, position = endpoint[1:]
    return f"{name}/{pin}" + (f"[{position}]" if position else "")


def show_bus(endpoint, width):
    if endpoint[0] == "port" or width <= 1:
        return show(endpoint)
    name, pin, position = endpoint[1:]
    return f"{name}/{pin}[{width - 1 - position}]"


# random patterns

def leaf_patterns(leaves, words, rng, biased):
    count = len(leaves)
    uniform = rng.integers(0, 2 ** 64, size=(count, words), dtype=np.uint64, endpoint=False)
    if biased:
        # Each word leans one way for every leaf (or a random way per leaf), with a one-density
        # between 1/2 and 1/16, so that wide ANDs and ORs get exercised.
        depth = rng.integers(1, 5, size=words)
        mode = rng.integers(0, 3, size=words)
        values = uniform
        for level in range(1, 4):
            extra = rng.integers(0, 2 ** 64, size=(count, words), dtype=np.uint64, endpoint=False)
            values = np.where(depth[None, :] > level, values & extra, values)
        flip = np.zeros((count, words), dtype=bool)
        flip[:, mode == 1] = True
        mixed = mode == 2
        flip[:, mixed] = rng.integers(0, 2, size=(count, int(mixed.sum()))).astype(bool)
        values = np.where(flip, ~values, values)
    else:
        values = uniform
    return {leaf: values[row] for row, leaf in enumerate(leaves)}


def compare(old, new, library, patterns, seed, chunk_words=512):
    leaves = sorted(old.leaf_ids() | new.leaf_ids())
    words_total = max(2, -(-patterns // 64))
    evaluator = Evaluator(library, chunk_words)
    old.compile(evaluator)
    new.compile(evaluator)
    shared = [endpoint for endpoint in new.endpoints if endpoint in old.endpoints]
    changed = set()
    rng = np.random.default_rng(seed)
    done = 0
    while done < words_total:
        words = min(chunk_words, words_total - done)
        if words != evaluator.words:
            evaluator = Evaluator(library, words)
            old.compile(evaluator)
            new.compile(evaluator)
        values = leaf_patterns(leaves, words, rng, biased=done >= words_total // 2)
        old_values = old.evaluate(values, evaluator)
        new_values = new.evaluate(values, evaluator)
        for endpoint in shared:
            if endpoint not in changed and not np.array_equal(old_values[endpoint], new_values[endpoint]):
                changed.add(endpoint)
        done += words
    return changed, words_total * 64


class Aig:
    """An and-inverter graph with structural hashing; a literal is 2 * variable + inversion, 0 and 1 the constants."""

    def __init__(self):
        self.variables = 0
        self.inputs = []
        self.ands = []
        self.table = {}

    def input(self):
        self.variables += 1
        self.inputs.append(2 * self.variables)
        return 2 * self.variables

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        found = self.table.get((a, b))
        if found is None:
            self.variables += 1
            found = 2 * self.variables
            self.ands.append((found, b, a))
            self.table[(a, b)] = found
        return found

    def write(self, path, outputs):
        """Binary AIGER; the inputs come first, and every AND reads only literals made before it."""
        if self.inputs != [2 * (index + 1) for index in range(len(self.inputs))]:
            raise EcoError("AIG: the inputs are not the first variables")

        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as handle:
            handle.write(f"aig {self.variables} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            body = bytearray()
            for lhs, rhs0, rhs1 in self.ands:
                body += number(lhs - rhs0)
                body += number(rhs0 - rhs1)
            handle.write(bytes(body))


def read_aiger_outputs(path):
    """The output literals of a binary or ASCII AIGER file, and its AND count."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise EcoError(f"{path}: no AIGER header")
        latches, count, ands = int(header[3]), int(header[4]), int(header[5])
        if header[0] == b"aag":
            for _ in range(int(header[2])):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        outputs = []
        for _ in range(count):
            line = handle.readline().split()
            if not line:
                raise EcoError(f"{path}: fewer outputs than its header gives")
            outputs.append(int(line[0]))
    return outputs, ands


class AigLiteral:
    __slots__ = ("aig", "value")

    def __init__(self, aig, value):
        self.aig = aig
        self.value = value

    def __invert__(self):
        return AigLiteral(self.aig, self.value ^ 1)

    def __and__(self, other):
        return AigLiteral(self.aig, self.aig.conj(self.value, other.value))

    def __or__(self, other):
        return AigLiteral(self.aig, self.aig.conj(self.value ^ 1, other.value ^ 1) ^ 1)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


def model_literals(model, aig, leaf_literals, wanted, nets=()):
    """The AIG literal of each wanted endpoint of a model, and of each net named in nets, over the shared
    leaf literals."""
    one, zero = AigLiteral(aig, 1), AigLiteral(aig, 0)
    functions = {}
    values = {"1'b0": zero, "1'b1": one}
    for key, leaf in model.leaf_of_net.items():
        values[key] = AigLiteral(aig, leaf_literals[leaf])
    for name, output, key in model.gates:
        instance = model.netlist.instances[name]
        function = functions.get((instance.master, output))
        if function is None:
            cell = model.library[instance.master]
            expression = compile_function(cell.functions[output], cell.inputs, instance.master)
            arguments = ", ".join("v_" + re.sub(r"\W", "_", pin) for pin in cell.inputs)
            function = (eval(f"lambda {arguments}: {expression}", {"ONE": one, "ZERO": zero}), list(cell.inputs))
            functions[(instance.master, output)] = function
        values[key] = function[0](*[values[instance.pins[pin][0]] for pin in function[1]])
    literals = {endpoint: values[model.endpoints[endpoint]].value for endpoint in wanted}
    literals.update((key, values[key].value) for key in nets)
    return literals


def prove_unchanged(old, new, endpoints, work, prover, conflicts, pairs=()):
    """Endpoints whose old and new functions the prover shows equal: a miter output per endpoint, each
    the XOR of the two, over leaves shared by name; the prover sweeps the miter, and an output that it
    leaves at constant 0 is proved. An output it cannot reduce, for a difference or for its limits, counts
    as changed, so that its cone is copied."""
    import os
    import subprocess
    aig = Aig()
    leaves = sorted(old.leaf_ids() | new.leaf_ids())
    leaf_literals = {leaf: aig.input() for leaf in leaves}
    endpoints = sorted(endpoints)
    pairs = sorted(pairs)
    old_literals = model_literals(old, aig, leaf_literals, endpoints, [old_key for _, old_key in pairs])
    new_literals = model_literals(new, aig, leaf_literals, endpoints, [new_key for new_key, _ in pairs])
    outputs = []
    for a, b in [(old_literals[endpoint], new_literals[endpoint]) for endpoint in endpoints] + \
            [(old_literals[old_key], new_literals[new_key]) for new_key, old_key in pairs]:
        outputs.append(aig.conj(aig.conj(a, b ^ 1) ^ 1, aig.conj(a ^ 1, b) ^ 1) ^ 1)
    os.makedirs(work, exist_ok=True)
    miter, swept, log = (os.path.join(work, name) for name in ("miter.aig", "swept.aig", "prover.log"))
    aig.write(miter, outputs)
    if os.path.exists(swept):
        os.remove(swept)
    script = f"&r {miter}; &fraig -C {conflicts}; &w {swept}"
    with open(log, "w") as handle:
        result = subprocess.run([prover, "-c", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(swept):
        raise EcoError(f"the prover failed (exit {result.returncode}); see {log}")
    swept_outputs, _ = read_aiger_outputs(swept)
    if len(swept_outputs) != len(outputs):
        raise EcoError(f"the prover returned {len(swept_outputs)} outputs for {len(outputs)}; see {log}")
    unproved = {endpoint for endpoint, literal in zip(endpoints, swept_outputs) if literal != 0}
    unproved_pairs = {pair for pair, literal in zip(pairs, swept_outputs[len(endpoints):]) if literal != 0}
    return unproved, unproved_pairs, len(aig.ands)


def supports(model, bits):
    """The leaves in the fan-in of every net driven by a logic cell, as a bit set over the leaves."""
    support = {key: bits[leaf] for key, leaf in model.leaf_of_net.items()}
    for name, output, key in model.gates:
        instance = model.netlist.instances[name]
        value = 0
        for pin in model.library[instance.master].inputs:
            for net in instance.pins[pin]:
                value |= support.get(net, 0)
        support[key] = value
    return support


def levels(model):
    """The number of logic cells on the longest path from a leaf to every net driven by a logic cell."""
    level = {key: 0 for key in model.leaf_of_net}
    for name, output, key in model.gates:
        instance = model.netlist.instances[name]
        value = 0
        for pin in model.library[instance.master].inputs:
            for net in instance.pins[pin]:
                value = max(value, level.get(net, 0))
        level[key] = value + 1
    return level


def shared_nets(old, new, library, final_nets, seed, words=256):
    """Nets of the new synthesis whose values equal, on every pattern, those of a net of the old synthesis
    with the same leaves in its fan-in, that the final netlist still holds under its name, and that lies no
    more logic cells from the leaves than the new net does, so that reading it lengthens no path of the new
    synthesis. The patch reads such a net in place of copying its cone. Equal values over the patterns are
    no proof; the equivalence check of the patched netlist is."""
    leaves = sorted(old.leaf_ids() | new.leaf_ids())
    bits = {leaf: 1 << position for position, leaf in enumerate(leaves)}
    old_support, new_support = supports(old, bits), supports(new, bits)
    evaluator = Evaluator(library, words)
    old.compile(evaluator)
    new.compile(evaluator)
    rng = np.random.default_rng(seed + 1)
    old_parts, new_parts = collections.defaultdict(list), collections.defaultdict(list)
    for biased in (False, True):
        values = leaf_patterns(leaves, words, rng, biased)
        for parts, model in ((old_parts, old), (new_parts, new)):
            for key, value in model.net_values(values, evaluator).items():
                parts[key].append(value.tobytes())
    constant = {evaluator.zero.tobytes() * 2, evaluator.one.tobytes() * 2}
    old_level, new_level = levels(old), levels(new)
    by_value = {}
    for key, parts in old_parts.items():
        value = b"".join(parts)
        if key in final_nets and value not in constant:
            found = by_value.get((value, old_support[key]))
            if found is None or old_level.get(key, 0) < old_level.get(found, 0):
                by_value[(value, old_support[key])] = key
    shared = {}
    for key, parts in new_parts.items():
        found = by_value.get((b"".join(parts), new_support[key]))
        if found and old_level.get(found, 0) <= new_level.get(key, 0):
            shared[key] = found
    return shared


# the patch

class Patch:
    def __init__(self, final, library, old, new, prefix, changes):
        self.final = final
        self.library = library
        self.old = old
        self.new = new
        self.prefix = prefix
        self.changes = changes
        self.links = Connectivity(final, library)
        self.added = []
        self.old_nets = []
        self.names = set(final.instances)
        self.nets = set(self.links.drivers) | set(self.links.loads) | set(final.wires)
        self.new_wires = []
        self.ties = {}
        self.shared = {}
        self.reads = set()

    def fresh_net(self, wanted):
        name = wanted
        serial = 0
        while name in self.nets:
            serial += 1
            name = f"{wanted}_{serial}"
        self.nets.add(name)
        self.new_wires.append(name)
        return name

    def fresh_instance(self, wanted):
        name = wanted
        serial = 0
        while name in self.names:
            serial += 1
            name = f"{wanted}_{serial}"
        self.names.add(name)
        return name

    def final_instance(self, owner):
        """The final netlist's instance of a register, clock gate or macro of the new synthesis."""
        if owner[0] == "reg":
            record = self.old.records.get(owner[1])
            if record is None:
                return None
            name = record[0]
        else:
            name = owner[1]
        if name not in self.final.instances:
            raise EcoError(f"{owner[1]} has no counterpart in the final netlist ({name})")
        return self.final.instances[name]

    def pin_net(self, instance, pin, position, why):
        keys = instance.pins.get(pin)
        if keys is None:
            cell = self.library[instance.master]
            if pin not in cell.pins:
                raise EcoError(f"{instance.name} ({instance.master}) has no pin {pin} in the final netlist")
            keys = instance.pins[pin] = []
        if not keys:
            if position != 0 or self.library[instance.master].pins.get(pin) != "output":
                raise EcoError(f"{instance.name}/{pin} is unconnected in the final netlist")
            net = self.fresh_net(f"{self.prefix}{instance.name}_{pin}")
            keys.append(net)
            self.changes.append(("connected", instance.name, instance.master, f"{pin} to {net} for {why}"))
        if position >= len(keys):
            raise EcoError(f"{instance.name}/{pin} has {len(keys)} bits in the final netlist, "
                           f"the new synthesis uses bit position {position}")
        return keys[position]

    def leaf_net(self, key, why):
        if key in CONSTANTS:
            if key not in self.ties:
                value = key[-1]
                master = tie_master(self.library, value)
                name = self.fresh_instance(f"{self.prefix}tie{value}")
                net = self.fresh_net(f"{self.prefix}tie{value}_net")
                output = self.library[master].outputs[0]
                self.final.instances[name] = Instance(name, master, {output: [net]})
                self.added.append((name, master, f"constant for {why}"))
                self.ties[key] = net
            return self.ties[key]
        leaf = self.new.leaf_of_net[key]
        if leaf[0] == "port":
            if self.final.port_direction.get(leaf[1]) != "input":
                raise EcoError(f"input {leaf[1]} of the new synthesis is no input of the final netlist")
            return self.port_buffer_output(leaf[1])
        owner, pin, position = leaf[:2], leaf[2], leaf[3]
        if owner[0] == "reg":
            if owner[1] in self.new_registers:
                return self.net_name(key)
            old_record = self.old.records.get(owner[1])
            new_record = self.new.records[owner[1]]
            if old_record is None:
                raise EcoError(f"register {owner[1]} has no counterpart in the final netlist")
            if old_record[1:] != new_record[1:]:
                raise EcoError(f"register {owner[1]} is read at {new_record[1]} ({new_record[2]}) in the new "
                               f"synthesis and {old_record[1]} ({old_record[2]}) in the old")
        instance = self.final_instance(owner)
        return self.pin_net(instance, pin, position, why)

    def net_name(self, key):
        return f"{self.prefix}{key}"

    def port_buffer_output(self, port):
        """The net behind an input port's buffer, where the layout gave the port one, so that new cells
        never hang on the port itself; else the port's own net."""
        if not hasattr(self, "port_buffers"):
            self.port_buffers = {}
            for name, instance in self.final.instances.items():
                cell = self.library.get(instance.master)
                if not PORT_BUFFER.match(name) or cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                    continue
                driven = instance.pins.get(cell.inputs[0], [])
                output = instance.pins.get(cell.outputs[0], [])
                if len(driven) == 1 and len(output) == 1:
                    self.port_buffers.setdefault(driven[0], []).append(output[0])
        outputs = self.port_buffers.get(port, [])
        if len(outputs) > 1:
            raise EcoError(f"input {port} has {len(outputs)} port buffers in the final netlist")
        return outputs[0] if outputs else port

    def reused(self, key):
        return self.shared.get(key) if key not in self.new.leaf_of_net else None

    def cut_cone(self, key):
        """Logic instances in the fan-in of a net, up to the leaves and the nets that the final netlist shares."""
        cells = []
        seen = set()
        stack = [key]
        while stack:
            key = stack.pop()
            if key in CONSTANTS or key in self.new.leaf_of_net or self.reused(key):
                continue
            name = self.new.connectivity.drivers[key][0]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            instance = self.new.netlist.instances[name]
            for pin in self.library[instance.master].inputs:
                stack.extend(instance.pins[pin])
        return cells

    def copy_cones(self, targets):
        """targets: endpoint -> label; every logic cell of their cones, once, down to the shared nets."""
        owner_of = {}
        for endpoint, label in targets:
            self.new.cone(self.new.endpoints[endpoint])
            for name in self.cut_cone(self.new.endpoints[endpoint]):
                owner_of.setdefault(name, label)
        self.new_nets = set()
        for name, label in owner_of.items():
            source = self.new.netlist.instances[name]
            cell = self.library[source.master]
            pins = {}
            for pin, keys in source.pins.items():
                mapped = []
                for key in keys:
                    if cell.pins[pin] != "output" and self.reused(key):
                        self.reads.add(key)
                        mapped.append(self.reused(key))
                    elif cell.pins[pin] == "output" or (key not in CONSTANTS and key not in self.new.leaf_of_net):
                        net = self.net_name(key)
                        if net in self.nets and net not in self.new_nets:
                            raise EcoError(f"net {net} of the patch is already in the final netlist")
                        if net not in self.new_nets:
                            self.new_nets.add(net)
                            self.nets.add(net)
                            self.new_wires.append(net)
                        mapped.append(net)
                    else:
                        mapped.append(self.leaf_net(key, label))
                pins[pin] = mapped
            copy = self.prefix + name
            if copy in self.names:
                raise EcoError(f"instance {copy} of the patch is already in the final netlist")
            self.names.add(copy)
            self.final.instances[copy] = Instance(copy, source.master, pins)
            self.added.append((copy, source.master, f"cone of {label}"))

    def source_net(self, endpoint, label):
        key = self.new.endpoints[endpoint]
        if key in CONSTANTS or key in self.new.leaf_of_net:
            return self.leaf_net(key, label)
        if self.reused(key):
            self.reads.add(key)
            return self.reused(key)
        return self.net_name(key)

    def clock_net(self, root, what):
        if root[0] == "port":
            if self.final.port_direction.get(root[1]) != "input":
                raise EcoError(f"clock {root[1]} of {what} is no input of the final netlist")
            return root[1]
        instance = self.final.instances.get(root[1])
        if instance is None:
            raise EcoError(f"clock gate {root[1]} of {what} is not in the final netlist")
        cell = self.library[instance.master]
        if cell.kind != "clock_gate" or len(cell.outputs) != 1:
            raise EcoError(f"{root[1]} is no clock gate with one output in the final netlist")
        return self.pin_net(instance, cell.outputs[0], 0, what)

    def add_register(self, source, label):
        owner = ("reg", source)
        name = self.new.sequential[owner]
        synthesized = self.new.netlist.instances[name]
        cell = self.library[synthesized.master]
        if name in self.names:
            raise EcoError(f"new register {name} is already an instance of the final netlist")
        self.names.add(name)
        pins = {}
        for pin, keys in synthesized.pins.items():
            if not keys:
                pins[pin] = []
            elif pin in cell.clocks:
                root = self.new.connectivity.clock_root(keys[0], name)
                pins[pin] = [self.clock_net(root, label)]
            elif cell.pins[pin] == "output":
                pins[pin] = [self.net_name(key) for key in keys]
                for net in pins[pin]:
                    if net in self.nets:
                        raise EcoError(f"net {net} of the patch is already in the final netlist")
                    self.nets.add(net)
                    self.new_wires.append(net)
            else:
                pins[pin] = None
        self.final.instances[name] = Instance(name, synthesized.master, pins)
        self.added.append((name, synthesized.master, "new register"))
        return self.final.instances[name]

    def hook(self, instance, pin, position, net, label):
        keys = instance.pins.get(pin)
        if not keys or position >= len(keys):
            raise EcoError(f"endpoint {label}: {instance.name}/{pin} is unconnected in the final netlist")
        self.old_nets.append((keys[position], label))
        keys[position] = net

    def hook_port(self, port, net, label):
        driver = self.links.drivers.get(port)
        if driver is None:
            raise EcoError(f"output {port} has no driver in the final netlist")
        name, pin, position = driver
        if name is None:
            raise EcoError(f"output {port} is wired to an input in the final netlist")
        instance = self.final.instances[name]
        cell = self.library[instance.master]
        if cell.buffer:
            self.hook(instance, cell.inputs[0], 0, net, label)
            return
        # No output buffer: the port net itself is taken over, and the old driver is left open.
        instance.pins[pin][position] = self.fresh_net(f"{self.prefix}open_{port}")
        self.old_nets.append((instance.pins[pin][position], label))
        master = buffer_master(self.library)
        name = self.fresh_instance(f"{self.prefix}out_{port}")
        self.final.instances[name] = Instance(name, master, {self.library[master].inputs[0]: [net],
                                                             self.library[master].outputs[0]: [port]})
        self.added.append((name, master, f"cone of {label}"))

    def sweep(self):
        links = Connectivity(self.final, self.library)
        loads = {key: len(value) for key, value in links.loads.items()}
        removed = []
        stack = list(self.old_nets)
        while stack:
            key, label = stack.pop()
            if loads.get(key, 0) or key in CONSTANTS:
                continue
            driver = links.drivers.get(key)
            if driver is None or driver[0] is None or driver[0] not in self.final.instances:
                continue
            instance = self.final.instances[driver[0]]
            cell = self.library[instance.master]
            if cell.kind != "logic":
                continue
            if any(loads.get(net, 0) for output in cell.outputs for net in instance.pins.get(output, [])):
                continue
            del self.final.instances[instance.name]
            removed.append((instance.name, instance.master, f"dead after {label}'s cone was replaced"))
            for pin in cell.inputs:
                for net in instance.pins.get(pin, []):
                    if net in loads:
                        loads[net] -= 1
                    stack.append((net, label))
        return removed


def tie_master(library, value):
    candidates = sorted(name for name, cell in library.items()
                        if cell.tie and len(cell.outputs) == 1 and cell.functions[cell.outputs[0]].strip() == value)
    preferred = [name for name in candidates if name.endswith("_L")]
    if not (preferred or candidates):
        raise EcoError(f"no tie cell for {value} in the Liberty files")
    return (preferred or candidates)[0]


def buffer_master(library):
    candidates = sorted(name for name, cell in library.items() if cell.buffer and name.startswith("BUFx2"))
    preferred = [name for name in candidates if name.endswith("_L")]
    if not (preferred or candidates):
        raise EcoError("no buffer in the Liberty files")
    return (preferred or candidates)[0]


# the bad-input copy

def write_bad_copy(new, library, path):
    """A copy of the new netlist with the gate that drives one register's data swapped AND2 for OR2."""
    swaps = {}
    for name, cell in library.items():
        if name.startswith("AND2x2_"):
            swaps[name] = name.replace("AND2x2_", "OR2x2_")
        elif name.startswith("OR2x2_"):
            swaps[name] = name.replace("OR2x2_", "AND2x2_")
    for endpoint in sorted(new.endpoints, key=show):
        if endpoint[0] != "reg":
            continue
        driver = new.connectivity.drivers.get(new.endpoints[endpoint])
        if not driver or driver[0] is None:
            continue
        instance = new.netlist.instances[driver[0]]
        if instance.master in swaps and swaps[instance.master] in library \
                and instance.pins["A"] != instance.pins["B"]:
            original = instance.master
            instance.master = swaps[original]
            new.netlist.write(path)
            instance.master = original
            return endpoint, instance.name, original, swaps[original]
    raise EcoError("no AND2 or OR2 gate drives a register's data input in the new synthesis")


def write_rare_copy(new, library, path, width=40):
    """A copy of the new netlist in which one register's data is inverted only where 40 register outputs
    take one given value, half of them 1 and half 0: random and leaning patterns almost never meet that
    case, so only the prover finds the change."""
    def master(prefix):
        names = sorted(name for name in library if name.startswith(prefix) and library[name].kind == "logic")
        if not names:
            raise EcoError(f"bad copy: the library has no {prefix} cell")
        return names[0]
    inverter, conjunction, difference = master("INVx1_"), master("AND2x2_"), master("XOR2xp5_")
    outputs = sorted(key for key, leaf in new.leaf_of_net.items() if leaf[0] == "reg")
    endpoints = [endpoint for endpoint in sorted(new.endpoints, key=show)
                 if endpoint[0] == "reg" and new.endpoints[endpoint] not in CONSTANTS
                 and new.endpoints[endpoint] not in new.leaf_of_net]
    if len(outputs) < width or not endpoints:
        raise EcoError("bad copy: too few registers for the rare change")
    endpoint = endpoints[len(endpoints) // 2]
    register = new.netlist.instances[new.sequential[endpoint[:2]]]
    original = register.pins[endpoint[2]][endpoint[3]]
    step = max(1, len(outputs) // width)
    chosen = outputs[::step][:width]
    added = []

    def cell(kind, pins):
        name = f"bad_rare_{len(added)}"
        net = f"bad_rare_net_{len(added)}"
        new.netlist.instances[name] = Instance(name, kind, dict(pins, Y=[net]))
        added.append(name)
        return net

    terms = [key if index % 2 == 0 else cell(inverter, {"A": [key]}) for index, key in enumerate(chosen)]
    while len(terms) > 1:
        terms = [cell(conjunction, {"A": [terms[index]], "B": [terms[index + 1]]}) if index + 1 < len(terms)
                 else terms[index] for index in range(0, len(terms), 2)]
    flipped = cell(difference, {"A": [original], "B": [terms[0]]})
    register.pins[endpoint[2]][endpoint[3]] = flipped
    new.netlist.write(path)
    register.pins[endpoint[2]][endpoint[3]] = original
    for name in added:
        del new.netlist.instances[name]
    return endpoint, len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="the released layout netlist")
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", help="the patched netlist")
    parser.add_argument("--changes", help="tab-separated list of added and removed cells and endpoints")
    parser.add_argument("--summary")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=1 << 18)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prover", default="yosys-abc",
                        help="the AIG prover (ABC) that shows the endpoints that the patterns find equal to be equal")
    parser.add_argument("--prover-conflicts", type=int, default=100000)
    parser.add_argument("--work", help="folder for the prover's miter and log (default: beside --out)")
    parser.add_argument("--read-final-nets", action="store_true",
                        help="stop a changed cone's copy at nets that the final netlist holds with equal values")
    parser.add_argument("--expect-unchanged", action="store_true",
                        help="fail unless nothing changed and the patched netlist equals the final one")
    parser.add_argument("--bad-rare", metavar="FILE",
                        help="write a copy of the new netlist with a change that the patterns miss, and check "
                             "that the prover reports its endpoint as changed")
    parser.add_argument("--bad-copy", metavar="FILE",
                        help="write a copy of --new with one gate changed in a register's cone, "
                             "compare that, and fail unless the register is reported")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Model(Netlist(args.old), library, read_registers(args.old_registers), "old synthesis")
    new = Model(Netlist(args.new), library, read_registers(args.new_registers), "new synthesis")

    bad = None
    if args.bad_copy:
        bad = write_bad_copy(new, library, args.bad_copy)
        print(f"bad copy: {bad[1]} changed from {bad[2]} to {bad[3]}, in the cone of {show(bad[0])}")
        new = Model(Netlist(args.bad_copy), library, read_registers(args.new_registers), "bad copy")
    elif args.bad_rare:
        bad = write_rare_copy(new, library, args.bad_rare)
        print(f"bad copy: {show(bad[0])} inverted where 40 register outputs take one value ({bad[1]} cells added)")
        new = Model(Netlist(args.bad_rare), library, read_registers(args.new_registers), "bad copy")

    # pairing
    if set(old.netlist.port_direction.items()) != set(new.netlist.port_direction.items()):
        difference = set(old.netlist.port_direction.items()) ^ set(new.netlist.port_direction.items())
        raise EcoError(f"the ports differ: {', '.join(sorted(key for key, _ in difference)[:10])}")
    for owner in set(old.sequential) ^ set(new.sequential):
        if owner[0] != "reg":
            raise EcoError(f"{owner[0]} {owner[1]} is in only one synthesis")
    for owner in set(old.sequential) & set(new.sequential):
        old_master = old.netlist.instances[old.sequential[owner]].master
        new_master = new.netlist.instances[new.sequential[owner]].master
        if old_master != new_master and owner[0] != "reg":
            raise EcoError(f"{owner[1]} is {old_master} in the old synthesis and {new_master} in the new")
    new_registers = sorted(owner[1] for owner in set(new.sequential) - set(old.sequential))
    removed_registers = sorted(owner[1] for owner in set(old.sequential) - set(new.sequential))
    for endpoint in set(old.endpoints) ^ set(new.endpoints):
        if endpoint[0] != "reg" or ("reg", endpoint[1]) in set(old.sequential) & set(new.sequential):
            raise EcoError(f"endpoint {show(endpoint)} is in only one synthesis")

    # clocks
    clock_moves = []
    for key, net in new.clocks.items():
        owner = key[:2]
        if owner not in old.sequential:
            continue
        new_root = new.connectivity.clock_root(net, show(key))
        old_net = old.clocks.get(key)
        if old_net is None:
            raise EcoError(f"clock pin {show(key)} is in only the new synthesis")
        old_root = old.connectivity.clock_root(old_net, show(key))
        if old_root != new_root:
            if owner[0] != "reg":
                raise EcoError(f"the clock of {show(key)} moves from {old_root[1]} to {new_root[1]}")
            clock_moves.append((key, new_root))

    # functions
    changed, patterns = compare(old, new, library, args.patterns, args.seed)
    # Equal values on the patterns are no proof: a function changed only where many leaves take given
    # values escapes them, and its endpoint would keep its old cone. Every shared endpoint that the
    # patterns find equal goes to the prover, and one that it does not show equal counts as changed.
    import os
    written = args.out or args.bad_copy or args.bad_rare or "."
    work = args.work or os.path.join(os.path.dirname(os.path.abspath(written)), "eco_prover")
    candidates = [endpoint for endpoint in new.endpoints if endpoint in old.endpoints and endpoint not in changed]
    unproved, _, miter_size = prove_unchanged(old, new, candidates, work, args.prover, args.prover_conflicts)
    print(f"eco: {len(changed)} endpoints differ on the patterns; of the other {len(candidates)}, the prover shows "
          f"{len(candidates) - len(unproved)} equal and not {len(unproved)} (miter of {miter_size} ANDs)")
    for endpoint in sorted(unproved, key=show):
        print(f"  not shown equal {show(endpoint)}")
    simulated_changes = len(changed)
    changed = set(changed) | unproved
    widths = {}
    for endpoint in new.endpoints:
        if endpoint[0] != "port":
            instance = new.netlist.instances[new.sequential[endpoint[:2]]]
            widths[endpoint] = len(instance.pins[endpoint[2]])

    def label(endpoint):
        return show_bus(endpoint, widths.get(endpoint, 1))

    new_endpoints = sorted((endpoint for endpoint in new.endpoints if endpoint not in old.endpoints), key=label)
    changed = sorted(changed, key=label)
    print(f"eco: {len(new.endpoints)} endpoints compared over {patterns} patterns")
    print(f"eco: {len(changed)} changed endpoints")
    for endpoint in changed:
        print(f"  changed {label(endpoint)}")
    print(f"eco: {len(new_registers)} new registers")
    for name in new_registers:
        print(f"  new {name}")
    print(f"eco: {len(removed_registers)} removed registers")
    for name in removed_registers:
        print(f"  removed {name}")
    print(f"eco: {len(clock_moves)} registers on another clock")
    for key, root in clock_moves:
        print(f"  clock {show(key)} now from {root[1]}")

    if bad:
        if bad[0] not in changed:
            raise EcoError(f"bad copy: {show(bad[0])} is not reported as changed")
        if args.bad_rare and bad[0] not in unproved:
            raise EcoError(f"bad copy: the patterns found the rare change at {show(bad[0])}, so the prover went untried")
        print(f"bad copy: {show(bad[0])} reported as changed"
              f"{' by the prover' if args.bad_rare else ''}, as it must be")
        return

    # patch
    final = Netlist(args.final)
    original_count = len(final.instances)
    physical = sum(1 for instance in final.instances.values() if instance.master not in library)
    snapshot = {name: (instance.master, {pin: list(keys) for pin, keys in instance.pins.items()})
                for name, instance in final.instances.items()} if args.expect_unchanged else None
    changes = []
    patch = Patch(final, library, old, new, args.prefix, changes)
    patch.new_registers = set(new_registers)
    if args.read_final_nets:
        driven = {key for key, driver in patch.links.drivers.items() if driver[0] is not None}
        shared = shared_nets(old, new, library, driven, args.seed)
        # equal values on the patterns are no proof here either: a pair the prover does not show equal is dropped
        _, unproved_pairs, _ = prove_unchanged(old, new, [], os.path.join(work, "shared"), args.prover,
                                               args.prover_conflicts, shared.items())
        patch.shared = {key: found for key, found in shared.items() if (key, found) not in unproved_pairs}
        print(f"eco: of {len(shared)} nets of the new synthesis equal on the patterns to nets of the old, the prover "
              f"shows {len(patch.shared)} equal and drops {len(unproved_pairs)}")
    targets = [(endpoint, label(endpoint)) for endpoint in changed + new_endpoints]
    registers_added = {source: patch.add_register(source, source) for source in new_registers}
    patch.copy_cones(targets)
    for endpoint, text in targets:
        net = patch.source_net(endpoint, text)
        if endpoint[0] == "port":
            patch.hook_port(endpoint[1], net, text)
            changes.append(("endpoint", text, "port", "changed"))
            continue
        owner, pin, position = endpoint[:2], endpoint[2], endpoint[3]
        if owner[0] == "reg" and owner[1] in registers_added:
            instance = registers_added[owner[1]]
            instance.pins[pin] = [net]
            changes.append(("endpoint", text, instance.master, "new register"))
            continue
        instance = patch.final_instance(owner)
        if instance is None:
            raise EcoError(f"endpoint {text} has no counterpart in the final netlist")
        if pin not in library[instance.master].pins:
            raise EcoError(f"{instance.name} ({instance.master}) in the final netlist has no pin {pin}")
        patch.hook(instance, pin, position, net, text)
        changes.append(("endpoint", text, instance.master, "changed"))
    for key, root in clock_moves:
        instance = patch.final_instance(key[:2])
        net = patch.clock_net(root, show(key))
        patch.hook(instance, key[2], key[3], net, show(key))
        changes.append(("endpoint", show(key), instance.master, f"clock now from {root[1]}"))
    for name in removed_registers:
        record = old.records[name]
        changes.append(("endpoint", name, final.instances[record[0]].master if record[0] in final.instances else "-",
                        "register removed in the new synthesis, left in place"))
    for name, instance in registers_added.items():
        if any(keys is None for keys in instance.pins.values()):
            raise EcoError(f"new register {name} has an input that its cone does not reach")
    removed = patch.sweep()

    added_lines = [("added",) + entry for entry in patch.added]
    removed_lines = [("removed",) + entry for entry in removed]
    cells_after = len(final.instances)
    logic = original_count - physical
    print(f"eco: {len(patch.reads)} nets of the final netlist read inside the changed cones")
    print(f"eco: {len(patch.added)} cells added, {len(removed)} removed; the final netlist has "
          f"{original_count} instances, {logic} without filler and tap cells")

    if snapshot is not None:
        now = {name: (instance.master, {pin: list(keys) for pin, keys in instance.pins.items()})
               for name, instance in final.instances.items()}
        if changed or new_registers or removed_registers or clock_moves or now != snapshot:
            raise EcoError("expected no change, but the patch is not empty")
        print("eco: no change, and the patched netlist equals the final one, as expected")

    if args.out:
        final.write(args.out, patch.new_wires)
    if args.changes:
        with open(args.changes, "w") as handle:
            handle.write("kind\tname\tmaster\twhy\n")
            for line in added_lines + removed_lines + [change for change in changes if change[0] != "endpoint"] \
                    + [change for change in changes if change[0] == "endpoint"]:
                handle.write("\t".join(line) + "\n")
    if args.summary:
        def share(count):
            return f"{100.0 * count / logic:.2f}%" if logic else "-"
        rows = [
            ("changed endpoints", len(changed) + len(clock_moves)),
            ("  of them differing on the patterns", simulated_changes),
            ("  of them not shown equal by the prover", len(unproved)),
            ("new endpoints", len(new_endpoints)),
            ("new registers", len(new_registers)),
            ("removed registers (left in place)", len(removed_registers)),
            ("cells added", len(patch.added)),
            ("cells removed", len(removed)),
            ("final nets read inside the cones", len(patch.reads)),
        ]
        with open(args.summary, "w") as handle:
            handle.write(f"final netlist\t{args.final}\n")
            handle.write(f"instances\t{original_count}\n")
            handle.write(f"instances without filler and tap cells\t{logic}\n")
            handle.write(f"instances after the patch\t{cells_after}\n")
            handle.write(f"patterns\t{patterns}\n")
            for name, count in rows:
                handle.write(f"{name}\t{count}\t{share(count)}\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco: error: {error}", file=sys.stderr)
        sys.exit(1)
