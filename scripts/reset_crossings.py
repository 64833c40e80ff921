#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate-level netlist.

A register whose asynchronous clear or set can be asserted by a source that is not synchronous to the clock of a
register, clock gate or RAM that it reaches through combinational logic makes a crossing there. Such a source is a
reset port, or a register of another clock reached directly or through reset synchronizers, which pass an
assertion straight through. A crossing passes only if the same source also clears or sets the capturing register
asynchronously, if the capturing register belongs to a synchronizer, or if a waiver with its reason covers it.
A crossing that an open entry covers is a known fault: it is listed and does not fail the check.

The netlist is read in functional mode, with the configured constants carried through the cells' Liberty
functions and every clock pin traced to one clock port. Anything that can't be read or traced fails the check.
"""

import argparse
import os
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r'(\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    lines = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        if match.group(1) is None:
            if match.group(2) is not None:
                tokens.append(("string", match.group(2)))
                lines.append(line)
            elif match.group(3) is not None:
                tokens.append(("punct", match.group(3)))
                lines.append(line)
            elif match.group(4) != "\\":
                tokens.append(("word", match.group(4)))
                lines.append(line)
        line += match.group(0).count("\n")
    return tokens, lines


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read Liberty file {path}: {error.strerror}")
    tokens, lines = liberty_tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def fail(message):
        raise CheckError(f"{path}:{lines[min(index, count - 1)]}: {message}")

    while index < count:
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        if kind == "punct":
            fail(f"unexpected '{value}'")
        name = value
        index += 1
        if index >= count:
            fail("file ends inside a statement")
        kind, value = tokens[index]
        # A simple attribute ends at its semicolon or at the end of its line, because the kit's RAM views
        # leave out some semicolons.
        if (kind, value) == ("punct", ":"):
            line = lines[index]
            index += 1
            values = []
            while (index < count and lines[index] == line
                   and tokens[index] != ("punct", ";") and tokens[index] != ("punct", "}")):
                values.append(tokens[index][1])
                index += 1
            if index < count and tokens[index] == ("punct", ";"):
                index += 1
            if len(values) != 1:
                fail(f"attribute {name} has {len(values)} values")
            stack[-1].attrs[name] = values[0]
        elif (kind, value) == ("punct", "("):
            index += 1
            args = []
            while index < count and tokens[index] != ("punct", ")"):
                if tokens[index] != ("punct", ","):
                    args.append(tokens[index][1])
                index += 1
            index += 1
            if index < count and tokens[index] == ("punct", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            fail(f"statement {name} has neither ':' nor '('")
    if len(stack) != 1:
        raise CheckError(f"{path}: file ends inside a group")
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries


# Boolean functions of the Liberty

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]:.]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"can't read the function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    state = {"index": 0}

    def peek():
        return tokens[state["index"]]

    def take():
        token = tokens[state["index"]]
        state["index"] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in '{text}'")
        elif (kind, value) == ("op", "!"):
            return ("not", primary())
        else:
            raise CheckError(f"can't read the function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == ("op", "^"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                terms.append(exclusive())
            elif kind in ("var", "const") or (kind, value) in (("op", "("), ("op", "!")):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if peek()[0] != "end":
        raise CheckError(f"can't read the function '{text}'")
    return node


def function_inputs(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        function_inputs(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            function_inputs(term, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    if kind == "and":
        return int(all(evaluate(term, values) for term in node[1]))
    if kind == "or":
        return int(any(evaluate(term, values) for term in node[1]))
    result = 0
    for term in node[1]:
        result ^= evaluate(term, values)
    return result


def analyze(node, variables, fixed):
    """Constant value (or None) and the free variables that the value depends on."""
    free = [name for name in variables if name not in fixed]
    if len(free) > 12:
        raise CheckError(f"function with {len(free)} free inputs")
    table = {}
    values = dict(fixed)
    for pattern in range(1 << len(free)):
        for bit, name in enumerate(free):
            values[name] = (pattern >> bit) & 1
        table[pattern] = evaluate(node, values)
    outputs = set(table.values())
    if len(outputs) == 1:
        return outputs.pop(), ()
    live = []
    for bit, name in enumerate(free):
        if any(table[pattern] != table[pattern ^ (1 << bit)] for pattern in table if not pattern >> bit & 1):
            live.append(name)
    return None, tuple(live)


# Cell models

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.clock_pin = None
        self.next_state = None
        self.async_functions = []
        self.state_outputs = []
        self.gate_clock = None
        self.gate_output = None
        self.gate_enables = []
        self.macro_clocks = {}
        self.static_inputs = []
        self.problem = None


def bus_bits(group, types, library_name):
    type_name = group.attrs.get("bus_type")
    if type_name not in types:
        raise CheckError(f"{library_name}: bus {group.args} has no known bus_type")
    bus_type = types[type_name]
    start = int(bus_type.attrs.get("bit_from", "0"))
    stop = int(bus_type.attrs.get("bit_to", "0"))
    step = -1 if start > stop else 1
    return list(range(start, stop + step, step))


def timing_arcs(group, arcs):
    for child in group.groups:
        if child.kind == "timing":
            arcs.append((child.attrs.get("related_pin", ""), child.attrs.get("timing_type", "combinational")))
        else:
            timing_arcs(child, arcs)
    return arcs


def cell_model(cell, types, library_name):
    model = CellModel(cell.args[0])
    pin_groups = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pin_groups[name] = group
        elif group.kind == "bus":
            name = group.args[0]
            bits = bus_bits(group, types, library_name)
            model.buses[name] = bits
            pin_groups[name] = group
        elif group.kind == "bundle":
            model.problem = "bundle pins are not read"
    for name, group in pin_groups.items():
        direction = group.attrs.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            model.problem = f"pin {name} has no direction"
            continue
        bits = [f"{name}[{bit}]" for bit in model.buses[name]] if name in model.buses else [name]
        for bit in bits:
            model.directions[bit] = direction
        if group.attrs.get("clock_gate_clock_pin") == "true":
            model.gate_clock = name
        if group.attrs.get("clock_gate_out_pin") == "true":
            model.gate_output = name
        if group.attrs.get("clock_gate_enable_pin") == "true" or group.attrs.get("clock_gate_test_pin") == "true":
            model.gate_enables.append(name)
        if "function" in group.attrs and direction == "output":
            model.functions[name] = parse_function(group.attrs["function"])
        if "three_state" in group.attrs:
            model.problem = f"three-state output {name} is not read"
    flops = cell.find("ff") + cell.find("latch")
    if cell.attrs.get("clock_gating_integrated_cell"):
        model.kind = "gate"
        if not (model.gate_clock and model.gate_output and model.gate_enables):
            model.problem = "clock gate without clock, enable and output pins"
    elif flops:
        if len(flops) > 1:
            model.problem = "more than one storage group"
            return model
        storage = flops[0]
        model.kind = "flop"
        state = set(storage.args)
        clock_text = storage.attrs.get("clocked_on") or storage.attrs.get("enable")
        data_text = storage.attrs.get("next_state") or storage.attrs.get("data_in")
        if not clock_text or not data_text:
            model.problem = "storage without clock and data"
            return model
        clock_pins = function_inputs(parse_function(clock_text))
        if len(clock_pins) != 1:
            model.problem = f"clock '{clock_text}' is not one pin"
            return model
        model.clock_pin = clock_pins.pop()
        model.next_state = parse_function(data_text)
        for key in ("clear", "preset"):
            if key in storage.attrs:
                model.async_functions.append((key, parse_function(storage.attrs[key])))
        for name, function in list(model.functions.items()):
            if function_inputs(function) & state:
                model.state_outputs.append(name)
                del model.functions[name]
        if not model.state_outputs:
            model.problem = "storage with no output"
    elif cell.find("statetable"):
        model.problem = "state table without storage group"
    else:
        outputs = [pin for pin, direction in model.directions.items() if direction != "input"]
        plain = [pin for pin in outputs if pin.split("[")[0] not in model.functions]
        if plain:
            macro_pins(model, pin_groups)
    return model


def macro_pins(model, pin_groups):
    model.kind = "macro"
    clocks = [name for name, group in pin_groups.items() if group.attrs.get("clock") == "true"]
    for clock in clocks:
        model.macro_clocks[clock] = {"inputs": [], "outputs": []}
    for name, group in pin_groups.items():
        if name in clocks:
            continue
        bits = [f"{name}[{bit}]" for bit in model.buses[name]] if name in model.buses else [name]
        direction = model.directions.get(bits[0])
        arcs = timing_arcs(group, [])
        related = {pin for pin, timing in arcs if pin in clocks
                   and (timing.startswith("setup") or timing.startswith("hold")
                        or timing in ("rising_edge", "falling_edge"))}
        if len(related) > 1:
            model.problem = f"pin {name} is timed against {len(related)} clocks"
            return
        if direction == "input":
            if related:
                model.macro_clocks[related.pop()]["inputs"].extend(bits)
            else:
                model.static_inputs.extend(bits)
        elif direction == "output":
            if not related:
                model.problem = f"output {name} has neither a function nor a clock arc"
                return
            model.macro_clocks[related.pop()]["outputs"].extend(bits)
        else:
            model.problem = f"inout pin {name}"
            return


def read_models(paths):
    models = {}
    for path in paths:
        for library in parse_liberty(path):
            types = {group.args[0]: group for group in library.find("type")}
            for cell in library.find("cell"):
                name = cell.args[0]
                if name not in models:
                    models[name] = cell_model(cell, types, library.args[0] if library.args else path)
    return models


# Netlist reading

NETLIST_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`(?:timescale|default_nettype|celldefine|endcelldefine)\b[^\n]*)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{};:,.=#])", re.S)


def netlist_tokens(text, path):
    tokens = []
    lines = []
    position = 0
    line = 1
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unreadable netlist text")
        chunk = match.group(0)
        position = match.end()
        if match.group(1) is None:
            if match.group(2) is not None:
                tokens.append(("id", match.group(2)))
            elif match.group(3) is not None:
                tokens.append(("id", match.group(3)))
            elif match.group(4) is not None:
                tokens.append(("number", match.group(4)))
            else:
                tokens.append(("punct", match.group(5)))
            lines.append(line)
        line += chunk.count("\n")
    return tokens, lines


def literal_bits(text):
    if "'" not in text:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [(value >> bit) & 1 for bit in reversed(range(width))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").strip().lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"literal {text} with unknown digits")
        value = int(digits)
        width = int(size) if size else 32
        return [(value >> bit) & 1 for bit in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend((value >> bit) & 1 for bit in reversed(range(per_digit)))
    width = int(size) if size else len(bits)
    if len(bits) < width:
        bits = [0] * (width - len(bits)) + bits
    return bits[-width:]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, tokens, lines, path):
        self.tokens = tokens
        self.lines = lines
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", None)

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.fail("file ends inside a statement")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")

    def identifier(self):
        kind, value = self.take()
        if kind != "id":
            self.fail(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek() != ("punct", "["):
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def modules(self):
        modules = []
        while self.peek()[0] != "end":
            if self.peek() != ("id", "module"):
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            modules.append(self.module())
        return modules

    def module(self):
        netlist = Netlist(self.path)
        self.expect("module")
        netlist.top = self.identifier()
        if self.peek() == ("punct", "#"):
            self.fail("parameterized modules are not read")
        if self.peek() == ("punct", "("):
            self.take()
            while self.peek() != ("punct", ")"):
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.declaration(netlist, ansi=True)
                elif token[0] == "id":
                    self.take()
                elif token == ("punct", ","):
                    self.take()
                else:
                    self.fail(f"unexpected '{token[1]}' in the port list")
            self.take()
        self.expect(";")
        while True:
            kind, value = self.peek()
            if (kind, value) == ("id", "endmodule"):
                self.take()
                return netlist
            if value in ("input", "output", "inout"):
                self.declaration(netlist)
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(netlist)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.expect("=")
                    right = self.expression()
                    netlist.assigns.append((left, right, self.lines[self.index - 1]))
                    if self.peek() == ("punct", ","):
                        self.take()
                        continue
                    break
                self.expect(";")
            elif kind == "id":
                self.instance(netlist)
            else:
                self.fail(f"unexpected '{value}'")

    def declaration(self, netlist, ansi=False):
        keyword = self.take()[1]
        if self.peek() == ("id", "wire"):
            self.take()
        span = self.range()
        while True:
            name = self.identifier()
            if span:
                netlist.vectors[name] = span
            if keyword in ("input", "output", "inout"):
                netlist.ports[name] = keyword
            elif keyword in ("supply0", "supply1"):
                netlist.assigns.append(([("net", name, None)], [("const", int(keyword[-1]))], 0))
            if self.peek() == ("punct", "="):
                self.take()
                right = self.expression()
                netlist.assigns.append(([("net", name, None)], right, self.lines[self.index - 1]))
            if self.peek() != ("punct", ","):
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                self.take()
                return
            self.take()
        if not ansi:
            self.expect(";")

    def expression(self):
        kind, value = self.peek()
        if (kind, value) == ("punct", "{"):
            self.take()
            if self.peek()[0] == "number" and self.peek(1) == ("punct", "{"):
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ("punct", ","):
                self.take()
                bits = bits + self.expression()
            self.expect("}")
            return bits
        if kind == "number":
            self.take()
            return [("const", bit) for bit in literal_bits(value)]
        if kind == "id":
            self.take()
            if self.peek() == ("punct", "["):
                self.take()
                high = self.number()
                if self.peek() == ("punct", ":"):
                    self.take()
                    low = self.number()
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [("net", value, bit) for bit in range(high, low + step, step)]
                self.expect("]")
                return [("net", value, high)]
            return [("net", value, None)]
        self.fail(f"unexpected '{value}' in an expression")

    def instance(self, netlist):
        cell = self.identifier()
        if self.peek() == ("punct", "#"):
            self.fail(f"parameters on an instance of {cell}")
        name = self.identifier()
        line = self.lines[self.index - 1]
        if self.peek() == ("punct", "["):
            self.fail(f"instance array {name}")
        self.expect("(")
        connections = {}
        while self.peek() != ("punct", ")"):
            if self.peek() == ("punct", ","):
                self.take()
                continue
            if self.peek() != ("punct", "."):
                self.fail(f"instance {name} connects pins by position")
            self.take()
            pin = self.identifier()
            self.expect("(")
            connections[pin] = [] if self.peek() == ("punct", ")") else self.expression()
            self.expect(")")
        self.take()
        self.expect(";")
        netlist.instances.append((name, cell, connections, line))


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read netlist {path}: {error.strerror}")
    tokens, lines = netlist_tokens(text, path)
    modules = NetlistParser(tokens, lines, path).modules()
    if not modules:
        raise CheckError(f"{path}: no module")
    names = {module.top for module in modules}
    if top:
        chosen = [module for module in modules if module.top == top]
        if not chosen:
            raise CheckError(f"{path}: no module {top}")
        netlist = chosen[0]
    elif len(modules) == 1:
        netlist = modules[0]
    else:
        raise CheckError(f"{path}: {len(modules)} modules, name the top")
    for name, cell, _, line in netlist.instances:
        if cell in names:
            raise CheckError(f"{path}:{line}: {name} instantiates module {cell}; the netlist must be flat")
    return netlist


# Design graph

class Design:
    """Nets as integers, with one driver each and the loads of every cell input."""

    def __init__(self, netlist, models):
        self.names = []
        self.ids = {}
        self.parent = []
        self.models = models
        self.top = netlist.top
        self.path = netlist.path
        self.vectors = netlist.vectors
        self.cells = []
        self.driver = {}
        self.constants = {}
        self.loads = defaultdict(list)
        self.port_nets = {}
        self.build(netlist)

    def bit_name(self, name, bit):
        return name if bit is None else f"{name}[{bit}]"

    def expand(self, reference):
        if reference[0] == "const":
            return [reference]
        _, name, bit = reference
        if bit is None and name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [("net", name, index) for index in range(msb, lsb + step, step)]
        return [reference]

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.names)
            self.names.append(name)
            self.parent.append(len(self.parent))
        return self.ids[name]

    def root(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def bits(self, expression):
        result = []
        for reference in expression:
            for item in self.expand(reference):
                if item[0] == "const":
                    result.append(("const", item[1]))
                else:
                    result.append(("net", self.net(self.bit_name(item[1], item[2]))))
        return result

    def build(self, netlist):
        for name, direction in netlist.ports.items():
            for item in self.expand(("net", name, None)):
                net = self.net(self.bit_name(item[1], item[2]))
                self.port_nets[self.names[net]] = (net, direction)
        tied = []
        for left, right, line in netlist.assigns:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{self.path}:{line}: assignment of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target[0] != "net":
                    raise CheckError(f"{self.path}:{line}: assignment to a constant")
                if source[0] == "const":
                    tied.append((target[1], source[1], line))
                else:
                    a, b = self.root(target[1]), self.root(source[1])
                    if a != b:
                        self.parent[a] = b
        for net, value, line in tied:
            if value == "x":
                raise CheckError(f"{self.path}:{line}: net {self.names[net]} is assigned x or z")
            self.set_driver(self.root(net), ("const", value), line)
        for name, (net, direction) in self.port_nets.items():
            if direction == "input":
                self.set_driver(self.root(net), ("port", name), 0)
            elif direction == "inout":
                raise CheckError(f"inout port {name} is not read")
        missing = sorted({cell for _, cell, _, _ in netlist.instances if cell not in self.models})
        if missing:
            raise CheckError(f"cells with no Liberty model: {', '.join(missing[:10])}"
                             + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
        for name, cell, connections, line in netlist.instances:
            model = self.models[cell]
            if model.problem:
                raise CheckError(f"{name} ({cell}): {model.problem}")
            pins = {}
            for pin, expression in connections.items():
                bits = self.bits(expression)
                if pin in model.buses:
                    indices = model.buses[pin]
                    if len(bits) != len(indices):
                        raise CheckError(f"{self.path}:{line}: {name}.{pin} takes {len(indices)} bits, given {len(bits)}")
                    pairs = zip([f"{pin}[{index}]" for index in indices], bits)
                elif pin in model.directions:
                    if len(bits) > 1:
                        raise CheckError(f"{self.path}:{line}: {name}.{pin} given {len(bits)} bits")
                    pairs = zip([pin], bits)
                else:
                    raise CheckError(f"{self.path}:{line}: {cell} has no pin {pin}")
                for pin_bit, bit in pairs:
                    if bit[0] == "const":
                        if bit[1] == "x":
                            raise CheckError(f"{self.path}:{line}: {name}.{pin_bit} is tied to x or z")
                        pins[pin_bit] = ("const", bit[1])
                    else:
                        pins[pin_bit] = ("net", self.root(bit[1]))
            index = len(self.cells)
            self.cells.append((name, cell, pins))
            for pin_bit, direction in model.directions.items():
                connection = pins.get(pin_bit)
                if direction == "output":
                    if connection and connection[0] == "net":
                        self.set_driver(connection[1], ("pin", index, pin_bit), line)
                elif direction == "input":
                    if connection is None:
                        raise CheckError(f"{self.path}:{line}: input {pin_bit} of {name} ({cell}) is not connected")
                    if connection[0] == "net":
                        self.loads[connection[1]].append((index, pin_bit))
                else:
                    raise CheckError(f"{self.path}:{line}: inout pin {pin_bit} of {name} ({cell})")
        for net, users in self.loads.items():
            if net not in self.driver:
                index, pin = users[0]
                raise CheckError(f"net {self.names[net]} has no driver (input {pin} of {self.cells[index][0]})")

    def set_driver(self, net, driver, line):
        if net in self.driver:
            raise CheckError(f"{self.path}:{line}: net {self.names[net]} has more than one driver")
        self.driver[net] = driver
        if driver[0] == "const":
            self.constants[net] = driver[1]

    def pin_value(self, index, pin):
        connection = self.cells[index][2][pin]
        if connection[0] == "const":
            return connection[1]
        return self.constants.get(connection[1])

    def input_values(self, index, pins):
        return {pin: self.pin_value(index, pin) for pin in pins if self.pin_value(index, pin) is not None}


# RTL hierarchy, for the synchronizer wrappers

def read_file_list(path):
    base = os.path.dirname(path)
    files = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read file list {path}: {error.strerror}")
    for line in lines:
        line = re.sub(r"//.*$|#.*$", "", line).strip()
        if not line or line.startswith("+"):
            continue
        local = os.path.join(base, line)
        files.append(local if os.path.exists(local) else line)
    return files


def preprocess(text, defines, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    output = []
    active = [True]
    taken = []
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        directive = re.match(r"`(ifdef|ifndef|elsif|else|endif|define|undef)\b\s*(\w*)", stripped)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef"):
                condition = (name in defines) == (word == "ifdef")
                active.append(active[-1] and condition)
                taken.append(condition)
            elif word == "elsif":
                if len(active) < 2:
                    raise CheckError(f"{path}:{number}: `elsif without `ifdef")
                condition = not taken[-1] and name in defines
                active[-1] = active[-2] and condition
                taken[-1] = taken[-1] or condition
            elif word == "else":
                if len(active) < 2:
                    raise CheckError(f"{path}:{number}: `else without `ifdef")
                active[-1] = active[-2] and not taken[-1]
                taken[-1] = True
            elif word == "endif":
                if len(active) < 2:
                    raise CheckError(f"{path}:{number}: `endif without `ifdef")
                active.pop()
                taken.pop()
            elif word == "define" and active[-1]:
                defines.add(name)
            elif word == "undef" and active[-1]:
                defines.discard(name)
            output.append("")
        elif stripped.startswith("`") and re.match(r"`(timescale|default_nettype|resetall|include)\b", stripped):
            if stripped.startswith("`include"):
                raise CheckError(f"{path}:{number}: `include is not read")
            output.append("")
        else:
            output.append(line if active[-1] else "")
    if len(active) != 1:
        raise CheckError(f"{path}: unterminated `ifdef")
    return "\n".join(output)


def skip_parentheses(text, position):
    depth = 0
    while position < len(text):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    return -1


def generate_scopes(body):
    """Generate block labels that enclose each position, from begin and end."""
    events = []
    stack = []
    for match in re.finditer(r"\b(begin|end)\b(\s*:\s*(\w+))?", body):
        if match.group(1) == "begin":
            before = body[:match.start()].rstrip()
            loop = False
            if before.endswith(")"):
                depth = 0
                for position in range(len(before) - 1, -1, -1):
                    if before[position] == ")":
                        depth += 1
                    elif before[position] == "(":
                        depth -= 1
                        if depth == 0:
                            loop = re.search(r"\bfor\s*$", before[:position]) is not None
                            break
            stack.append((match.group(3), loop))
        elif stack:
            stack.pop()
        events.append((match.end(), list(stack)))
    return events


def scope_at(events, position):
    scope = []
    for end, stack in events:
        if end > position:
            break
        scope = stack
    return scope


def rtl_instances(files, defines):
    modules = {}
    for path in files:
        try:
            with open(path) as handle:
                text = preprocess(handle.read(), set(defines), path)
        except OSError as error:
            raise CheckError(f"can't read RTL file {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = (match.group(2), path)
    children = {}
    for name, (body, path) in modules.items():
        events = generate_scopes(body)
        found = []
        for match in re.finditer(r"\b(\w+)\s*", body):
            child = match.group(1)
            if child not in modules:
                continue
            position = match.end()
            if body.startswith("#", position):
                position = skip_parentheses(body, body.index("(", position))
                if position < 0:
                    raise CheckError(f"{path}: unbalanced parameters of {child} in {name}")
            instance = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[position:])
            if not instance:
                continue
            if instance.group(2):
                raise CheckError(f"{path}: instance array {instance.group(1)} of {child} in {name}")
            scope = scope_at(events, match.start())
            prefix = ""
            for label, loop in scope:
                if not label:
                    raise CheckError(f"{path}: unnamed block around {instance.group(1)} in {name}")
                prefix += f"{label}[*]." if loop else f"{label}."
            found.append((child, prefix + instance.group(1)))
        children[name] = found
    return modules, children


def wrapper_paths(files, defines, top, wrappers):
    modules, children = rtl_instances(files, defines)
    if top not in modules:
        raise CheckError(f"the RTL defines no module {top}")
    paths = []
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for child, name in children[module]:
            full = path + name
            if child in wrappers:
                paths.append((full, child))
            else:
                stack.append((child, full + "."))
    for wrapper in wrappers:
        if wrapper not in modules:
            raise CheckError(f"the RTL defines no synchronizer module {wrapper}")
    return paths


def pattern_regex(pattern):
    """Names match a pattern whole. '*' stands for any text and a comma separates alternatives."""
    alternatives = ["".join(".*" if char == "*" else re.escape(char) for char in part)
                    for part in pattern.split(",")]
    return re.compile("(?:" + "|".join(alternatives) + r")\Z")


# Configuration

class Entry:
    def __init__(self, kind, fields, reason, line):
        self.kind = kind
        self.fields = fields
        self.reason = reason
        self.line = line
        self.patterns = {key: pattern_regex(value) for key, value in fields.items() if key != "clock"}
        self.used = 0

    def matches(self, source, capture, origin, clock):
        if "clock" in self.fields and self.fields["clock"] != clock:
            return False
        return (self.patterns["source"].match(source) and self.patterns["capture"].match(capture)
                and self.patterns["origin"].match(origin)) is not None

    def text(self):
        return " ".join(f"{key}={value}" for key, value in self.fields.items())


class Config:
    def __init__(self, path):
        self.clocks = []
        self.constants = {}
        self.synchronizers = {}
        self.reset_synchronizers = {}
        self.entries = []
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"can't read configuration {path}: {error.strerror}")
        entries = []
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if line[0].isspace():
                if not entries:
                    raise CheckError(f"{path}:{number}: reason text before any entry")
                entries[-1][2].append(line.strip())
            else:
                entries.append((number, line.split(), []))
        for number, words, reason in entries:
            keyword = words[0]
            text = " ".join(reason)
            if keyword != "clock" and not text:
                raise CheckError(f"{path}:{number}: {keyword} entry without a reason")
            if keyword == "clock" and len(words) == 2:
                self.clocks.append(words[1])
            elif keyword == "constant" and len(words) == 3 and words[2] in ("0", "1"):
                self.constants[words[1]] = int(words[2])
            elif keyword == "synchronizer" and len(words) == 2:
                self.synchronizers[words[1]] = text
            elif keyword == "reset_synchronizer" and len(words) == 2:
                self.reset_synchronizers[words[1]] = text
                self.synchronizers[words[1]] = text
            elif keyword in ("waive", "open"):
                fields = {}
                for word in words[1:]:
                    key, _, value = word.partition("=")
                    if key not in ("source", "capture", "origin", "clock") or not value or key in fields:
                        raise CheckError(f"{path}:{number}: bad {keyword} field '{word}'")
                    fields[key] = value
                if not {"source", "capture", "origin"} <= set(fields):
                    raise CheckError(f"{path}:{number}: a {keyword} entry names source, capture and origin")
                self.entries.append(Entry(keyword, fields, text, number))
            else:
                raise CheckError(f"{path}:{number}: can't read '{' '.join(words)}'")
        if not self.clocks:
            raise CheckError(f"{path}: no clock")


# Analysis

def register_name(instance):
    return instance.split("$", 1)[0]


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Element:
    __slots__ = ("name", "kind", "clock_net", "data_nets", "async_nets", "outputs", "domain", "wrapper", "origins")

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.clock_net = None
        self.data_nets = []
        self.async_nets = []
        self.outputs = []
        self.domain = None
        self.wrapper = None
        self.origins = frozenset()


class Check:
    def __init__(self, design, config, wrappers):
        self.design = design
        self.config = config
        self.wrappers = [(path, module, pattern_regex(path + ".*")) for path, module in wrappers]
        self.errors = []
        self.live_cache = {}
        self.elements = []
        self.output_element = {}
        self.gate_outputs = {}
        self.never_clocked = []

    def error(self, message):
        self.errors.append(message)

    # constants

    def propagate(self):
        design = self.design
        for name, value in self.config.constants.items():
            if name not in design.port_nets:
                raise CheckError(f"constant {name} names no port of {design.top}")
            net, direction = design.port_nets[name]
            if direction != "input":
                raise CheckError(f"constant {name} is not an input port")
            design.constants[design.root(net)] = value
        pending = [index for index, (_, cell, _) in enumerate(design.cells)
                   if design.models[cell].kind == "comb"]
        queued = set(pending)
        while pending:
            index = pending.pop()
            queued.discard(index)
            _, cell, pins = design.cells[index]
            model = design.models[cell]
            for output, function in model.functions.items():
                connection = pins.get(output)
                if not connection or connection[0] != "net" or connection[1] in design.constants:
                    continue
                value, _ = self.live(index, output)
                if value is not None:
                    design.constants[connection[1]] = value
                    for user, _ in design.loads.get(connection[1], []):
                        if user not in queued and design.models[design.cells[user][1]].kind == "comb":
                            queued.add(user)
                            pending.append(user)

    def live(self, index, output, function=None):
        design = self.design
        _, cell, pins = design.cells[index]
        model = design.models[cell]
        function = model.functions[output] if function is None else function
        inputs = sorted(function_inputs(function))
        fixed = tuple(sorted(design.input_values(index, inputs).items()))
        key = (cell, output, id(function), fixed)
        if key not in self.live_cache:
            self.live_cache[key] = analyze(function, inputs, dict(fixed))
        return self.live_cache[key]

    def live_nets(self, index, output):
        _, live = self.live(index, output)
        pins = self.design.cells[index][2]
        return [pins[pin][1] for pin in live if pins[pin][0] == "net"]

    # sequential elements

    def collect(self):
        design = self.design
        for index, (instance, cell, pins) in enumerate(design.cells):
            model = design.models[cell]
            name = register_name(instance)
            if model.kind == "flop":
                element = Element(name, "flop")
                element.clock_net = self.pin_net(index, model.clock_pin)
                _, live = self.live(index, None, model.next_state)
                element.data_nets = [pins[pin][1] for pin in live if pins[pin][0] == "net"]
                for key, function in model.async_functions:
                    value, live = self.live(index, None, function)
                    if value == 1:
                        self.error(f"{name}: {key} is always asserted in functional mode")
                    element.async_nets += [pins[pin][1] for pin in live if pins[pin][0] == "net"]
                for pin in model.state_outputs:
                    if pins.get(pin, ("const",))[0] == "net":
                        element.outputs.append(pins[pin][1])
                self.add(element)
            elif model.kind == "gate":
                element = Element(name, "clock gate")
                element.clock_net = self.pin_net(index, model.gate_clock)
                for pin in model.gate_enables:
                    if design.pin_value(index, pin) is None:
                        element.data_nets.append(pins[pin][1])
                self.add(element)
                if pins.get(model.gate_output, ("const",))[0] == "net":
                    self.gate_outputs[pins[model.gate_output][1]] = index
            elif model.kind == "macro":
                for pin in model.static_inputs:
                    if design.pin_value(index, pin) is None:
                        self.error(f"{name}: input {pin} has no clock and is not constant in functional mode")
                for clock, groups in model.macro_clocks.items():
                    element = Element(f"{name}/{clock}", "memory")
                    element.clock_net = self.pin_net(index, clock)
                    element.data_nets = [pins[pin][1] for pin in groups["inputs"] if pins[pin][0] == "net"]
                    element.outputs = [pins[pin][1] for pin in groups["outputs"]
                                       if pins.get(pin, ("const",))[0] == "net"]
                    self.add(element)

    def pin_net(self, index, pin):
        connection = self.design.cells[index][2][pin]
        return connection[1] if connection[0] == "net" else ("const", connection[1])

    def add(self, element):
        for path, module, pattern in self.wrappers:
            if pattern.match(element.name):
                element.wrapper = (path, module)
        self.elements.append(element)
        for net in element.outputs:
            self.output_element[net] = element

    # clocks

    def trace_clocks(self):
        memo = {}
        for element in self.elements:
            if isinstance(element.clock_net, tuple):
                self.never_clocked.append(element)
                continue
            roots, problems = self.clock_roots(element.clock_net, memo)
            for problem in sorted(problems):
                self.error(f"{element.name}: clock pin {problem}")
            if problems:
                continue
            if not roots:
                self.never_clocked.append(element)
            elif len(roots) > 1:
                self.error(f"{element.name}: clock pin reaches {', '.join(sorted(roots))} in functional mode")
            else:
                element.domain = next(iter(roots))

    def clock_roots(self, start, memo):
        design = self.design
        order = []
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in memo:
                continue
            seen.add(net)
            order.append(net)
            for source in self.clock_inputs(net):
                stack.append(source)
        for net in reversed(order):
            roots, problems = set(), set()
            driver = design.driver.get(net)
            if net in design.constants:
                pass
            elif driver is None:
                problems.add(f"reaches net {design.names[net]}, which has no driver")
            elif driver[0] == "port":
                if driver[1] in self.config.clocks:
                    roots.add(driver[1])
                else:
                    problems.add(f"reaches port {driver[1]}, which is not a functional clock")
            elif net in self.output_element:
                problems.add(f"reaches the output of {self.output_element[net].name}")
            else:
                for source in self.clock_inputs(net):
                    if source in memo:
                        roots |= memo[source][0]
                        problems |= memo[source][1]
                    else:
                        problems.add(f"reaches a combinational loop at {design.names[source]}")
            memo[net] = (frozenset(roots), frozenset(problems))
        return memo[start]

    def clock_inputs(self, net):
        design = self.design
        if net in design.constants:
            return []
        driver = design.driver.get(net)
        if not driver or driver[0] != "pin" or net in self.output_element:
            return []
        index, pin = driver[1], driver[2]
        model = design.models[design.cells[index][1]]
        if net in self.gate_outputs:
            clock = self.pin_net(index, model.gate_clock)
            return [] if isinstance(clock, tuple) else [clock]
        if pin in model.functions:
            return self.live_nets(index, pin)
        return []

    # asynchronous origins

    def trace_origins(self):
        memo = {}
        state = {}
        for element in self.elements:
            self.element_origins(element, memo, state)

    def element_origins(self, element, memo, state):
        if state.get(id(element)) == "done":
            return element.origins
        if state.get(id(element)) == "open":
            return frozenset()
        state[id(element)] = "open"
        origins = set()
        for net in element.async_nets:
            origins |= self.net_origins(net, memo, state, element)
        element.origins = frozenset(origins)
        state[id(element)] = "done"
        return element.origins

    def net_origins(self, net, memo, state, owner):
        design = self.design
        if net in memo:
            return memo[net]
        if net in design.constants:
            result = frozenset()
        else:
            driver = design.driver.get(net)
            if driver is None:
                self.error(f"{owner.name}: asynchronous pin reaches net {design.names[net]}, which has no driver")
                result = frozenset()
            elif driver[0] == "port":
                result = frozenset([("port", driver[1])])
            elif net in self.output_element:
                source = self.output_element[net]
                inner = self.element_origins(source, memo, state)
                # A reset synchronizer only releases on its clock, so its assertion is its input's.
                if source.wrapper and source.wrapper[1] in self.config.reset_synchronizers:
                    result = inner
                else:
                    result = inner | {("register", source.name)}
            elif net in self.gate_outputs:
                self.error(f"{owner.name}: asynchronous pin reaches a gated clock")
                result = frozenset()
            else:
                memo[net] = frozenset()
                result = set()
                for source in self.clock_inputs(net):
                    result |= self.net_origins(source, memo, state, owner)
                result = frozenset(result)
        memo[net] = result
        return result

    # data paths

    def cone_classes(self, start, memo, classes):
        design = self.design
        stack = [(start, False)]
        while stack:
            net, ready = stack.pop()
            if net in memo and memo[net] is not None:
                continue
            if ready:
                found = set()
                for source in self.data_inputs(net):
                    if memo.get(source) is None:
                        raise CheckError(f"combinational loop through net {design.names[source]}")
                    found |= memo[source]
                memo[net] = frozenset(found)
                continue
            if net in memo:
                raise CheckError(f"combinational loop through net {design.names[net]}")
            element = self.output_element.get(net)
            if element is not None:
                memo[net] = frozenset([classes[element.origins]]) if element.origins else frozenset()
                continue
            if net not in design.driver and net not in design.constants:
                raise CheckError(f"net {design.names[net]} has no driver")
            memo[net] = None
            stack.append((net, True))
            for source in self.data_inputs(net):
                if source not in memo:
                    stack.append((source, False))
        return memo[start]

    def data_inputs(self, net):
        design = self.design
        if net in design.constants or net in self.output_element or net in self.gate_outputs:
            return []
        driver = design.driver.get(net)
        if not driver or driver[0] != "pin":
            return []
        return self.live_nets(driver[1], driver[2])

    def cone_sources(self, starts, wanted):
        found = set()
        seen = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            element = self.output_element.get(net)
            if element is not None:
                if element.origins in wanted:
                    found.add(element)
                continue
            stack.extend(self.data_inputs(net))
        return found

    def offending(self, origins, capture):
        result = set()
        for origin in origins:
            if origin in capture.origins:
                continue
            # A register of the capture's own clock asserts in step with it, so static timing covers it.
            if origin[0] == "register":
                domain = self.by_name[origin[1]].domain
                if domain is not None and domain == capture.domain:
                    continue
            result.add(origin)
        return result

    def origin_text(self, origin):
        if origin[0] == "port":
            return origin[1]
        return f"{origin[1]}@{self.by_name[origin[1]].domain or 'unclocked'}"

    def run(self):
        self.propagate()
        self.collect()
        self.by_name = {element.name: element for element in self.elements}
        self.trace_clocks()
        self.trace_origins()
        classes = {}
        for element in self.elements:
            if element.origins and element.origins not in classes:
                classes[element.origins] = len(classes)
        class_origins = {number: origins for origins, number in classes.items()}
        memo = {}
        hits = []
        exempt = 0
        for capture in self.elements:
            if capture.domain is None:
                continue
            reaching = set()
            for net in capture.data_nets:
                reaching |= self.cone_classes(net, memo, classes)
            wanted = {class_origins[number] for number in reaching
                      if self.offending(class_origins[number], capture)}
            if not wanted:
                continue
            if capture.wrapper:
                exempt += 1
                continue
            for source in sorted(self.cone_sources(capture.data_nets, wanted), key=lambda item: item.name):
                hits.append((source, capture, self.offending(source.origins, capture)))
        return hits, exempt


# Report

def describe(check, element, name=None):
    origins = ", ".join(sorted(check.origin_text(origin) for origin in element.origins)) or "none"
    return f"{name or element.name} [{element.kind}, clock {element.domain or 'none'}, asynchronous: {origins}]"


def crossing_lines(check, paths_found, label="CROSSING", listed=None):
    groups = defaultdict(list)
    for source, capture, origins in paths_found:
        names = tuple(sorted(check.origin_text(origin) for origin in origins))
        groups[(register_group(capture.name), names)].append((source, capture))
    lines = []
    for (capture_group, names), paths in sorted(groups.items()):
        captures = {capture.name for _, capture in paths}
        sources = {}
        for source, _ in paths:
            sources.setdefault(register_group(source.name), source)
        capture = paths[0][1]
        lines.append(f"{label} into {capture_group} ({len(captures)} register(s)), asserted by "
                     f"{', '.join(names)}: {len(paths)} path(s)")
        lines.append(f"  capture {describe(check, capture, capture_group)}")
        for group, source in sorted(sources.items()):
            lines.append(f"  source  {describe(check, source, group)}")
        lines.append(f"  rule    {', '.join(names)} {'is' if len(names) == 1 else 'are'} not synchronous to "
                     f"{capture.domain} and {'does' if len(names) == 1 else 'do'} not reset the capture")
        if listed is not None:
            entries = sorted({line for source, capture in paths for line in listed[(source.name, capture.name)]})
            lines.append(f"  listed  at line {', '.join(str(line) for line in entries)} of the configuration")
    return lines, len(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--rtl", required=True, help="file list (.f) or source of the synchronizer hierarchy")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--report")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        config = Config(args.config)
        models = read_models(args.liberty)
        netlist = read_netlist(args.netlist, args.top)
        design = Design(netlist, models)
        files = read_file_list(args.rtl) if args.rtl.endswith(".f") else [args.rtl]
        defines = {define.split("=", 1)[0] for define in args.define}
        wrappers = wrapper_paths(files, defines, design.top, set(config.synchronizers))
        check = Check(design, config, wrappers)
        hits, exempt = check.run()
    except CheckError as error:
        print(f"ERROR {error}")
        print("reset crossings: FAIL (the check could not run)")
        return 1

    for path, module in wrappers:
        if not any(element.wrapper == (path, module) for element in check.elements):
            check.error(f"synchronizer {path} ({module}) has no register in the netlist")

    # The first entry that matches an origin takes it. A path is open if an open entry takes any of its
    # origins and waivers take the rest.
    unwaived = []
    listed = []
    listed_at = defaultdict(set)
    waived = 0
    for source, capture, origins in hits:
        remaining = set()
        open_origins = set()
        for origin in origins:
            entry = next((entry for entry in config.entries
                          if entry.matches(source.name, capture.name, origin[1], capture.domain)), None)
            if entry is None:
                remaining.add(origin)
                continue
            entry.used += 1
            if entry.kind == "open":
                open_origins.add(origin)
                listed_at[(source.name, capture.name)].add(entry.line)
        if remaining:
            unwaived.append((source, capture, remaining))
        elif open_origins:
            listed.append((source, capture, open_origins))
        else:
            waived += 1
    stale = [entry for entry in config.entries if not entry.used]

    lines, group_count = crossing_lines(check, unwaived)
    open_lines, open_groups = crossing_lines(check, listed, "OPEN", listed_at)
    lines += open_lines
    for entry in stale:
        kind = "waiver" if entry.kind == "waive" else "open entry"
        lines.append(f"STALE {kind} at line {entry.line} ({entry.text()}) matches no crossing")
    for message in check.errors:
        lines.append(f"ERROR {message}")

    counts = defaultdict(int)
    for element in check.elements:
        counts[element.kind] += 1
    summary = (f"reset crossings: {len(unwaived)} unwaived path(s) in {group_count} group(s), "
               f"{waived} waived, {len(listed)} open (listed, not mended) in {open_groups} group(s), "
               f"{exempt} synchronizer input(s) exempt, "
               f"{len(stale)} stale {'entry' if len(stale) == 1 else 'entries'}, "
               f"{len(check.errors)} error(s); "
               + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
               + f", {len(check.never_clocked)} never clocked")
    failed = bool(unwaived or stale or check.errors)
    verdict = "reset crossings: FAIL" if failed else "reset crossings: PASS"

    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"netlist {args.netlist}\nconfiguration {args.config}\n\n")
            for source, capture, origins in unwaived:
                names = ", ".join(sorted(check.origin_text(origin) for origin in origins))
                handle.write(f"{source.name} -> {capture.name} ({names})\n")
                handle.write(f"  source  {describe(check, source)}\n")
                handle.write(f"  capture {describe(check, capture)}\n")
            handle.write("\nOpen, listed and not mended\n")
            for source, capture, origins in listed:
                names = ", ".join(sorted(check.origin_text(origin) for origin in origins))
                lines_at = ", ".join(str(line) for line in sorted(listed_at[(source.name, capture.name)]))
                handle.write(f"{source.name} -> {capture.name} ({names}), line {lines_at}\n")
            handle.write("\nNever clocked in functional mode\n")
            for element in check.never_clocked:
                handle.write(f"{element.name}\n")
            handle.write("\nWaivers and open entries\n")
            for entry in config.entries:
                handle.write(f"line {entry.line}: {entry.kind} {entry.text()}: {entry.used} crossing origin(s)\n"
                             f"  {entry.reason}\n")
            handle.write("\n" + "\n".join(lines) + "\n" + summary + "\n" + verdict + "\n")

    for line in lines:
        print(line)
    print(summary)
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
