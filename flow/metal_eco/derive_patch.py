#!/usr/bin/env python3
# Gate patch derivation

import argparse
import fnmatch
import glob
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
NUMBERED = re.compile(r"(^|/)_\d+_$")
START = time.time()


class DeriveError(Exception):
    pass


def say(message):
    print(f"derive_patch: [{time.time() - START:6.1f} s] {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()01])")


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise DeriveError(f"cannot read Liberty function '{self.text}'")
            token = match.group(1)
            # Two operands side by side are an AND
            if self.tokens and self.tokens[-1] not in "!*&+|^(" and (token[0].isalnum() or token[0] in "!(_"):
                self.tokens.append("*")
            self.tokens.append(token)
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise DeriveError(f"cannot read Liberty function '{self.text}' at '{self.peek()}'")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while self.peek() in ("*", "&"):
            self.take()
            tree = ("and", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_not()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_atom(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise DeriveError(f"unbalanced parentheses in Liberty function '{self.text}'")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise DeriveError(f"cannot read Liberty function '{self.text}' at '{token}'")
        return ("var", token)


def tree_variables(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def python_expression(tree, slots):
    kind = tree[0]
    if kind == "var":
        return f"v{slots[tree[1]]}"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1], slots)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], slots)} {operator} {python_expression(tree[2], slots)})"


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def compile_tree(tree, variables):
    slots = {name: index for index, name in enumerate(variables)}
    arguments = "".join(f"v{index}, " for index in range(len(variables)))
    return eval(f"lambda {arguments}M: {python_expression(tree, slots)}")


# Liberty reader

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.bus_type = None
        self.tree = None


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.area = 0.0
        self.pins = {}
        self.ports = {}
        self.ff = None
        self.latch = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.ff is not None:
            return "flop"
        if self.latch:
            return "latch"
        outputs = self.outputs()
        if outputs and all(pin.function is not None for pin in outputs):
            return "comb"
        return "macro"

    def is_tie(self):
        outputs = self.outputs()
        return self.kind() == "comb" and len(outputs) == 1 and outputs[0].tree[0] == "const"


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def read_liberty(paths):
    """Cells with pin directions and functions, flop next states, clock gates and bus widths."""
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group and ":" in line[group.end():]:
                    raise DeriveError(f"{path}: cannot read the one-line group '{line.strip()[:60]}'")
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if stack == ["library", "type"]:
                        types[argument] = {}
                        current_type = types[argument]
                    elif stack == ["library", "cell"]:
                        cell = Cell(argument, path)
                        cells[argument] = cell
                    elif stack == ["library", "cell", "pin"] or stack == ["library", "cell", "bus"]:
                        pin = Pin(argument)
                    elif stack == ["library", "cell", "ff"]:
                        cell.ff = {"vars": [part.strip() for part in argument.split(",")]}
                    elif stack == ["library", "cell", "latch"]:
                        cell.latch = True
                    opened = line.count("{") - 1
                else:
                    opened = line.count("{")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        name, value = attribute.group(1), attribute.group(2).strip().strip('"')
                        place = stack[1:]
                        if place == ["type"]:
                            current_type[name] = value
                        elif place == ["cell"]:
                            if name == "area":
                                cell.area = float(value)
                            elif name == "clock_gating_integrated_cell":
                                cell.clock_gate = True
                        elif place in (["cell", "pin"], ["cell", "bus"]):
                            if name == "direction":
                                pin.direction = value
                            elif name == "function":
                                pin.function = value
                            elif name == "clock":
                                pin.clock = value == "true"
                            elif name == "bus_type":
                                pin.bus_type = value
                        elif place == ["cell", "ff"]:
                            cell.ff[name] = value
                stack.extend(["?"] * opened)
                for _ in range(line.count("}")):
                    if not stack:
                        raise DeriveError(f"{path}: unbalanced braces")
                    closed = stack.pop()
                    if len(stack) == 2 and closed in ("pin", "bus"):
                        add_pin(cell, pin, closed == "bus", types, path)
                        pin = None
    for cell in cells.values():
        for pin in cell.pins.values():
            if pin.direction not in ("input", "output", "inout", "internal"):
                raise DeriveError(f"pin {pin.name} of {cell.name} in {cell.source} has no known direction")
            if pin.function is not None:
                pin.tree = FunctionParser(pin.function).parse()
        if cell.ff is not None:
            if "next_state" not in cell.ff:
                raise DeriveError(f"flop {cell.name} in {cell.source} has no next_state")
            cell.ff["tree"] = FunctionParser(cell.ff["next_state"]).parse()
    return cells


def add_pin(cell, pin, bus, types, path):
    if not bus:
        cell.pins[pin.name] = pin
        cell.ports[pin.name] = [pin.name]
        return
    bus_type = types.get(pin.bus_type)
    if bus_type is None:
        raise DeriveError(f"bus {pin.name} of {cell.name} in {path} has no known bus_type")
    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
    step = -1 if first > last else 1
    cell.ports[pin.name] = []
    for index in range(first, last + step, step):
        bit = Pin(f"{pin.name}[{index}]")
        bit.direction, bit.clock, bit.function = pin.direction, pin.clock, pin.function
        cell.pins[bit.name] = bit
        cell.ports[pin.name].append(bit.name)


def liberty_excerpt(paths, names, out_path):
    """Write a Liberty that holds only the named cells, under the header of the first file."""
    header = None
    blocks = {}
    for path in paths:
        depth = 0
        before = []
        capture = None
        with open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line) if depth == 1 else None
                if group and group.group(1) == "cell":
                    if header is None:
                        header = "".join(before)
                    name = group.group(2).strip().strip('"')
                    capture = [] if name in names and name not in blocks else None
                elif header is None:
                    before.append(line)
                if capture is not None:
                    capture.append(line)
                depth += line.count("{") - line.count("}")
                if capture is not None and depth == 1:
                    blocks[name] = "".join(capture)
                    capture = None
    missing = sorted(set(names) - set(blocks))
    if missing:
        raise DeriveError(f"no Liberty cell for {', '.join(missing)}")
    with open(out_path, "w") as out:
        out.write(header)
        for name in sorted(blocks):
            out.write(blocks[name])
        out.write("}\n")


# Netlists

class Gate:
    __slots__ = ("name", "key", "master", "pins", "xy")

    def __init__(self, name, master, pins, xy=None):
        self.name = name
        self.key = unescape(name)
        self.master = master
        self.pins = pins
        self.xy = xy


class Design:
    def __init__(self, side):
        self.side = side
        self.net_names = []
        self.net_index = {}
        self.gates = []
        self.ports = {}
        self.constants = {}
        self.port_xy = {}

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = self.add_net(name)
        return self.net_index[name]

    def add_net(self, name):
        self.net_names.append(name)
        return len(self.net_names) - 1


def read_dump(path):
    design = Design("base")
    gate = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "P" and len(fields) == 7 and fields[3] in ("POWER", "GROUND"):
                continue
            if fields[0] == "P" and len(fields) == 7:
                name = unescape(fields[1])
                net = design.net(fields[4]) if fields[4] else None
                design.ports[name] = (fields[2].lower(), net, fields[1])
                if int(fields[5]) >= 0:
                    design.port_xy[net] = (int(fields[5]), int(fields[6]))
            elif fields[0] == "I" and len(fields) == 8:
                gate = Gate(fields[1], fields[2], {}, (int(fields[4]), int(fields[5])))
                design.gates.append(gate)
            elif fields[0] == "T" and len(fields) == 4 and gate is not None:
                gate.pins[fields[1]] = design.net(fields[3]) if fields[3] else None
            else:
                raise DeriveError(f"{path}:{number}: cannot read the line '{line[:80]}'")
    return design


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        token = token[1:] if token.startswith("\\") else token
        if token == "endmodule":
            if module is None:
                raise DeriveError(f"{path}: endmodule without module")
            modules[module.name] = module
            module, statement = None, []
        elif token != ";":
            statement.append(token)
        elif statement:
            if statement[0] == "module":
                module = Module(statement[1])
                module.ports = [part for part in statement[3:-1] if part != ","]
            elif module is None:
                raise DeriveError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
            else:
                read_statement(module, statement, path)
            statement = []
    if module is not None:
        raise DeriveError(f"{path}: module {module.name} has no endmodule")
    return modules


def read_statement(module, statement, path):
    head = statement[0]
    if head in DECLARATIONS:
        index = 1
        while statement[index] in ("wire", "reg", "signed"):
            index += 1
        bounds = None
        if statement[index] == "[":
            close = statement.index("]", index)
            parts = statement[index + 1:close]
            if len(parts) != 3 or parts[1] != ":":
                raise DeriveError(f"{path}: cannot read the range in '{' '.join(statement[:10])}'")
            bounds = (int(parts[0]), int(parts[2]))
            index = close + 1
        for name in statement[index:]:
            if name == ",":
                continue
            if head in ("input", "output", "inout"):
                module.directions[name] = head
            if bounds is not None:
                module.ranges[name] = bounds
    elif head == "assign":
        equal = statement.index("=")
        module.assigns.append((statement[1:equal], statement[equal + 1:]))
    elif len(statement) >= 3 and statement[1] == "#":
        raise DeriveError(f"{path}: parameterized instance in a gate netlist: {' '.join(statement[:6])}")
    elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
        module.instances.append((head, statement[1], statement[3:-1]))
    else:
        raise DeriveError(f"{path}: cannot read the statement '{' '.join(statement[:10])}'")


def signal_bits(module, name):
    if name in module.ranges:
        first, last = module.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]
    return [name]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = ["x"] * width if any(char in "xz?" for char in digits) else list(format(int(digits), f"0{width}b"))
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for char in digits:
            if char in "xz?":
                bits.extend(["x"] * size)
            else:
                bits.extend(format(int(char, {1: 2, 3: 8, 4: 16}[size]), f"0{size}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return [("const", bit) for bit in bits]


def expression_bits(module, tokens, index, path):
    token = tokens[index]
    if token == "{":
        if index + 2 < len(tokens) and tokens[index + 1].isdigit() and tokens[index + 2] == "{":
            count = int(tokens[index + 1])
            inner, index = expression_bits(module, tokens, index + 2, path)
            if tokens[index] != "}":
                raise DeriveError(f"{path}: cannot read a replication in {module.name}")
            return inner * count, index + 1
        bits = []
        index += 1
        while True:
            part, index = expression_bits(module, tokens, index, path)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
            elif tokens[index] == "}":
                return bits, index + 1
            else:
                raise DeriveError(f"{path}: cannot read a concatenation in {module.name} at '{tokens[index]}'")
    if "'" in token:
        return constant_bits(token), index + 1
    if token[0].isdigit():
        raise DeriveError(f"{path}: unsized constant '{token}' in {module.name}")
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        close = tokens.index("]", index + 1)
        parts = tokens[index + 2:close]
        if len(parts) == 1:
            return [f"{token}[{parts[0]}]"], close + 1
        if len(parts) == 3 and parts[1] == ":":
            first, last = int(parts[0]), int(parts[2])
            step = -1 if first > last else 1
            return [f"{token}[{bit}]" for bit in range(first, last + step, step)], close + 1
        raise DeriveError(f"{path}: cannot read the select {' '.join(tokens[index:close + 1])} in {module.name}")
    return signal_bits(module, token), index + 1


def whole_expression(module, tokens, path):
    bits, index = expression_bits(module, tokens, 0, path)
    if index != len(tokens):
        raise DeriveError(f"{path}: cannot read the expression '{' '.join(tokens)}' in {module.name}")
    return bits


def named_connections(module, name, tokens, path):
    connections = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
            raise DeriveError(f"{path}: instance {name} in {module.name} does not connect by name")
        port = tokens[index + 1]
        start = index + 3
        depth = 0
        index += 2
        while True:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        connections[port] = whole_expression(module, tokens[start:index], path) if index > start else []
        index += 1
    return connections


class Flattener:
    """Flatten a hierarchical netlist, naming instances path/name as odb does."""

    def __init__(self, modules, library, path):
        self.modules = modules
        self.library = library
        self.path = path
        self.parent = []
        self.names = []
        self.zero = self.new("1'b0")
        self.one = self.new("1'b1")

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if {first, second} == {self.zero, self.one}:
            raise DeriveError(f"{self.path}: an assign joins constant 0 and 1")
        # Constants stay roots, so a merged net keeps its value
        if second in (self.zero, self.one):
            first, second = second, first
        self.parent[second] = first

    def bit_net(self, local, prefix, bit):
        if isinstance(bit, tuple):
            if bit[1] in ("0", "1"):
                return self.one if bit[1] == "1" else self.zero
            return self.new(f"{prefix}<undriven {len(self.names)}>")
        if bit not in local:
            local[bit] = self.new(prefix + bit)
        return local[bit]

    def elaborate(self, module, prefix, local, gates):
        for left, right in module.assigns:
            left_bits = whole_expression(module, left, self.path)
            right_bits = whole_expression(module, right, self.path)
            if len(left_bits) != len(right_bits):
                raise DeriveError(f"{self.path}: assign of {len(right_bits)} bits to {len(left_bits)} in {module.name}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.union(self.bit_net(local, prefix, left_bit), self.bit_net(local, prefix, right_bit))
        for master, name, tokens in module.instances:
            connections = named_connections(module, name, tokens, self.path)
            if master in self.modules:
                child = self.modules[master]
                child_local = {}
                for port, bits in connections.items():
                    if not bits:
                        continue
                    port_bits = signal_bits(child, port)
                    if len(port_bits) != len(bits):
                        raise DeriveError(f"{self.path}: port {port} of {prefix}{name} has {len(port_bits)} bits, "
                                          f"connected to {len(bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_local[port_bit] = self.bit_net(local, prefix, bit)
                self.elaborate(child, f"{prefix}{name}/", child_local, gates)
            elif master in self.library:
                cell = self.library[master]
                pins = {}
                for port, bits in connections.items():
                    if port not in cell.ports:
                        raise DeriveError(f"{self.path}: {master} has no pin {port} (instance {prefix}{name})")
                    if not bits:
                        continue
                    if len(cell.ports[port]) != len(bits):
                        raise DeriveError(f"{self.path}: pin {port} of {prefix}{name} has {len(cell.ports[port])} "
                                          f"bits, connected to {len(bits)}")
                    for pin_bit, bit in zip(cell.ports[port], bits):
                        pins[pin_bit] = self.bit_net(local, prefix, bit)
                gates.append((prefix + name, master, pins))
            else:
                raise DeriveError(f"{self.path}: unknown master {master} (instance {prefix}{name}) is neither a "
                                  f"module of the netlist nor a Liberty cell")

    def flatten(self, top):
        if top not in self.modules:
            raise DeriveError(f"{self.path}: no module {top}")
        module = self.modules[top]
        local = {}
        port_nets = {}
        for port in module.ports:
            if port not in module.directions:
                raise DeriveError(f"{self.path}: port {port} of {top} has no direction")
            for bit in signal_bits(module, port):
                port_nets[bit] = (module.directions[port], self.bit_net(local, "", bit))
        gates = []
        self.elaborate(module, "", local, gates)

        # Compact the merged nets, keeping the first name of each
        design = Design("patched")
        index = {}
        for net in range(len(self.parent)):
            root = self.find(net)
            if root not in index:
                index[root] = design.add_net(self.names[root] if root in (self.zero, self.one) else self.names[net])
        design.constants = {index[self.zero]: 0, index[self.one]: 1}
        for bit, (direction, net) in port_nets.items():
            design.ports[bit] = (direction, index[self.find(net)], bit)
        for name, master, pins in gates:
            design.gates.append(Gate(name, master, {pin: index[self.find(net)] for pin, net in pins.items()}))
        return design


def run_dump(environment, work, threads):
    log = os.path.join(work, "derive_dump.log")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
               os.path.join(HERE, "derive_dump.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "derive_dump: wrote" not in text:
        raise DeriveError(f"the openroad dump failed (exit {result.returncode}), see {log}")
    say(text.strip().splitlines()[-1].strip())


# Functional frame

FUNCTIONS = {}


def pin_function(cell, pin):
    key = (cell.name, pin)
    if key not in FUNCTIONS:
        inputs = [entry.name for entry in cell.inputs()]
        tree = cell.pins[pin].tree
        for name in tree_variables(tree, []):
            if name not in inputs:
                raise DeriveError(f"the function of {cell.name}/{pin} uses {name}, which is no input pin")
        FUNCTIONS[key] = compile_tree(tree, inputs)
    return FUNCTIONS[key]


def flop_form(cell):
    """How a flop keeps its data: the state polarity and the output functions."""
    first, second = cell.ff["vars"][:2]
    inputs = [pin.name for pin in cell.inputs() if not pin.clock]
    for name in inputs:
        if name not in ("D", "SE", "SI"):
            raise DeriveError(f"flop {cell.name} has the input {name}, which the frame model does not know")
    if "D" not in inputs:
        raise DeriveError(f"flop {cell.name} has no D pin")
    next_state = compile_tree(cell.ff["tree"], inputs)
    # Scan enable is 0 in function, so only D matters
    values = {value: next_state(*[value if name == "D" else 0 for name in inputs], 1) for value in (0, 1)}
    if values not in ({0: 0, 1: 1}, {0: 1, 1: 0}):
        raise DeriveError(f"flop {cell.name}: next state '{cell.ff['next_state']}' is neither D nor !D with SE at 0")
    outputs = {pin.name: compile_tree(pin.tree, [first, second]) for pin in cell.outputs()}
    return {"inverted": values[1] == 0, "outputs": outputs, "next": next_state, "inputs": inputs, "vars": (first, second)}


class Model:
    """Combinational frame of a design: its sources, its gates in order and its compare points."""

    def __init__(self, design, library, ignore_ports, spare_prefix, ties):
        self.design = design
        self.library = library
        self.side = design.side
        self.sources = {}
        self.steps = []
        self.driver = {}
        self.sequential = {}
        self.forms = {}
        self.points = {}
        self.loads = {}
        self.spare_nets = set()
        self.ignored_ports = []
        self.source_gate = {}
        self.port_loads = set()

        # Ports
        for name, (direction, net, _) in sorted(design.ports.items()):
            if net is None:
                continue
            if direction == "input" and name in ties:
                self.claim(net)
                design.constants[net] = ties[name]
            elif direction == "input":
                self.add_source(net, ("in", name, ""))
            elif direction != "output":
                raise DeriveError(f"{self.side}: inout port {name} is not supported")
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore_ports):
                self.ignored_ports.append(name)
            else:
                self.port_loads.add(net)
                self.points[("port", name, "")] = {"inst": None, "pin": name, "net": net, "gate": None}

        # Cells
        for index, gate in enumerate(design.gates):
            cell = library.get(gate.master)
            if cell is None:
                raise DeriveError(f"{self.side}: no Liberty cell for the master {gate.master} of {gate.name}")
            for pin in cell.inputs():
                net = gate.pins.get(pin.name)
                if net is not None:
                    self.loads.setdefault(net, []).append((index, pin.name))
            kind = cell.kind()
            spare = gate.key.startswith(spare_prefix)
            if spare:
                if kind != "comb":
                    raise DeriveError(f"{self.side}: spare instance {gate.name} is no logic cell ({gate.master})")
                self.spare_nets.update(net for net in gate.pins.values() if net is not None)
            if kind == "latch":
                raise DeriveError(f"{self.side}: latch {gate.name} ({gate.master}) is not supported")
            if kind == "comb":
                for pin in cell.outputs():
                    net = gate.pins.get(pin.name)
                    if net is not None:
                        self.claim(net)
                        self.driver[net] = (index, pin.name)
                continue
            self.sequential[gate.key] = index
            if kind == "flop":
                self.forms[gate.key] = flop_form(cell)
                for pin in cell.outputs():
                    net = gate.pins.get(pin.name)
                    if net is not None:
                        self.add_source(net, ("state", gate.key, pin.name))
                        self.source_gate[net] = index
                self.points[("reg", gate.key, "D")] = {"inst": gate.name, "pin": "D", "net": gate.pins.get("D"),
                                                       "gate": index}
                continue
            label = "gclk" if kind == "clock_gate" else "out"
            for pin in cell.outputs():
                net = gate.pins.get(pin.name)
                if net is not None:
                    self.add_source(net, (label, gate.key, pin.name))
                    self.source_gate[net] = index
            for pin in cell.inputs():
                if not pin.clock:
                    self.points[("gate" if kind == "clock_gate" else "macro", gate.key, pin.name)] = {
                        "inst": gate.name, "pin": pin.name, "net": gate.pins.get(pin.name), "gate": index}

        # Nets that nobody drives get their own random values
        self.floating = []
        for net in range(len(design.net_names)):
            if net not in self.driver and net not in self.sources and net not in design.constants:
                self.floating.append(net)
                self.sources[net] = ("float", f"{self.side}:{design.net_names[net]}", "")
        self.order_gates()

    def claim(self, net):
        if net in self.driver or net in self.sources or net in self.design.constants:
            raise DeriveError(f"{self.side}: net {self.design.net_names[net]} has more than one driver")

    def add_source(self, net, key):
        self.claim(net)
        self.sources[net] = key

    def order_gates(self):
        design = self.design
        waiting = {}
        ready = []
        users = {}
        for index in sorted({index for index, _ in self.driver.values()}):
            gate = design.gates[index]
            cell = self.library[gate.master]
            count = 0
            for net in {gate.pins.get(pin.name) for pin in cell.inputs()}:
                if net is not None and net in self.driver:
                    users.setdefault(net, []).append(index)
                    count += 1
            waiting[index] = count
            if count == 0:
                ready.append(index)
        while ready:
            index = ready.pop()
            gate = design.gates[index]
            cell = self.library[gate.master]
            outputs = [gate.pins.get(pin.name) for pin in cell.outputs()]
            inputs = [gate.pins.get(pin.name) for pin in cell.inputs()]
            for pin, net in zip(cell.inputs(), inputs):
                if net is None:
                    raise DeriveError(f"{self.side}: input {gate.name}/{pin.name} is open")
            self.steps.append(([pin_function(cell, pin.name) for pin in cell.outputs()], outputs, inputs))
            for net in outputs:
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(self.steps) != len(waiting):
            stuck = [design.gates[index].name for index, count in waiting.items() if count > 0][:5]
            raise DeriveError(f"{self.side}: combinational loop through {', '.join(stuck)}")

    def location(self, net):
        if net in self.driver:
            return self.design.gates[self.driver[net][0]].xy
        if net in self.source_gate:
            return self.design.gates[self.source_gate[net]].xy
        return self.design.port_xy.get(net)


# Random patterns

class Patterns:
    def __init__(self, words, seed):
        self.bits = words * 64
        self.mask = (1 << self.bits) - 1
        self.seed = seed
        generator = random.Random(f"{seed}:word masks")
        full = (1 << 64) - 1
        self.word_masks = []
        for _ in range(8):
            mask = 0
            for word in range(words):
                if generator.random() < 0.25:
                    mask |= full << (64 * word)
            self.word_masks.append(mask)
        self.cache = {}
        self.examples = []

    def add_example(self, example):
        """Put a counterexample in the next free bit, so that every later run sees it."""
        self.examples.append(example)
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            first, second, third = (generator.getrandbits(self.bits) for _ in range(3))
            # Some words of each input lean to 0 and some to 1, so that wide decodes fire
            low_index, high_index = generator.sample(range(len(self.word_masks)), 2)
            low = self.word_masks[low_index] & ~self.word_masks[high_index]
            high = self.word_masks[high_index] & ~self.word_masks[low_index]
            uniform = self.mask & ~(low | high)
            value = (first & uniform) | (first & second & third & low) | ((first | second | third) & high)
            for bit, example in enumerate(self.examples):
                if key in example:
                    value = value | (1 << bit) if example[key] else value & ~(1 << bit)
            self.cache[key] = value
        return self.cache[key]


def simulate(model, patterns, name_of):
    """Values of every net; name_of maps a source key to the key its random value is drawn for."""
    mask = patterns.mask
    values = [None] * len(model.design.net_names)
    for net, value in model.design.constants.items():
        values[net] = mask if value else 0
    for net, key in model.sources.items():
        if key[0] == "state":
            form = model.forms[key[1]]
            state = patterns.value(name_of(key))
            first = state ^ mask if form["inverted"] else state
            values[net] = form["outputs"][key[2]](first, first ^ mask, mask)
        else:
            values[net] = patterns.value(name_of(key))
    for functions, outputs, inputs in model.steps:
        arguments = [values[net] for net in inputs]
        for function, net in zip(functions, outputs):
            if net is not None:
                values[net] = function(*arguments, mask)
    return values


def point_value(model, point, values, mask):
    """Value a compare point takes; for a flop, the data it stores with SE at 0."""
    if point["gate"] is None or model.design.gates[point["gate"]].key not in model.forms:
        return None if point["net"] is None else values[point["net"]]
    gate = model.design.gates[point["gate"]]
    form = model.forms[gate.key]
    arguments = []
    for name in form["inputs"]:
        net = gate.pins.get(name)
        if name == "SE":
            arguments.append(0)
        elif net is None:
            raise DeriveError(f"{model.side}: pin {name} of {gate.name} is open")
        else:
            arguments.append(values[net])
    value = form["next"](*arguments, mask)
    return value ^ mask if form["inverted"] else value


# Partners

def clocked_names(model, index, named):
    """Named sequential cells that a clock gate reaches through buffers."""
    design = model.design
    gate = design.gates[index]
    front = [gate.pins[pin.name] for pin in model.library[gate.master].outputs() if gate.pins.get(pin.name) is not None]
    seen = set(front)
    sinks = set()
    while front:
        net = front.pop()
        for user, _ in model.loads.get(net, []):
            user_gate = design.gates[user]
            if model.library[user_gate.master].kind() == "comb":
                for pin in model.library[user_gate.master].outputs():
                    out = user_gate.pins.get(pin.name)
                    if out is not None and out not in seen:
                        seen.add(out)
                        front.append(out)
            elif user_gate.key in named:
                sinks.add(user_gate.key)
    return frozenset(sinks)


def match_partners(base, patched, patterns):
    """Pair the sequential cells, giving each pair its base name."""
    partner = {}
    named = {name for name in set(base.sequential) & set(patched.sequential) if not NUMBERED.search(name)}
    for name in named:
        kinds = [model.library[model.design.gates[model.sequential[name]].master].kind() for model in (base, patched)]
        if kinds[0] != kinds[1]:
            raise DeriveError(f"{name} is a {kinds[0]} in the base and a {kinds[1]} in the patched netlist")
        partner[name] = name
    base_left = sorted(set(base.sequential) - named)
    patched_left = sorted(set(patched.sequential) - named)
    say(f"matched {len(named)} sequential cells by name; {len(base_left)} base and {len(patched_left)} patched "
        f"cells are left, which includes every numbered name")

    # Numbered clock gates go by the named cells they clock
    def by_sinks(model, names):
        keys = {}
        for name in names:
            index = model.sequential[name]
            if model.library[model.design.gates[index].master].kind() == "clock_gate":
                key = clocked_names(model, index, named)
                if key:
                    keys.setdefault(key, []).append(name)
        return keys

    # Layout may drop dead registers, so the best overlap counts, when it is mutual and covers half
    base_sinks = {names[0]: key for key, names in by_sinks(base, base_left).items() if len(names) == 1}
    patched_sinks = {names[0]: key for key, names in by_sinks(patched, patched_left).items() if len(names) == 1}

    def best(sinks, others):
        scores = sorted(((len(sinks & other) / len(sinks | other), name) for name, other in others.items()),
                        reverse=True)
        if not scores or scores[0][0] < 0.5 or (len(scores) > 1 and scores[1][0] == scores[0][0]):
            return None
        return scores[0][1]

    count = 0
    for name, sinks in patched_sinks.items():
        choice = best(sinks, base_sinks)
        if choice is not None and best(base_sinks[choice], patched_sinks) == name:
            partner[name] = choice
            count += 1
    say(f"matched {count} numbered clock gates by the registers they clock")

    # Numbered flops go by their next-state function, refined until it is stable
    taken = set(partner.values())
    base_flops = [name for name in base_left if name in base.forms and name not in taken]
    patched_flops = [name for name in patched_left if name in patched.forms and name not in partner]
    if base_flops or patched_flops:
        found = match_by_function(base, patched, patterns, partner, base_flops, patched_flops)
        partner.update(found)
        say(f"matched {len(found)} numbered flops by their next-state function")

    taken = set(partner.values())
    base_left = [name for name in base_left if name not in taken]
    patched_left = [name for name in patched_left if name not in partner]

    # Registers whose outputs reach no compare point may be missing on either side
    dead = {}
    for model, names in ((base, base_left), (patched, patched_left)):
        dead[model.side] = dead_cells(model, names)
        model.dead = sorted(dead[model.side])
        for name in dead[model.side]:
            for key in [key for key in model.points if key[1] == name and key[0] != "port"]:
                del model.points[key]
        if dead[model.side]:
            say(f"{model.side}: {len(dead[model.side])} sequential cells without a partner drive no compare point "
                f"and are left out (e.g. {', '.join(sorted(dead[model.side])[:3])})")
    base_left = [name for name in base_left if name not in dead["base"]]
    patched_left = [name for name in patched_left if name not in dead["patched"]]
    if base_left or patched_left:
        lines = [f"  base only: {name} ({base.design.gates[base.sequential[name]].master})" for name in base_left[:20]]
        lines += [f"  patched only: {name} ({patched.design.gates[patched.sequential[name]].master})"
                  for name in patched_left[:20]]
        raise DeriveError(f"{len(base_left)} base and {len(patched_left)} patched sequential cells have no partner:\n"
                          + "\n".join(lines))
    return partner


def dead_cells(model, names):
    """The named cells whose outputs reach, through logic, only other cells of the set."""
    design = model.design
    candidates = set(names)
    reach = {}
    for name in names:
        gate = design.gates[model.sequential[name]]
        front = [gate.pins[pin.name] for pin in model.library[gate.master].outputs() if gate.pins.get(pin.name) is not None]
        seen = set(front)
        found = set()
        while front:
            net = front.pop()
            if net in model.port_loads:
                found.add(None)
            for user, _ in model.loads.get(net, []):
                user_gate = design.gates[user]
                if model.library[user_gate.master].kind() != "comb":
                    found.add(user_gate.key)
                    continue
                for pin in model.library[user_gate.master].outputs():
                    out = user_gate.pins.get(pin.name)
                    if out is not None and out not in seen:
                        seen.add(out)
                        front.append(out)
        reach[name] = found
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates):
            if any(sink is None or sink not in candidates for sink in reach[name]):
                candidates.discard(name)
                changed = True
    return candidates


def match_by_function(base, patched, patterns, partner, base_flops, patched_flops):
    classes = {("b", name): 0 for name in base_flops}
    classes.update({("p", name): 0 for name in patched_flops})
    small = Patterns(16, f"{patterns.seed}:match")
    count = -1
    for _ in range(100):
        def name_of(side):
            def pick(key):
                if key[0] == "state" and (side, key[1]) in classes:
                    return ("class", classes[(side, key[1])])
                if key[0] in ("state", "gclk", "out") and side == "p":
                    return (key[0], partner.get(key[1], key[1]), key[2] if key[0] != "state" else "")
                return (key[0], key[1], key[2] if key[0] != "state" else "")
            return pick
        values = {"b": simulate(base, small, name_of("b")), "p": simulate(patched, small, name_of("p"))}
        signatures = {}
        for side, name in classes:
            model = base if side == "b" else patched
            point = model.points[("reg", name, "D")]
            signatures[(side, name)] = (classes[(side, name)], point_value(model, point, values[side], small.mask))
        numbering = {}
        for member in sorted(classes):
            classes[member] = numbering.setdefault(signatures[member], len(numbering))
        if len(numbering) == count:
            break
        count = len(numbering)
    groups = {}
    for (side, name), number in classes.items():
        groups.setdefault(number, {"b": [], "p": []})[side].append(name)
    found = {}
    for group in groups.values():
        if len(group["b"]) != len(group["p"]):
            continue
        # Flops of one function are interchangeable; equal names pair first
        same = sorted(set(group["b"]) & set(group["p"]))
        for name in same:
            found[name] = name
        for base_name, patched_name in zip(sorted(set(group["b"]) - set(same)), sorted(set(group["p"]) - set(same))):
            found[patched_name] = base_name
    return found


# Yosys runs

def run_yosys(script, work, name):
    script_path = os.path.join(work, f"{name}.ys")
    log_path = os.path.join(work, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log = open(log_path).read() if os.path.isfile(log_path) else ""
    return result.returncode, log + result.stdout


def escaped(name):
    return "\\" + name + " "


def source_port(key):
    text = "_".join(str(part) for part in key if part != "")
    return escaped("src:" + text.replace(" ", "_"))


def cone(model, roots, limit):
    """Gates in the fan-in of the roots, down to the frame sources; None when over the limit."""
    design = model.design
    gates = set()
    sources = set()
    front = [net for net in roots if net is not None]
    seen = set(front)
    while front:
        net = front.pop()
        if net in design.constants:
            continue
        if net not in model.driver:
            sources.add(net)
            continue
        index = model.driver[net][0]
        if index in gates:
            continue
        gates.add(index)
        if len(gates) > limit:
            return None, None
        gate = design.gates[index]
        for pin in model.library[gate.master].inputs():
            net_in = gate.pins[pin.name]
            if net_in not in seen:
                seen.add(net_in)
                front.append(net_in)
    return gates, sources


def cone_body(model, roots, name_of, extra_cells=()):
    """Verilog lines of a cone, its wires and the source ports it reads."""
    design = model.design
    gates, sources = cone(model, roots, 10 ** 9)
    lines = []
    wires = set()
    ports = {}

    def wire(net):
        name = escaped(f"n{net}")
        wires.add(name)
        return name

    for net in sorted(sources):
        key = model.sources[net]
        if key[0] == "state":
            form = model.forms[key[1]]
            port = source_port(name_of(key))
            ports[port] = name_of(key)
            first = f"~{port}" if form["inverted"] else port
            pin = model.library[design.gates[model.sequential[key[1]]].master].pins[key[2]]
            expression = verilog_expression(pin.tree, {form["vars"][0]: f"({first})", form["vars"][1]: f"(~{first})"})
        else:
            port = source_port(name_of(key))
            ports[port] = name_of(key)
            expression = port
        lines.append(f"  assign {wire(net)} = {expression};")
    for net, value in design.constants.items():
        lines.append(f"  assign {wire(net)} = 1'b{value};")
    for index in sorted(gates):
        gate = design.gates[index]
        cell = model.library[gate.master]
        connections = [f".{pin.name}({wire(gate.pins[pin.name])})" for pin in cell.inputs()]
        connections += [f".{pin.name}({wire(gate.pins[pin.name])})" for pin in cell.outputs()
                        if gate.pins.get(pin.name) is not None]
        lines.append(f"  {gate.master} {escaped('g' + str(index))} ({', '.join(connections)});")
    for number, cell in enumerate(extra_cells):
        connections = []
        for pin, reference in cell["pins"].items():
            kind, _, name = reference.partition(":")
            if kind == "net":
                connections.append(f".{pin}({wire(design.net_index[name])})")
            elif kind == "const":
                connections.append(f".{pin}(1'b{name})")
            else:
                wires.add(escaped(name))
                connections.append(f".{pin}({escaped(name)})")
        lines.append(f"  {cell['type']} {escaped('patch_' + str(number))} ({', '.join(connections)});")
    return lines, wires, ports, len(gates)


def write_miter_pair(path, gold, gate):
    """gold and gate: (lines, wires, ports, output expression); both modules get the union of ports."""
    ports = sorted(set(gold[2]) | set(gate[2]))
    with open(path, "w") as handle:
        for name, (lines, wires, _, output) in (("gold", gold), ("gate", gate)):
            handle.write(f"module {name} ({', '.join(ports + ['y'])});\n")
            handle.writelines(f"  input {port};\n" for port in ports)
            handle.write("  output y;\n")
            handle.writelines(f"  wire {wire};\n" for wire in sorted(wires - set(ports)))
            handle.write("\n".join(lines) + "\n")
            handle.write(f"  assign y = {output};\nendmodule\n\n")


def prove(work, name, liberty, ports):
    """SAT on the miter of gold and gate: ('equal' | 'differ' | 'unknown', counterexample by source key)."""
    script = f"""read_liberty {liberty}
read_verilog {os.path.join(work, name + '.v')}
flatten
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -prove-asserts -show-inputs -timeout 300 miter
"""
    code, log = run_yosys(script, work, name)
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return "equal", None
    if code == 0 and "SAT proof finished - model found: FAIL!" in log:
        example = {}
        by_name = {port.strip().lstrip("\\"): key for port, key in ports.items()}
        for match in re.finditer(r"^\s+\\in_(\S+)\s+\d+\s+\S+\s+([01])\s*$", log, re.M):
            if match.group(1) not in by_name:
                raise DeriveError(f"{name}: SAT names an input {match.group(1)} that the cones do not have")
            example[by_name[match.group(1)]] = int(match.group(2))
        return "differ", example
    return "unknown", None


def full_check(work, base, patched, keys, liberty, base_name, patched_name):
    """Every compare point at once: the two frames in one miter, swept by ABC's fraig.

    Returns the keys whose miter output fraig could not reduce to 0."""
    gold = cone_body(patched, [patched.points[key]["net"] for key in keys], patched_name)
    gate = cone_body(base, [base.points[key]["net"] for key in keys], base_name)
    ports = sorted(set(gold[2]) | set(gate[2]))
    path = os.path.join(work, "frames.v")
    with open(path, "w") as handle:
        for name, (lines, wires, _, _), model in (("gold", gold, patched), ("gate", gate, base)):
            outputs = [f"p_{number}" for number in range(len(keys))]
            handle.write(f"module {name} ({', '.join(ports + outputs)});\n")
            handle.writelines(f"  input {port};\n" for port in ports)
            handle.writelines(f"  output {output};\n" for output in outputs)
            handle.writelines(f"  wire {wire};\n" for wire in sorted(wires - set(ports)))
            handle.write("\n".join(lines) + "\n")
            handle.writelines(f"  assign p_{number} = {escaped('n' + str(model.points[key]['net']))};\n"
                              for number, key in enumerate(keys))
            handle.write("endmodule\n\n")
        differences = [f"d_{number}" for number in range(len(keys))]
        handle.write(f"module check ({', '.join(ports + differences)});\n")
        handle.writelines(f"  input {port};\n" for port in ports)
        handle.writelines(f"  output {name};\n" for name in differences)
        for side in ("gold", "gate"):
            handle.writelines(f"  wire {side}_{number};\n" for number in range(len(keys)))
            connections = [f".{port}({port})" for port in ports]
            connections += [f".p_{number}({side}_{number})" for number in range(len(keys))]
            handle.write(f"  {side} u_{side} ({', '.join(connections)});\n")
        handle.writelines(f"  assign d_{number} = gold_{number} ^ gate_{number};\n" for number in range(len(keys)))
        handle.write("endmodule\n")
    aig = os.path.join(work, "check.aig")
    aig_map = os.path.join(work, "check.map")
    script = f"""read_liberty {liberty}
read_verilog {path}
hierarchy -top check
flatten
techmap
aigmap
opt_clean
write_aiger -map {aig_map} {aig}
"""
    code, _ = run_yosys(script, work, "check_frames")
    if code != 0 or not os.path.isfile(aig):
        raise DeriveError(f"the full check could not write its miter, see {work}/check_frames.log")
    swept = os.path.join(work, "check_swept.aig")
    log_path = os.path.join(work, "check_abc.log")
    with open(log_path, "w") as handle:
        result = subprocess.run(["yosys-abc", "-c", f"read {aig}; strash; dc2; fraig -C 1000; strash; write_aiger {swept}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(swept):
        raise DeriveError(f"ABC's sweep of the full check failed, see {log_path}")
    order = {}
    with open(aig_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "output":
                order[int(fields[1])] = fields[3]
    with open(swept, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise DeriveError(f"{swept}: not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(outputs)]
    if outputs != len(keys) or len(order) != len(keys):
        raise DeriveError(f"the swept miter has {outputs} outputs for {len(keys)} compare points")
    flagged = []
    for index, literal in enumerate(literals):
        name = order[index]
        number = int(re.fullmatch(r"\\?d_(\d+)", name).group(1))
        if literal != 0:
            flagged.append(keys[number])
    return flagged, gold[3], gate[3]


# Patch search

REPAIRS = {
    "and": lambda a, b, m: a & b,
    "or": lambda a, b, m: a | b,
    "nand": lambda a, b, m: (a & b) ^ m,
    "nor": lambda a, b, m: (a | b) ^ m,
}


def one_gate_repair(old, target, values, mask, skip, equivalent, distance):
    """Find target = f(old, x) for one base net x and a two-input gate f."""
    if old ^ target == mask:
        return ("not", None, False)
    found = equivalent(old ^ target)
    if found is not None:
        net, inverted = found
        return ("xnor" if inverted else "xor", net, False)
    # Only the functions that can reach the target from this old value are scanned
    possible = []
    if target & ~old & mask == 0:
        possible.append("and")
    if old & ~target & mask == 0:
        possible.append("or")
    if (target ^ mask) & ~old & mask == 0:
        possible.append("nand")
    if old & target == 0:
        possible.append("nor")
    best = None
    for name in possible:
        function = REPAIRS[name]
        for net, value in enumerate(values):
            if value is None or net in skip or value == 0 or value == mask:
                continue
            for inverted in (False, True):
                if function(old, value ^ mask if inverted else value, mask) == target:
                    candidate = (inverted, distance(net), net, name)
                    if best is None or candidate < best:
                        best = candidate
    if best is None:
        return None
    return (best[3], best[2], best[0])


def cone_gates(model, net, patch_gates):
    found = set()
    front = [net]
    seen = set()
    while front:
        current = front.pop()
        if current in seen or current not in patch_gates:
            continue
        seen.add(current)
        index = patch_gates[current]
        found.add(index)
        gate = model.design.gates[index]
        front.extend(gate.pins[pin.name] for pin in model.library[gate.master].inputs())
    return found


class PatchLogic:
    """The patch as logic: inputs are base nets, outputs feed the differing points."""

    def __init__(self, patched, leaves):
        self.patched = patched
        self.leaves = leaves
        self.inputs = {}
        self.outputs = {}
        self.lines = []
        self.wires = []
        self.used_leaves = set()

    def input(self, base_net):
        if base_net not in self.inputs:
            self.inputs[base_net] = f"in_{len(self.inputs)}"
        return self.inputs[base_net]

    def signal(self, net):
        if net not in self.leaves:
            return f"w_{net}"
        self.used_leaves.add(net)
        leaf = self.leaves[net]
        if leaf[0] == "const":
            return f"1'b{leaf[1]}"
        name = self.input(leaf[1])
        return f"~{name}" if leaf[2] else name

    def add_gate(self, index):
        gate = self.patched.design.gates[index]
        cell = self.patched.library[gate.master]
        names = {pin.name: self.signal(gate.pins[pin.name]) for pin in cell.inputs()}
        for pin in cell.outputs():
            net = gate.pins.get(pin.name)
            if net is not None and net not in self.leaves:
                self.wires.append(f"w_{net}")
                self.lines.append(f"  assign w_{net} = {verilog_expression(pin.tree, names)};")

    def add_output(self, key, expression):
        port = f"out_{len(self.outputs)}"
        self.outputs[key] = port
        self.lines.append(f"  assign {port} = {expression};")

    def text(self):
        ports = list(self.inputs.values()) + list(self.outputs.values())
        text = f"module eco_patch ({', '.join(ports)});\n"
        text += "".join(f"  input {name};\n" for name in self.inputs.values())
        text += "".join(f"  output {name};\n" for name in self.outputs.values())
        text += "".join(f"  wire {name};\n" for name in self.wires)
        return text + "\n".join(self.lines) + "\nendmodule\n"


def read_mapped(path, library):
    modules = read_verilog(path)
    if len(modules) != 1:
        raise DeriveError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = []
    for master, name, tokens in module.instances:
        if master not in library:
            raise DeriveError(f"{path}: the mapping used {master}, which is no Liberty cell")
        pins = {}
        for pin, bits in named_connections(module, name, tokens, path).items():
            if len(bits) != 1:
                raise DeriveError(f"{path}: pin {pin} of {name} is not one bit")
            pins[pin] = f"const:{bits[0][1]}" if isinstance(bits[0], tuple) else bits[0]
        cells.append({"type": master, "pins": pins})
    assigns = {}
    for left, right in module.assigns:
        for left_bit, right_bit in zip(whole_expression(module, left, path), whole_expression(module, right, path)):
            assigns[left_bit] = f"const:{right_bit[1]}" if isinstance(right_bit, tuple) else right_bit
    return cells, assigns


def truth_columns(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)], (1 << rows) - 1


def direct_match(table, count, spares, library):
    """A spare cell giving this function of `count` inputs, with its pins permuted or tied."""
    columns, mask = truth_columns(count)
    best = None
    for name in spares:
        cell = library[name]
        outputs = cell.outputs()
        spare_inputs = [pin.name for pin in cell.inputs()]
        if len(outputs) != 1 or len(spare_inputs) < count:
            continue
        function = pin_function(cell, outputs[0].name)
        for assignment in itertools.permutations(range(len(spare_inputs)), count):
            others = [slot for slot in range(len(spare_inputs)) if slot not in assignment]
            for ties in itertools.product((0, 1), repeat=len(others)):
                arguments = [0] * len(spare_inputs)
                for variable, slot in enumerate(assignment):
                    arguments[slot] = columns[variable]
                for slot, value in zip(others, ties):
                    arguments[slot] = mask if value else 0
                if function(*arguments, mask) == table:
                    pins = {spare_inputs[slot]: ("in", variable) for variable, slot in enumerate(assignment)}
                    pins.update({spare_inputs[slot]: ("const", value) for slot, value in zip(others, ties)})
                    candidate = (len(others), cell.area, name, pins, outputs[0].name)
                    if best is None or candidate[:3] < best[:3]:
                        best = candidate
    return best


def direct_translation(logic, library, spares):
    """Each patch gate alone onto one spare cell, and an inverter for each inverted leaf."""
    patched = logic.patched
    cells = []
    inverters = {}
    inverter = direct_match(0b01, 1, spares, library)

    def operand(text):
        text = text.strip()
        if text.startswith("1'b"):
            return f"const:{text[-1]}"
        if text.startswith("~"):
            name = text[1:]
            if inverter is None:
                raise DeriveError("no spare inverter")
            if name not in inverters:
                inverters[name] = f"inv_{name}"
                pin = next(pin for pin, (kind, _) in inverter[3].items() if kind == "in")
                cells.append({"type": inverter[2], "pins": {pin: name, inverter[4]: inverters[name]}})
            return inverters[name]
        return text

    for index in sorted(logic.gates):
        gate = patched.design.gates[index]
        cell = library[gate.master]
        outputs = [pin for pin in cell.outputs() if gate.pins.get(pin.name) is not None]
        if len(outputs) != 1:
            return f"{gate.master} has {len(outputs)} outputs in use"
        inputs = [pin.name for pin in cell.inputs()]
        columns, mask = truth_columns(len(inputs))
        table = pin_function(cell, outputs[0].name)(*columns, mask)
        match = direct_match(table, len(inputs), spares, library)
        if match is None:
            return f"{gate.master} has no single spare equivalent"
        pins = {}
        for pin, (kind, value) in match[3].items():
            pins[pin] = f"const:{value}" if kind == "const" else operand(logic.signal(gate.pins[inputs[value]]))
        pins[match[4]] = f"w_{gate.pins[outputs[0].name]}"
        cells.append({"type": match[2], "pins": pins})
    assigns = {}
    for port in logic.outputs.values():
        expression = next(line for line in logic.lines if line.startswith(f"  assign {port} = "))
        expression = expression.split(" = ", 1)[1].rstrip(";")
        if re.fullmatch(r"~?(in_\d+|w_\d+)|1'b[01]", expression):
            reference = operand(expression)
            assigns[port] = reference
            continue
        # A one-gate repair: map its two-input function
        match = re.fullmatch(r"(~?)\((\w+) ([&|^]) (~?)(\w+)\)", expression)
        if match is None:
            return f"cannot read the output expression '{expression}'"
        invert_out, first, operator, invert_second, second = match.groups()
        columns, mask = truth_columns(2)
        table = {"&": columns[0] & columns[1], "|": columns[0] | columns[1], "^": columns[0] ^ columns[1]}[operator]
        second = operand(("~" if invert_second else "") + second)
        if invert_out:
            table ^= mask
        found = direct_match(table, 2, spares, library)
        if found is None:
            return "a one-gate repair has no single spare equivalent"
        pins = {}
        for pin, (kind, value) in found[3].items():
            pins[pin] = f"const:{value}" if kind == "const" else (first, second)[value]
        pins[found[4]] = port
        cells.append({"type": found[2], "pins": pins})
    return cells, assigns


def map_patch(logic, library, spares, paths, work):
    spare_lib = os.path.join(work, "spare_cells.lib")
    liberty_excerpt(paths, set(spares), spare_lib)
    module_path = os.path.join(work, "patch_logic.v")
    with open(module_path, "w") as handle:
        handle.write(logic.text())
    area_script = os.path.join(work, "area.abc")
    with open(area_script, "w") as handle:
        handle.write("strash\ndc2\ndch -f\namap\ntopo\n")
    candidates = []
    for label, abc in (("abc", f"abc -liberty {spare_lib}"),
                       ("abc-area", f"abc -liberty {spare_lib} -script {area_script}")):
        mapped = os.path.join(work, f"patch_{label}.v")
        script = f"""read_verilog {module_path}
hierarchy -top eco_patch
proc
opt -purge
techmap
opt -purge
{abc}
opt_clean -purge
write_verilog -noattr -noexpr {mapped}
"""
        code, _ = run_yosys(script, work, f"map_{label}")
        if code != 0 or not os.path.isfile(mapped):
            say(f"mapping {label} failed, see {work}/map_{label}.log")
            continue
        cells, assigns = read_mapped(mapped, library)
        bad = [cell["type"] for cell in cells if cell["type"] not in spares]
        if bad:
            raise DeriveError(f"mapping {label} used non-spare masters {bad}")
        candidates.append((label, cells, assigns))
    direct = direct_translation(logic, library, spares)
    if isinstance(direct, str):
        say(f"no direct translation: {direct}")
    else:
        candidates.append(("direct", direct[0], direct[1]))
    return candidates


def patch_cost(library, cells):
    return len(cells), sum(library[cell["type"]].area for cell in cells)


def emit_patch(base, library, cells, assigns, logic):
    """Name the mapped cells and nets, put the cells in topological order, and list the pin moves."""
    design = base.design
    input_nets = {name: net for net, name in logic.inputs.items()}

    def resolve(name):
        seen = set()
        while name in assigns and name not in seen:
            seen.add(name)
            name = assigns[name]
        return name

    drivers = {}
    for number, cell in enumerate(cells):
        for pin in library[cell["type"]].outputs():
            if pin.name in cell["pins"]:
                drivers[resolve(cell["pins"][pin.name])] = number
    order = []
    state = {}

    def visit(number):
        if state.get(number) == "done":
            return
        if state.get(number) == "open":
            raise DeriveError("the mapped patch has a loop")
        state[number] = "open"
        for pin in library[cells[number]["type"]].inputs():
            source = resolve(cells[number]["pins"].get(pin.name, ""))
            if source in drivers:
                visit(drivers[source])
        state[number] = "done"
        order.append(number)

    for number in range(len(cells)):
        visit(number)

    new_names = {}

    def reference(name):
        name = resolve(name)
        if name.startswith("const:"):
            return name
        if name in input_nets:
            return "net:" + design.net_names[input_nets[name]]
        if name not in new_names:
            new_names[name] = f"eco_n{len(new_names) + 1}"
        return "new:" + new_names[name]

    connect = []
    compare_points = []
    point_refs = {}
    near_points = {}
    for key, port in logic.outputs.items():
        point = base.points[key]
        point_refs[key] = reference(port)
        compare_points.append(f"{point['inst']}/{point['pin']}")
        connect.append({"inst": point["inst"], "pin": point["pin"], "net": point_refs[key]})
        near_points.setdefault(resolve(port), set()).add(point["inst"])

    patch_cells = []
    for position, number in enumerate(order, 1):
        cell = cells[number]
        master = library[cell["type"]]
        pins = {}
        near = set()
        for pin in master.inputs() + master.outputs():
            name = cell["pins"].get(pin.name)
            if name is None:
                if pin.direction == "input":
                    raise DeriveError(f"the mapped cell {cell['type']} has its input {pin.name} open")
                name = f"open_{position}_{pin.name}"
            pins[pin.name] = reference(name)
            resolved = resolve(name)
            if resolved in input_nets:
                net = input_nets[resolved]
                if net in base.driver:
                    near.add(design.gates[base.driver[net][0]].name)
                elif net in base.source_gate:
                    near.add(design.gates[base.source_gate[net]].name)
            near |= near_points.get(resolved, set())
        patch_cells.append({"name": f"eco_{position}", "type": cell["type"], "pins": pins, "near": sorted(near)})
    return {"cells": patch_cells, "connect": connect, "compare_points": compare_points, "point_refs": point_refs}


def patch_values(base, library, patch, base_values, mask):
    values = {}

    def value_of(reference):
        kind, _, name = reference.partition(":")
        if kind == "const":
            return mask if name == "1" else 0
        if kind == "net":
            return base_values[base.design.net_index[name]]
        return values[name]

    for cell in patch["cells"]:
        master = library[cell["type"]]
        arguments = [value_of(cell["pins"][pin.name]) for pin in master.inputs()]
        for pin in master.outputs():
            values[cell["pins"][pin.name].partition(":")[2]] = pin_function(master, pin.name)(*arguments, mask)
    return value_of


# Flow

def spare_masters(items, library, suffix):
    names = []
    for item in items:
        if os.path.isfile(item):
            with open(item) as handle:
                names.extend(line.split("#")[0].strip() for line in handle)
        else:
            names.extend(item.replace(",", " ").split())
    names = [name if name.endswith(suffix) else name + suffix for name in names if name]
    missing = [name for name in names if name not in library]
    if missing:
        raise DeriveError(f"spare masters without a Liberty cell: {', '.join(missing)}")
    logic = [name for name in names if library[name].kind() == "comb" and not library[name].is_tie()]
    other = [name for name in names if name not in logic and not library[name].is_tie()]
    if other:
        raise DeriveError(f"spare masters that are no logic cell: {', '.join(other)}")
    if not logic:
        raise DeriveError("the spare list holds no logic cell")
    return logic


def point_label(key):
    kind, name, pin = key
    return f"{kind}:{name}" + (f"/{pin}" if pin and kind != "port" else "")


def derive(args):
    out_dir = os.path.dirname(os.path.abspath(args.out))
    work = os.path.abspath(args.work or os.path.join(out_dir, "derive_work"))
    os.makedirs(work, exist_ok=True)
    report_path = args.report or os.path.splitext(os.path.abspath(args.out))[0] + "_report.txt"
    for stale in (args.out, report_path):
        if os.path.exists(stale):
            os.remove(stale)

    # Liberty and spare masters
    paths = []
    liberty = list(args.liberty)
    if not liberty and args.platform:
        config = os.path.join(args.platform, "config.mk")
        if not os.path.isfile(config):
            raise DeriveError(f"platform {args.platform} has no config.mk")
        match = re.search(r"^export ASAP7_KIT_DIR\s*=\s*(\S+)", open(config).read(), re.M)
        if match is None:
            raise DeriveError(f"{config} does not name ASAP7_KIT_DIR")
        folder = os.path.join(match.group(1), "lib", "NLDM")
        liberty = [os.path.join(folder, f"*_{vt}_SS_*.lib*") for vt in ("LVT", "RVT", "SLVT")]
        liberty.append(os.path.join(folder, "fakeram*.lib"))
    if not liberty:
        raise DeriveError("give --liberty or --platform")
    if not args.spares:
        raise DeriveError("give the spare masters with --spares")
    for item in liberty:
        found = sorted(glob.glob(item))
        if not found:
            raise DeriveError(f"no Liberty file matches {item}")
        paths.extend(found)
    library = read_liberty(paths)
    say(f"read {len(library)} Liberty cells from {len(paths)} files")
    spares = spare_masters(args.spares, library, args.spare_suffix)
    say(f"spare logic masters: {' '.join(spares)}")
    ties = {}
    for item in args.tie_input:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise DeriveError(f"--tie-input {item}: the value must be 0 or 1")
        ties[name] = int(value)

    # Base connectivity from the database, with odb's names
    if args.base_db or args.base_verilog:
        dump = os.path.join(work, "base_dump.txt")
        environment = {key: value for key, value in os.environ.items() if not key.startswith("DERIVE_")}
        if args.base_db:
            if not os.path.isfile(args.base_db):
                raise DeriveError(f"base database {args.base_db} is missing")
            environment.update(DERIVE_ODB=os.path.abspath(args.base_db), DERIVE_DUMP=dump)
        else:
            environment.update(DERIVE_VERILOG=os.path.abspath(args.base_verilog), DERIVE_TOP=args.top,
                               DERIVE_LEFS=" ".join(os.path.abspath(lef) for lef in args.lef), DERIVE_DUMP=dump)
        run_dump(environment, work, args.threads)
    else:
        dump = args.base_dump
    base_design = read_dump(dump)
    say(f"base: {len(base_design.gates)} cells, {len(base_design.net_names)} nets, {len(base_design.ports)} port bits")
    patched_design = Flattener(read_verilog(args.patched), library, args.patched).flatten(args.top)
    say(f"patched: {len(patched_design.gates)} cells, {len(patched_design.net_names)} nets, "
        f"{len(patched_design.ports)} port bits")

    # Ports by name
    base_ports = {name: entry[0] for name, entry in base_design.ports.items()}
    patched_ports = {name: entry[0] for name, entry in patched_design.ports.items()}
    if base_ports != patched_ports:
        only_base = sorted(set(base_ports) - set(patched_ports))[:10]
        only_patched = sorted(set(patched_ports) - set(base_ports))[:10]
        turned = sorted(name for name in set(base_ports) & set(patched_ports) if base_ports[name] != patched_ports[name])
        raise DeriveError(f"the ports differ: base only {only_base}, patched only {only_patched}, "
                          f"other direction {turned[:10]}")
    unknown = sorted(name for name in ties if base_ports.get(name) != "input")
    if unknown:
        raise DeriveError(f"--tie-input names no input port: {', '.join(unknown)}")
    say(f"{len(base_ports)} port bits match by name")

    base = Model(base_design, library, args.ignore_port, args.spare_prefix, ties)
    patched = Model(patched_design, library, args.ignore_port, args.spare_prefix, ties)
    for model in (base, patched):
        if model.floating:
            names = ", ".join(model.design.net_names[net] for net in model.floating[:4])
            say(f"{model.side}: {len(model.floating)} nets without a driver get their own random values ({names})")

    # Sequential partners
    patterns = Patterns(args.words, args.seed)
    partner = match_partners(base, patched, patterns)
    renamed = sum(1 for key, value in partner.items() if key != value)

    def base_name(key):
        return (key[0], key[1], key[2] if key[0] != "state" else "")

    def patched_name(key):
        if key[0] in ("state", "gclk", "out"):
            if key[1] not in partner:
                return ("dead", "patched", key[1])
            return (key[0], partner[key[1]], key[2] if key[0] != "state" else "")
        return key

    patched.points = {(kind, partner[name] if kind != "port" else name, pin): point
                      for (kind, name, pin), point in patched.points.items()}
    if set(base.points) != set(patched.points):
        unmatched = sorted(set(base.points) ^ set(patched.points))[:10]
        raise DeriveError(f"compare points without a partner: {[point_label(key) for key in unmatched]}")
    keys = sorted(base.points)
    formal_lib = os.path.join(work, "cone_cells.lib")
    used = {gate.master for gate in base_design.gates} | {gate.master for gate in patched_design.gates}
    liberty_excerpt(paths, {name for name in used if library[name].kind() == "comb"} | set(spares), formal_lib)

    def simulate_both():
        say(f"simulating both frames with {patterns.bits} patterns, {len(patterns.examples)} of them from SAT")
        base_values = simulate(base, patterns, base_name)
        patched_values = simulate(patched, patterns, patched_name)
        found = []
        for key in keys:
            base_value = point_value(base, base.points[key], base_values, patterns.mask)
            patched_value = point_value(patched, patched.points[key], patched_values, patterns.mask)
            if base_value is None and patched_value is None:
                continue
            if base_value is None or patched_value is None:
                raise DeriveError(f"compare point {point_label(key)} is open in one netlist")
            if base_value != patched_value:
                found.append(key)
        return base_values, patched_values, found

    def cone_pair(key, name, extra=(), output=None):
        """Write gold (patched cone) and gate (base cone, with patch cells) of one point; None if too large."""
        patched_net = patched.points[key]["net"]
        roots = [base.points[key]["net"]] if output is None else output[1]
        if cone(patched, [patched_net], args.formal_limit)[0] is None or cone(base, roots, args.formal_limit)[0] is None:
            return None
        gold = cone_body(patched, [patched_net], patched_name)
        gate = cone_body(base, roots, base_name, extra)
        write_miter_pair(os.path.join(work, f"{name}.v"), gold[:3] + (escaped(f"n{patched_net}"),),
                         gate[:3] + (output[0] if output else escaped(f"n{roots[0]}"),))
        return {**gold[2], **gate[2]}

    def label_file(key):
        return re.sub(r"[^A-Za-z0-9]+", "_", point_label(key))[-80:]

    # Simulation, then ABC's sweep over every compare point
    base_values, patched_values, differing = simulate_both()
    say(f"{len(keys)} compare points, {len(differing)} differ in simulation: "
        + ", ".join(point_label(key) for key in differing))
    found_by = {key: "simulation" for key in differing}
    full = None
    if args.no_full_check:
        flagged = list(differing)
    else:
        flagged, gold_gates, gate_gates = full_check(work, base, patched, keys, formal_lib, base_name, patched_name)
        say(f"full check: miter of {gold_gates} patched and {gate_gates} base gates; fraig leaves {len(flagged)} "
            f"of {len(keys)} outputs unproven")
        missed = [key for key in differing if key not in flagged]
        if missed:
            raise DeriveError(f"fraig proves equal what simulation finds different: "
                              f"{', '.join(point_label(key) for key in missed)}")

    # SAT on the two cones of each point left: a difference is confirmed, or a counterexample found
    proven_equal = []
    unresolved = []
    for key in flagged:
        name = "confirm_" + label_file(key)
        ports = cone_pair(key, name)
        result = "unknown" if ports is None else prove(work, name, formal_lib, ports)[0]
        if result == "differ" and key in found_by:
            found_by[key] = "simulation, confirmed by SAT"
        elif result == "differ":
            patterns.add_example(prove(work, name, formal_lib, ports)[1])
            found_by[key] = "SAT only (simulation missed it)"
            say(f"{point_label(key)}: differs, found by SAT; its counterexample joins the patterns")
        elif result == "equal" and key in found_by:
            raise DeriveError(f"{point_label(key)} differs in simulation, yet SAT proves its cones equal "
                              f"(see {work}/{name}.log)")
        elif result == "equal":
            proven_equal.append(key)
        elif key in found_by:
            found_by[key] = "simulation (SAT gave no answer)"
        else:
            unresolved.append(key)
    if not args.no_full_check:
        full = {"flagged": len(flagged), "equal_by_sat": len(proven_equal), "unresolved": unresolved}
        if unresolved:
            say(f"full check: {len(unresolved)} compare points are neither proved equal nor different: "
                + ", ".join(point_label(key) for key in unresolved[:10]))
    if len(found_by) > len(differing):
        base_values, patched_values, differing = simulate_both()
        late = [key for key in found_by if key not in differing]
        if late:
            raise DeriveError(f"SAT counterexamples do not show in simulation: "
                              f"{', '.join(point_label(key) for key in late)}")
    for key in differing:
        say(f"{point_label(key)}: found by {found_by[key]}")
    if not differing:
        raise DeriveError("no compare point differs, so there is nothing to patch")
    for key in differing:
        if key[0] == "port":
            raise DeriveError(f"output port {key[1]} differs, and a port cannot be moved by a pin connection")
        if base.points[key]["net"] is None:
            raise DeriveError(f"{point_label(key)} differs but its base pin is open")

    # Derive, map and prove; a failed proof gives a counterexample and another round
    for attempt in range(1, args.rounds + 1):
        result = derive_round(args, work, paths, library, spares, base, patched, base_values, patched_values,
                              patterns, differing, cone_pair, label_file, formal_lib)
        result["rounds"] = attempt
        if not result["failed"]:
            break
        if attempt == args.rounds or not result["examples"]:
            break
        for example in result["examples"]:
            patterns.add_example(example)
        say(f"round {attempt}: SAT rejects the patch at {', '.join(point_label(key) for key in result['failed'])}; "
            f"deriving again with its counterexamples")
        base_values, patched_values, differing_again = simulate_both()
        if differing_again != differing:
            raise DeriveError("the differing points changed between rounds")

    # Outputs
    report = Report(args, base, patched, partner, renamed, patterns, differing, found_by, full, result, library, ties)
    with open(report_path, "w") as handle:
        handle.write(report.text())
    say(f"wrote {report_path}")
    if result["failed"]:
        raise DeriveError(f"SAT finds the patched base unequal to the patched netlist at "
                          f"{', '.join(point_label(key) for key in result['failed'])}; no patch written")
    patch = result["patch"]
    with open(args.out, "w") as handle:
        json.dump({key: patch[key] for key in ("cells", "connect", "compare_points")}, handle, indent=2)
        handle.write("\n")
    say(f"wrote {args.out}")
    counts = {}
    for cell in patch["cells"]:
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    proved = sum(1 for value in result["proofs"].values() if value == "proved equal by SAT")
    say(f"summary: {len(differing)} differing points, {len(patch['cells'])} patch cells ("
        + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) + f"), "
        f"{len(patch['connect'])} pin moves, {proved} of {len(differing)} points proved by SAT")


def derive_round(args, work, paths, library, spares, base, patched, base_values, patched_values, patterns,
                 differing, cone_pair, label_file, formal_lib):
    base_design = base.design
    patched_design = patched.design
    mask = patterns.mask

    # Equivalent base nets, keyed by value with bit 0 cleared
    # Every base net but the spares' is eligible: the patch moves only compare-point pins, so no
    # base net changes its function within the frame, the fan-out of a differing point included.
    skip = base.spare_nets
    index = {}
    for net, value in enumerate(base_values):
        if value is None or net in skip or value == 0 or value == mask:
            continue
        index.setdefault(value ^ mask if value & 1 else value, []).append(net)

    def distance_from(where):
        def distance(net):
            xy = base.location(net)
            if xy is None or where is None:
                return 10 ** 12
            return abs(xy[0] - where[0]) + abs(xy[1] - where[1])
        return distance

    def equivalent_near(where):
        distance = distance_from(where)

        def equivalent(value):
            if value == 0 or value == mask:
                return None
            nets = index.get(value ^ mask if value & 1 else value)
            if not nets:
                return None
            # A net of the same polarity saves an inverter, so it wins over a nearer one
            phase = value & 1
            net = min(nets, key=lambda candidate: ((base_values[candidate] & 1) != phase, distance(candidate),
                                                   base_design.net_names[candidate]))
            return net, (base_values[net] & 1) != phase
        return equivalent

    # Cut the patched cones at the nearest equivalent base nets
    patch_gates = {}
    leaves = {}

    def walk(net, equivalent, label):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves or net in patch_gates:
                continue
            if net in patched_design.constants:
                leaves[net] = ("const", patched_design.constants[net])
                continue
            found = equivalent(patched_values[net])
            if found is not None:
                leaves[net] = ("net",) + found
                continue
            if net not in patched.driver:
                raise DeriveError(f"{label}: the patched net {patched_design.net_names[net]} has no equivalent in the "
                                  f"base and no driving gate, so it cannot be patched")
            gate_index = patched.driver[net][0]
            gate = patched_design.gates[gate_index]
            for pin in library[gate.master].outputs():
                if gate.pins.get(pin.name) is not None:
                    patch_gates[gate.pins[pin.name]] = gate_index
            stack.extend(gate.pins[pin.name] for pin in library[gate.master].inputs())

    targets = {}
    where = {}
    for key in differing:
        targets[key] = patched.points[key]["net"]
        where[key] = base_design.gates[base.points[key]["gate"]].xy
        walk(targets[key], equivalent_near(where[key]), point_label(key))
    say(f"cone walk: {len(set(patch_gates.values()))} patched gates above {len(leaves)} cut points")

    # A one-gate repair of the old net, where it is smaller than the cone
    repairs = {}
    for key in differing:
        old = base_values[base.points[key]["net"]]
        found = one_gate_repair(old, patched_values[targets[key]], base_values, mask, skip,
                                equivalent_near(where[key]), distance_from(where[key]))
        if found is not None:
            repairs[key] = found
    choice = {key: "cone" for key in differing}

    def cone_cost(keys):
        needed = set()
        for key in keys:
            needed |= cone_gates(patched, targets[key], patch_gates)
        return len(needed)

    for key in differing:
        if key not in repairs:
            continue
        keys = [item for item in differing if choice[item] == "cone"]
        saving = cone_cost(keys) - cone_cost([item for item in keys if item != key])
        target_leaf = leaves.get(targets[key])
        if target_leaf is not None:
            saving = 1 if target_leaf[0] == "net" and target_leaf[2] else 0
        if 1 + (1 if repairs[key][2] else 0) < saving:
            choice[key] = "repair"

    logic = PatchLogic(patched, leaves)
    logic.gates = set()
    for key in differing:
        if choice[key] == "cone":
            logic.gates |= cone_gates(patched, targets[key], patch_gates)
    for gate_index in sorted(logic.gates):
        logic.add_gate(gate_index)
    for key in differing:
        if choice[key] == "cone":
            logic.add_output(key, logic.signal(targets[key]))
            continue
        name, net, inverted = repairs[key]
        first = logic.input(base.points[key]["net"])
        if name == "not":
            logic.add_output(key, f"~{first}")
            continue
        second = ("~" if inverted else "") + logic.input(net)
        operator = {"xor": "^", "xnor": "^", "and": "&", "or": "|", "nand": "&", "nor": "|"}[name]
        invert = "~" if name in ("xnor", "nand", "nor") else ""
        logic.add_output(key, f"{invert}({first} {operator} {second})")
    say(f"patch logic: {len(logic.gates)} patched gates, {len(logic.inputs)} base nets in; "
        + ", ".join(f"{point_label(key)} by {choice[key]}" for key in differing))

    # Map onto the spare masters and keep the smallest result that simulation accepts
    candidates = map_patch(logic, library, spares, paths, work)
    if not candidates:
        raise DeriveError("no mapping onto the spare masters succeeded")
    checked = []
    for label, cells, assigns in candidates:
        patch = emit_patch(base, library, cells, assigns, logic)
        value_of = patch_values(base, library, patch, base_values, mask)
        wrong = [point_label(key) for key in differing
                 if value_of(patch["point_refs"][key]) != patched_values[targets[key]]]
        cost = patch_cost(library, cells)
        say(f"mapping {label}: {cost[0]} cells, {cost[1]:.4f} um2"
            + (f", WRONG at {', '.join(wrong)}" if wrong else ", reproduces every differing point"))
        if not wrong:
            checked.append((cost, label != "direct", label, patch))
    if not checked:
        raise DeriveError("no mapping reproduces the differing points in simulation")
    _, _, label, patch = min(checked, key=lambda entry: entry[:2])
    say(f"taking the {label} mapping")

    # Prove the patched base equal to the patched netlist at every differing point
    proofs = {}
    examples = []
    failed = []
    extra = patch["cells"]
    roots = [base_design.net_index[reference[4:]] for cell in extra for reference in cell["pins"].values()
             if reference.startswith("net:")]
    for key in differing:
        kind, _, name = patch["point_refs"][key].partition(":")
        if kind == "net":
            output = (escaped(f"n{base_design.net_index[name]}"), roots + [base_design.net_index[name]])
        else:
            output = ("1'b" + name if kind == "const" else escaped(name), roots)
        ports = cone_pair(key, "prove_" + label_file(key), extra, output)
        if ports is None:
            proofs[key] = "checked by simulation only (cone too large for SAT)"
        else:
            outcome, example = prove(work, "prove_" + label_file(key), formal_lib, ports)
            proofs[key] = {"equal": "proved equal by SAT", "differ": "SAT finds a difference",
                           "unknown": "SAT gave no answer, checked by simulation only"}[outcome]
            if outcome == "differ":
                failed.append(key)
                examples.append(example)
        say(f"{point_label(key)}: {proofs[key]}")
    return {"patch": patch, "proofs": proofs, "failed": failed, "examples": examples, "choice": choice,
            "leaves": leaves, "logic": logic, "repairs": repairs, "candidates": candidates, "label": label}


class Report:
    def __init__(self, args, base, patched, partner, renamed, patterns, differing, found_by, full, result, library,
                 ties):
        self.args, self.base, self.patched, self.partner, self.renamed = args, base, patched, partner, renamed
        self.patterns, self.differing, self.found_by, self.full = patterns, differing, found_by, full
        self.result, self.library, self.ties = result, library, ties

    def text(self):
        result = self.result
        base_names = self.base.design.net_names
        patched_names = self.patched.design.net_names
        lines = ["Gate patch derivation", "",
                 f"Base: {self.args.base_db or self.args.base_dump or self.args.base_verilog}",
                 f"Patched netlist: {self.args.patched}",
                 f"Compare points: {len(self.base.points)}",
                 f"Random patterns: {self.patterns.bits} (seed {self.args.seed}), "
                 f"{len(self.patterns.examples)} bits of them set from SAT counterexamples",
                 f"Sequential pairs: {len(self.partner)}, {self.renamed} of them under another name in the patched "
                 f"netlist"]
        if self.ties:
            lines.append("Inputs held constant in function (the scan chains are stitched in layout): " + " ".join(f"{name}={value}" for name, value in self.ties.items()))
        if self.base.ignored_ports:
            lines.append(f"Output ports left out (the patched netlist has no scan chain): "
                         f"{' '.join(sorted(self.base.ignored_ports))}")
        for model in (self.base, self.patched):
            if getattr(model, "dead", None):
                lines.append(f"Left out as dead ({model.side} only, no path to a compare point): {len(model.dead)} "
                             f"sequential cells, e.g. {' '.join(model.dead[:4])}")
        if self.full is None:
            lines.append("Full check: not run (--no-full-check); points that agree in simulation are taken as equal")
        else:
            lines.append(f"Full check: ABC's fraig left {self.full['flagged']} of {len(self.base.points)} miter "
                         f"outputs unproven; SAT then proved {self.full['equal_by_sat']} of them equal")
            if self.full["unresolved"]:
                lines.append(f"  Not resolved ({len(self.full['unresolved'])}): "
                             + " ".join(point_label(key) for key in self.full["unresolved"]))
            else:
                lines.append("  Every other compare point is proved equal")
        lines.append(f"Derivation rounds: {result['rounds']} (a round after the first starts from SAT's "
                     f"counterexamples to the patch before)")
        lines += ["", "Differing compare points"]
        for key in self.differing:
            point = self.base.points[key]
            lines.append(f"  {point['inst']}/{point['pin']}: found by {self.found_by.get(key, 'simulation')}, "
                         f"patched by {'its cone' if result['choice'][key] == 'cone' else 'a one-gate repair'}, "
                         f"{result['proofs'][key]}")
        lines += ["", "Cut points (patched net = base net)"]
        for net in sorted(result["logic"].used_leaves, key=lambda item: patched_names[item]):
            leaf = result["leaves"][net]
            if leaf[0] == "const":
                lines.append(f"  {patched_names[net]} = constant {leaf[1]}")
            else:
                lines.append(f"  {patched_names[net]} = {'~' if leaf[2] else ''}{base_names[leaf[1]]}")
        for key in self.differing:
            if result["choice"][key] == "repair":
                name, net, inverted = result["repairs"][key]
                other = "" if net is None else f", {'~' if inverted else ''}{base_names[net]}"
                lines.append(f"  {point_label(key)} = {name}({base_names[self.base.points[key]['net']]}{other})")
        lines += ["", f"Patched gates kept between the cut points and the differing points: "
                      f"{len(result['logic'].gates)}"]
        for index in sorted(result["logic"].gates):
            gate = self.patched.design.gates[index]
            lines.append(f"  {gate.name} ({gate.master})")
        lines += ["", "Mappings onto the spare masters"]
        for name, cells, _ in result["candidates"]:
            count, area = patch_cost(self.library, cells)
            lines.append(f"  {name}: {count} cells, {area:.4f} um2" + (" (taken)" if name == result["label"] else ""))
        counts = {}
        for cell in result["patch"]["cells"]:
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        lines += ["", "Patch cells by type"] + [f"  {name}: {count}" for name, count in sorted(counts.items())]
        lines += ["", "Patch cells"]
        for cell in result["patch"]["cells"]:
            pins = ", ".join(f"{pin}={reference}" for pin, reference in cell["pins"].items())
            lines.append(f"  {cell['name']} {cell['type']}: {pins}")
        lines += ["", "Pin moves"]
        lines += [f"  {entry['inst']}/{entry['pin']} -> {entry['net']}" for entry in result["patch"]["connect"]]
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Derive a spare-cell gate patch from a base layout and a patched netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--base-db", "--base-odb", dest="base_db", help="routed base database")
    source.add_argument("--base-dump", help="connectivity dump written by derive_dump.tcl")
    source.add_argument("--base-verilog", help="small base netlist, linked in openroad first (tests)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for --base-verilog")
    parser.add_argument("--patched", required=True, help="patched netlist written by yosys")
    parser.add_argument("--top", default="pcr_engine")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files or globs (.lib, .lib.gz)")
    parser.add_argument("--platform", help="derived platform folder; without --liberty, its kit's slow-corner "
                                           "Liberty of the three VTs and the memories is read")
    parser.add_argument("--spares", "--spare-cells", dest="spares", action="append", default=[],
                        help="spare masters, separated by commas or spaces, or a file with one a line")
    parser.add_argument("--spare-suffix", default="", help="appended to spare names that lack it (_ASAP7_75t_L)")
    parser.add_argument("--out", required=True, help="patch.json to write")
    parser.add_argument("--report", help="readable report (default: beside --out)")
    parser.add_argument("--work", help="work folder (default: derive_work beside --out)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port left out (glob); scan_out* unless given")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--words", type=int, default=256, help="64-bit random words per net")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--formal-limit", type=int, default=20000, help="largest cone in gates given to SAT")
    parser.add_argument("--tie-input", action="append", default=[],
                        help="input port held constant in function, NAME=0 or NAME=1; scan_en=0 unless given")
    parser.add_argument("--no-full-check", action="store_true",
                        help="skip the ABC sweep over every compare point (simulation alone finds differences)")
    parser.add_argument("--rounds", type=int, default=4, help="derivation rounds with SAT counterexamples")
    args = parser.parse_args()

    # The chains are stitched in layout, so the patched netlist has none
    args.ignore_port = args.ignore_port or ["scan_out*"]
    args.tie_input = args.tie_input or ["scan_en=0"]
    try:
        derive(args)
    except DeriveError as error:
        print(f"derive_patch: ERROR {error}", file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
