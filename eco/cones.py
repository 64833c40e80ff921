#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, from the 1.0 and the patched synthesized netlists.

An endpoint (a register input other than its clock, an output port, a macro or clock-gate input) has
changed when its function of the boundary signals (register and macro outputs, input ports) differs
between the two netlists. Random simulation finds most differences, and z3 checks every endpoint that
simulation leaves equal, within a conflict budget. The cones of changed and new endpoints are written as a
Tcl file for the insertion stage, with every boundary signal named by the pin that drives it.

A cone stops at an internal net of the patched netlist that equals a net of the 1.0 database's own netlist
(BASE.v, the final netlist): the two have the same simulation signature and z3 proves them equal within the
budget. The insertion stage then connects to the 1.0 cell that drives that net, so only the logic that
differs is added and the unchanged logic keeps the place and size that the full flow gave it.

usage: cones.py OLD.v NEW.v LIBERTY... --base BASE.v --tcl OUT.tcl --report OUT.txt
"""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 512
SEED = 7
SOLVERS = 4
CONFLICTS = 5000


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0], value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        tok = tokens(open(path).read())
        pos = 0
        widths = {}

        def name_at(i):
            name = tok[i]
            if name.startswith("\\"):
                name = name[1:]
            i += 1
            if i < len(tok) and tok[i] == "[" and tok[i + 2] == "]":
                name = f"{name}[{tok[i + 1]}]"
                i += 3
            return name, i

        def expression(i):
            # a net, a bit, a constant or a concatenation, as a list of bits, MSB first
            if tok[i] == "{":
                bits = []
                i += 1
                while tok[i] != "}":
                    part, i = expression(i)
                    bits += part
                    if tok[i] == ",":
                        i += 1
                return bits, i + 1
            if "'" in tok[i]:
                return constant_bits(tok[i]), i + 1
            name, i = name_at(i)
            if name in widths and "[" not in name:
                msb, lsb = widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], i
            return [name], i

        while pos < len(tok):
            word = tok[pos]
            if word in ("module",):
                while tok[pos] != ";":
                    pos += 1
                pos += 1
            elif word in ("input", "output", "wire"):
                pos += 1
                span = None
                if tok[pos] == "[":
                    span = (int(tok[pos + 1]), int(tok[pos + 3]))
                    pos += 5
                while tok[pos] != ";":
                    if tok[pos] != ",":
                        name = tok[pos][1:] if tok[pos].startswith("\\") else tok[pos]
                        if span:
                            widths[name] = span
                            step = -1 if span[0] >= span[1] else 1
                            bits = [f"{name}[{b}]" for b in range(span[0], span[1] + step, step)]
                        else:
                            bits = [name]
                        if word == "input":
                            self.inputs += bits
                        elif word == "output":
                            self.outputs += bits
                    pos += 1
                pos += 1
            elif word == "assign":
                left, pos = expression(pos + 1)
                assert tok[pos] == "="
                right, pos = expression(pos + 1)
                assert tok[pos] == ";"
                pos += 1
                for a, b in zip(left, right):
                    self.aliases[a] = b
            elif word == "endmodule":
                pos += 1
            else:
                master = word
                name, pos = name_at(pos + 1)
                assert tok[pos] == "(", (master, name, tok[pos:pos + 5])
                pos += 1
                pins = {}
                while tok[pos] != ")":
                    assert tok[pos] == "." and tok[pos + 2] == "(", tok[pos:pos + 4]
                    pin = tok[pos + 1]
                    pos += 3
                    if tok[pos] == ")":
                        bits = []
                    else:
                        bits, pos = expression(pos)
                    assert tok[pos] == ")"
                    pos += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if tok[pos] == ",":
                        pos += 1
                assert tok[pos + 1] == ";"
                pos += 2
                self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Liberty functions and pin directions

class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self.block(text, match.end() - 1)
            info = {"inputs": [], "outputs": {}, "sequential": False, "clocks": set(), "gate": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                info["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                info["gate"] = True
            for clock in re.findall(r"clocked_on\s*:\s*\"([^\"]+)\"", body):
                info["clocks"].update(re.findall(r"[A-Za-z_]\w*", clock))
            for clock in re.findall(r"clock\s*:\s*true", body):
                pass
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = self.block(body, pin_match.end() - 1)
                pin_name = pin_match.group(1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    info["inputs"].append(pin_name)
                    if re.search(r"\bclock\s*:\s*true", pin_body) or re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body):
                        info["clocks"].add(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    info["outputs"][pin_name] = function.group(1) if function else None
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = self.block(body, bus_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                if direction:
                    kind = "inputs" if direction.group(1) == "input" else "outputs"
                    info.setdefault("buses", []).append((bus_match.group(1), kind))
            self.cells[name] = info

    @staticmethod
    def block(text, open_brace):
        depth = 0
        for i in range(open_brace, len(text)):
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
                if depth == 0:
                    return text[open_brace + 1:i]
        raise ValueError("unbalanced liberty group")

    def kind(self, master):
        if master not in self.cells:
            raise SystemExit(f"cones: cell {master} is not in the libraries")
        info = self.cells[master]
        if info["gate"]:
            return "gate"
        if info["sequential"]:
            return "register"
        if all(function is not None for function in info["outputs"].values()) and info["outputs"]:
            return "logic"
        return "macro"

    def output_pins(self, master, pins):
        info = self.cells[master]
        outputs = set(info["outputs"])
        for bus, kind in info.get("buses", []):
            if kind == "outputs":
                outputs.update(pin for pin in pins if pin.startswith(bus + "["))
        return outputs


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return expression


def smt_function(function):
    # Liberty expression to an SMT-LIB term over pin names, by a small precedence parser
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(not {primary()})"
        if item == "(":
            value = xor_level()
            take()
            return value
        if item == "0":
            return "false"
        if item == "1":
            return "true"
        return "{" + item + "}"

    def and_level():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def or_level():
        terms = [and_level()]
        while peek() == "+":
            take()
            terms.append(and_level())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def xor_level():
        terms = [or_level()]
        while peek() == "^":
            take()
            terms.append(or_level())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    return xor_level()


# Graph of one netlist

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.boundary = {}
        self.endpoints = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            kind = library.kind(master)
            outputs = library.output_pins(master, pins)
            clocks = library.cells[master]["clocks"]
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                    if kind != "logic":
                        self.boundary[net] = (self.key(name), pin)
                else:
                    self.loads[net].append((name, pin))
                    if kind != "logic" and pin not in clocks:
                        self.endpoints[(self.key(name), pin)] = net
        for port in netlist.inputs:
            self.boundary[port] = ("port", port)
        for port in netlist.outputs:
            self.endpoints[("port", port)] = netlist.resolve(port)

    @staticmethod
    def key(name):
        # Registers keep their names, but the cell-type suffix can follow the RTL's coding.
        return re.sub(r"\$_[A-Z_]+_$", "", name)

    def cone(self, net, cells, stops=()):
        stack = [net]
        while stack:
            net = self.netlist.resolve(stack.pop())
            if net.startswith("1'b") or net in self.boundary or net not in self.driver or net in stops:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.netlist.cells[name]
            outputs = self.library.output_pins(master, pins)
            stack += [pin_net for pin, pin_net in pins.items() if pin not in outputs]
        return cells

    def order(self, cells, stops=()):
        # logic cells of a cone, drivers first
        placed = set()
        result = []
        for start in sorted(cells):
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in placed:
                    continue
                if expanded:
                    placed.add(name)
                    result.append(name)
                    continue
                stack.append((name, True))
                master, pins = self.netlist.cells[name]
                outputs = self.library.output_pins(master, pins)
                for pin, net in pins.items():
                    if pin in outputs:
                        continue
                    net = self.netlist.resolve(net)
                    if net in self.driver and net not in self.boundary and self.driver[net][0] in cells \
                            and net not in stops:
                        stack.append((self.driver[net][0], False))
        return result


def simulate(design, values, mask):
    cache = {}

    def value(net):
        net = design.netlist.resolve(net)
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if net in cache:
            return cache[net]
        if net in design.boundary:
            result = values(design.boundary[net])
        elif net in design.driver:
            result = None
        else:
            result = values(("undriven", net))
        if result is not None:
            cache[net] = result
        return result

    functions = {}

    def evaluate(net):
        # iterative, so that deep logic does not exhaust the stack
        stack = [net]
        while stack:
            current = design.netlist.resolve(stack[-1])
            if value(current) is not None:
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.netlist.cells[name]
            inputs = {p: design.netlist.resolve(n) for p, n in pins.items() if p in design.library.cells[master]["inputs"]}
            missing = [n for n in inputs.values() if value(n) is None]
            if missing:
                stack += missing
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile(python_function(design.library.cells[master]["outputs"][pin]), key[0], "eval")
            scope = {p: value(n) for p, n in inputs.items()}
            scope["ZERO"] = 0
            scope["ONE"] = mask
            cache[current] = eval(functions[key], {}, scope) & mask
            stack.pop()
        return value(net)

    return evaluate


def smt_terms(design, prefix, nets, out, declared):
    # define-fun for every logic net in the cones of nets, boundary signals as shared constants
    defined = set()

    def name_of(net):
        net = design.netlist.resolve(net)
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if net in design.boundary:
            symbol = "b_" + smt_symbol(repr(design.boundary[net]))
        elif net in design.driver:
            return f"{prefix}_{smt_symbol(net)}"
        else:
            symbol = "u_" + smt_symbol(net)
        if symbol not in declared:
            declared.add(symbol)
            out.append(f"(declare-const {symbol} Bool)")
        return symbol

    for start in nets:
        stack = [design.netlist.resolve(start)]
        while stack:
            net = stack[-1]
            if net.startswith("1'b") or net in design.boundary or net not in design.driver or net in defined:
                name_of(net)
                stack.pop()
                continue
            name, pin = design.driver[net]
            master, pins = design.netlist.cells[name]
            inputs = {p: design.netlist.resolve(n) for p, n in pins.items() if p in design.library.cells[master]["inputs"]}
            pending = [n for n in inputs.values()
                       if not (n.startswith("1'b") or n in design.boundary or n not in design.driver or n in defined)]
            if pending:
                stack += pending
                continue
            term = smt_function(design.library.cells[master]["outputs"][pin])
            term = re.sub(r"\{(\w+)\}", lambda m: name_of(inputs[m.group(1)]), term)
            out.append(f"(define-fun {prefix}_{smt_symbol(net)} () Bool {term})")
            defined.add(net)
            stack.pop()
    return name_of


def smt_symbol(text):
    return re.sub(r"[^A-Za-z0-9_.$]", lambda m: f"~{ord(m.group(0)):x}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--base", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Design(Netlist(args.old), library)
    new = Design(Netlist(args.new), library)

    # Random values shared by both netlists for every boundary signal
    mask = (1 << WIDTH) - 1
    generator = random.Random(SEED)
    table = {}

    def values(key):
        if key not in table:
            density = generator.choice([0.5, 0.5, 0.1, 0.9, 0.02, 0.98])
            word = 0
            for bit in range(WIDTH):
                if generator.random() < density:
                    word |= 1 << bit
            table[key] = word
        return table[key]

    old_value = simulate(old, values, mask)
    new_value = simulate(new, values, mask)

    changed = []
    added = []
    equal_by_simulation = []
    for key, net in sorted(new.endpoints.items(), key=lambda item: repr(item[0])):
        if key not in old.endpoints:
            added.append(key)
        elif old_value(old.endpoints[key]) != new_value(net):
            changed.append(key)
        else:
            equal_by_simulation.append(key)
    removed = sorted(set(old.endpoints) - set(new.endpoints), key=repr)

    # z3 decides the endpoints that simulation found equal, in four processes. Each query has a
    # conflict budget, so that unchanged cones that synthesis restructured (multipliers, mostly) end as
    # unknown instead of taking hours. Those rest on the random simulation, and sign-off's equivalence
    # check proves the final netlist whole.
    chunks = [equal_by_simulation[i::SOLVERS] for i in range(SOLVERS)]
    processes = []
    for chunk in chunks:
        out = []
        declared = set()
        old_name = smt_terms(old, "o", [old.endpoints[key] for key in chunk], out, declared)
        new_name = smt_terms(new, "n", [new.endpoints[key] for key in chunk], out, declared)
        for key in chunk:
            out.append("(push 1)")
            out.append(f"(assert (xor {old_name(old.endpoints[key])} {new_name(new.endpoints[key])}))")
            out.append(f"(check-sat-using (using-params smt :max_conflicts {CONFLICTS}))")
            out.append("(pop 1)")
        process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                   stderr=subprocess.PIPE, text=True)
        process.stdin.write("\n".join(out))
        process.stdin.close()
        processes.append(process)
    proved = 0
    unknown = []
    for chunk, process in zip(chunks, processes):
        results = process.stdout.read().split()
        process.wait()
        if len(results) != len(chunk) or any(r not in ("sat", "unsat", "unknown") for r in results):
            sys.exit(f"cones: z3 gave {len(results)} answers for {len(chunk)} endpoints: {process.stderr.read()[:500]}")
        for key, result in zip(chunk, results):
            if result == "sat":
                changed.append(key)
            elif result == "unsat":
                proved += 1
            else:
                unknown.append(key)
    changed.sort(key=repr)

    # New registers, and the pins of theirs that share a net with the same pin of a 1.0 register
    # Clock, reset and scan-enable pins join the 1.0 database's net on such a register, so the shared
    # trees are not copied.
    old_keys = {old.key(name) for name in old.netlist.cells}
    new_registers = {}
    for name, (master, pins) in new.netlist.cells.items():
        key = new.key(name)
        if key not in old_keys:
            if library.kind(master) == "logic":
                continue
            if library.kind(master) != "register":
                sys.exit(f"cones: new {library.kind(master)} {name} can't be added by this ECO")
            new_registers[key] = (name, master, pins)

    def alike(net, pin):
        net = new.netlist.resolve(net)
        keys = sorted({new.key(load) for load, load_pin in new.loads[net]
                       if load_pin == pin and new.key(load) in old_keys})
        return keys[:40]

    shared = {}
    for key in added:
        if key[0] in new_registers and key[1] != "D":
            candidates = alike(new.endpoints[key], key[1])
            if candidates:
                shared[key] = candidates

    # Cones of changed and new endpoints in the patched netlist, first whole
    cells = set()
    for key in changed + added:
        if key not in shared:
            new.cone(new.endpoints[key], cells)

    # Nets of the 1.0 database's netlist by signature. Of several nets with one signature (a net and the
    # buffers that repair put behind it), the one nearest its logic driver is taken: a buffer's output comes
    # after its input, and a delay cell's output is never taken.
    base = Design(Netlist(args.base), library)
    base_value = simulate(base, values, mask)
    by_signature = {}
    for net, (name, pin) in sorted(base.driver.items()):
        if net in base.boundary:
            continue
        master = base.netlist.cells[name][0]
        if master.startswith("sg13g2_dlygate"):
            continue
        signature = base_value(net)
        if signature in (0, mask):
            continue
        rank = 1 if master.startswith("sg13g2_buf_") else 0
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net, name, pin)

    # Candidates in the whole cones, proved by z3 in four processes; an undecided or failed proof leaves the
    # net in the cone
    match_candidates = []
    for name in sorted(cells):
        master, pins = new.netlist.cells[name]
        for pin in library.output_pins(master, pins):
            net = new.netlist.resolve(pins[pin])
            signature = new_value(net)
            if signature in by_signature:
                match_candidates.append((net, by_signature[signature]))
    matched = {}
    chunks = [match_candidates[i::SOLVERS] for i in range(SOLVERS)]
    processes = []
    for chunk in chunks:
        out = []
        declared = set()
        base_name = smt_terms(base, "o", [entry[1][1] for entry in chunk], out, declared)
        new_name = smt_terms(new, "n", [entry[0] for entry in chunk], out, declared)
        for net, (_, base_net, _, _) in chunk:
            out.append("(push 1)")
            out.append(f"(assert (xor {base_name(base_net)} {new_name(net)}))")
            out.append(f"(check-sat-using (using-params smt :max_conflicts {CONFLICTS}))")
            out.append("(pop 1)")
        process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                   stderr=subprocess.PIPE, text=True)
        process.stdin.write("\n".join(out))
        process.stdin.close()
        processes.append(process)
    match_undecided = 0
    for chunk, process in zip(chunks, processes):
        results = process.stdout.read().split()
        process.wait()
        if len(results) != len(chunk) or any(r not in ("sat", "unsat", "unknown") for r in results):
            sys.exit(f"cones: z3 gave {len(results)} answers for {len(chunk)} nets: {process.stderr.read()[:500]}")
        for (net, (_, _, name, pin)), result in zip(chunk, results):
            if result == "unsat":
                matched[net] = (base.key(name), pin)
            elif result == "unknown":
                match_undecided += 1

    # Cones again, stopping at the proved nets
    whole = len(cells)
    cells = set()
    for key in changed + added:
        if key not in shared and new.netlist.resolve(new.endpoints[key]) not in matched:
            new.cone(new.endpoints[key], cells, matched)
    ordered = new.order(cells, matched)
    cone_nets = {new.netlist.resolve(n) for name in cells for n in new.netlist.cells[name][1].values()}
    used = {net for net in matched if net in cone_nets}
    for key in changed + added:
        if key not in shared and new.netlist.resolve(new.endpoints[key]) in matched:
            used.add(new.netlist.resolve(new.endpoints[key]))

    # Net references for the insertion stage
    def reference(net):
        net = new.netlist.resolve(net)
        if net == "1'b0":
            return ["const", "0"]
        if net == "1'b1":
            return ["const", "1"]
        if net in matched:
            return ["pin", matched[net][0], matched[net][1]]
        if net in new.boundary:
            owner, pin = new.boundary[net]
            if owner == "port":
                return ["port", pin]
            return ["pin", owner, pin]
        if net in new.driver and new.driver[net][0] in cells:
            return ["net", "eco_" + net]
        sys.exit(f"cones: net {net} has no driver in the cone or on the boundary")

    def tcl(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    lines = ["# Generated by eco/cones.py from the 1.0 and the patched synthesized netlists; do not edit"]
    lines.append("set eco_cells {")
    for name in ordered:
        master, pins = new.netlist.cells[name]
        inputs = library.cells[master]["inputs"]
        connections = " ".join(f"{pin} {tcl(reference(net))}" for pin, net in sorted(pins.items()) if pin in inputs)
        outputs = " ".join(f"{pin} {tcl(reference(net))}" for pin, net in sorted(pins.items()) if pin not in inputs)
        lines.append(f"  {{{{{name}}} {master} {{{connections}}} {{{outputs}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for key in sorted(new_registers):
        name, master, pins = new_registers[key]
        clocks = library.cells[master]["clocks"]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in library.output_pins(master, pins):
                continue
            if pin in clocks:
                candidates = sorted({new.key(load) for load, load_pin in new.loads[new.netlist.resolve(net)]
                                     if load_pin == pin and new.key(load) in old_keys})[:40]
                if not candidates:
                    sys.exit(f"cones: no 1.0 register shares the clock of {name}")
                connections.append(f"{pin} {tcl(['like'] + candidates)}")
            elif (key, pin) in shared:
                connections.append(f"{pin} {tcl(['like'] + shared[(key, pin)])}")
            else:
                connections.append(f"{pin} {tcl(reference(net))}")
        lines.append(f"  {{{{{name}}} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")

    lines.append("set eco_endpoints {")
    for key in changed:
        if key[0] == "port":
            lines.append(f"  {{port {{{key[1]}}} {tcl(reference(new.endpoints[key]))}}}")
        else:
            lines.append(f"  {{pin {{{key[0]}}} {key[1]} {tcl(reference(new.endpoints[key]))}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {len(new.endpoints)} (random simulation of {WIDTH} patterns, then z3)\n")
        report.write(f"changed: {len(changed)}\nadded: {len(added)}\nproved equal by z3: {proved}\n")
        report.write(f"equal in simulation, undecided by z3: {len(unknown)}\n")
        report.write(f"only in the 1.0 netlist: {len(removed)}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        report.write(f"cone cells back to registers: {whole}\n")
        report.write(f"cone nets equal to a 1.0 net in simulation: {len(match_candidates)}, proved by z3: {len(matched)}, "
                     f"undecided: {match_undecided}\n")
        report.write(f"1.0 nets that the cones connect to: {len(used)}\ncone cells: {len(ordered)}\n")
        for key in changed:
            report.write(f"changed {key[0]} {key[1]}\n")
        for key in added:
            report.write(f"added {key[0]} {key[1]}\n")
        for key in removed:
            report.write(f"removed {key[0]} {key[1]}\n")
        for key in unknown:
            report.write(f"undecided {key[0]} {key[1]}\n")
        for net in sorted(used):
            report.write(f"reused {net} = {matched[net][0]} {matched[net][1]}\n")
        for key in sorted(new_registers):
            report.write(f"new register {new_registers[key][0]} {new_registers[key][1]}\n")
    print(open(args.report).read().split("changed ")[0].strip())
    if removed:
        sys.exit("cones: endpoints of the 1.0 netlist are missing from the patched one")


if __name__ == "__main__":
    main()
