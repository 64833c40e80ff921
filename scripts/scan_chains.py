#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from scan_out back to scan_in."""

import argparse
import os
import re
import sys

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^\s*`[^\n]*", re.S | re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d*'")
DIRECTION = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
PRIMITIVE = re.compile(r"^\s*(\w+)\s*(?:#\s*\([^)]*\)\s*)?\w*\s*\(", re.M)
DECLARATIONS = {"wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1", "logic",
                "parameter", "localparam", "genvar", "integer", "specparam", "defparam"}


def display(net):
    return net[1:] if net.startswith("\\") else net


# Spare cells for metal-only ECOs share one name pattern, which no functional cell matches.
def is_spare(name):
    return display(name).startswith("spare_")


# A buffer or inverter is a model with one input, one output and a single buf or not gate.
class Cell:
    def __init__(self, name, directions, gates):
        self.name = name
        self.directions = directions
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        self.kind = "other"
        if len(inputs) == 1 and len(outputs) == 1 and gates in (["buf"], ["not"]):
            self.kind = "buffer" if gates == ["buf"] else "inverter"
            self.input = inputs[0]
        elif "SCD" in inputs and ("Q" in outputs or "Q_N" in outputs):
            self.kind = "scan_flop"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction != "input"]


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for item in declaration.group(2).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", item).split()
                    if words and re.fullmatch(r"\w+", words[-1]):
                        directions[words[-1]] = declaration.group(1)
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            gates = [gate for gate in PRIMITIVE.findall(function)
                     if gate not in DECLARATIONS | {"input", "output", "inout", "module", "if", "always"}]
            cells[name] = Cell(name, directions, gates)
    return cells


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    # Token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}' but found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    @staticmethod
    def bits(name, bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # Expressions as lists of bit nets, most significant first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        if token == ")":
            return []
        token = self.take()
        if CONSTANT.match(token):
            return [token] * int(token.split("'")[0] or 1)
        name = token
        if self.peek() == "[":
            return self.bits(name, self.range()) if self.peek(2) == ":" else [f"{name}[{self.range()[0]}]"]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]

    # Module body
    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.take()
        self.take("module")
        self.module = self.take()
        self.skip_statement()
        while True:
            token = self.peek()
            if token is None:
                raise SyntaxError("no endmodule")
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                self.declaration(self.ports)
            elif token in DECLARATIONS:
                self.declaration(None)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) == len(right):
                    self.assigns += zip(left, right)
                else:
                    raise SyntaxError(f"assign of {len(right)} bits to {len(left)}")
            else:
                self.instance()

    def declaration(self, ports):
        direction = self.take()
        while self.peek() in DECLARATIONS | {"signed"}:
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if ports is not None:
                for net in self.bits(name, bounds) if bounds else [name]:
                    ports[net] = direction
            if self.peek() == "[":
                self.range()
            if self.peek() == "=":
                while self.peek() not in (",", ";"):
                    self.take()
            if self.take() == ";":
                return

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


class ChainError(Exception):
    pass


def build_drivers(netlist, cells):
    drivers = {}
    doubles = set()

    def drive(net, source):
        if net in drivers:
            doubles.add(net)
        drivers[net] = source

    for port, direction in netlist.ports.items():
        if direction != "output":
            drive(port, ("port", port))
    for left, right in netlist.assigns:
        drive(left, ("assign", right))
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin in cell.outputs():
            for net in pins.get(pin, []):
                drive(net, ("cell", name, pin))
    return drivers, doubles


def trace(index, netlist, cells, drivers, doubles, owner):
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"chain {index} loops at net {display(net)}")
        seen.add(net)
        if CONSTANT.match(net):
            raise ChainError(f"chain {index} is broken: tied to {net} after {len(flops)} flops from scan_out")
        if net in doubles:
            raise ChainError(f"chain {index} is broken: net {display(net)} has more than one driver")
        source = drivers.get(net)
        if source is None:
            raise ChainError(f"chain {index} is broken: net {display(net)} has no driver "
                             f"({len(flops)} flops from scan_out)")
        if source[0] == "port":
            if net == start:
                break
            raise ChainError(f"chain {index} starts at port {net}, not at {start}")
        if source[0] == "assign":
            net = source[1]
            continue
        _, name, pin = source
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        if cell.kind in ("buffer", "inverter"):
            inversions += cell.kind == "inverter"
            net = (pins.get(cell.input) or ["(unconnected)"])[0]
            continue
        if cell.kind == "scan_flop" and pin in ("Q", "Q_N"):
            if is_spare(name):
                raise ChainError(f"chain {index} passes through spare flop {display(name)}")
            if name in owner:
                if owner[name] == index:
                    raise ChainError(f"chain {index} loops at flop {display(name)}")
                raise ChainError(f"chain {index} runs into chain {owner[name]} at flop {display(name)}")
            owner[name] = index
            flops.append(name)
            inversions += pin == "Q_N"
            net = (pins.get("SCD") or ["(unconnected)"])[0]
            continue
        raise ChainError(f"chain {index} is broken: net {display(net)} is driven by "
                         f"{cell_name} {display(name)} pin {pin}")
    flops.reverse()
    return flops, inversions % 2


def scan_flops(netlist, cells):
    return [name for name, (cell_name, _) in netlist.instances.items()
            if cells.get(cell_name) and cells[cell_name].kind == "scan_flop"]


# Flops off every chain, and whether they close on themselves
def stray_flops(netlist, cells, drivers, owner):
    flops = [name for name in scan_flops(netlist, cells) if name not in owner and not is_spare(name)]
    problems = []
    if not flops:
        return problems
    problems.append(f"{len(flops)} scan flops are on no chain, for example {display(flops[0])}")
    walked = set()
    for first in flops:
        path = []
        name = first
        while name not in walked and name not in owner:
            walked.add(name)
            path.append(name)
            net = (netlist.instances[name][1].get("SCD") or [""])[0]
            while True:
                source = drivers.get(net)
                if source is None or source[0] == "port":
                    name = None
                    break
                if source[0] == "assign":
                    net = source[1]
                    continue
                cell = cells[netlist.instances[source[1]][0]]
                if cell.kind in ("buffer", "inverter"):
                    net = (netlist.instances[source[1]][1].get(cell.input) or [""])[0]
                    continue
                name = source[1] if cell.kind == "scan_flop" else None
                break
            if name is None:
                break
        if name in path:
            loop = path[path.index(name):]
            problems.append(f"{len(loop)} scan flops form a loop through {display(name)}")
            break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        cells = read_models(arguments.models)
        netlist = Netlist(arguments.netlist)
    except (OSError, SyntaxError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    drivers, doubles = build_drivers(netlist, cells)

    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    if unknown:
        print(f"scan_chains: no model for {', '.join(unknown)}", file=sys.stderr)

    # Ports
    problems = []
    for side in ("scan_in", "scan_out"):
        found = sorted(int(port[len(side) + 1:-1]) for port in netlist.ports if port.startswith(side + "["))
        if found != list(range(arguments.chains)):
            problems.append(f"{side} has bits {found}, expected 0 to {arguments.chains - 1}")

    # Chains
    owner = {}
    chains = []
    if not problems:
        for index in range(arguments.chains):
            try:
                chains.append((index,) + trace(index, netlist, cells, drivers, doubles, owner))
            except ChainError as error:
                problems.append(str(error))
        problems += stray_flops(netlist, cells, drivers, owner)
        problems += [f"chain {index} holds no flop" for index, flops, _ in chains if not flops]

    # Used spares of an ECO, named first on each line of the list that USED_SPARES gives
    used = set()
    if os.environ.get("USED_SPARES"):
        with open(os.environ["USED_SPARES"]) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        problems += [f"used spare {name} is not in the netlist" for name in sorted(used)
                     if name not in netlist.instances and "\\" + name not in netlist.instances]

    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}", file=sys.stderr)
        return 1

    spares = sum(is_spare(name) for name in scan_flops(netlist, cells))
    counts = f"# {sum(len(flops) for _, flops, _ in chains)} scan flops on chains, {spares} spare flops counted apart"
    if os.environ.get("USED_SPARES"):
        counts += f", {sum(display(name) in used for name in scan_flops(netlist, cells))} of them used"
    print(counts)
    lines = ["# chain length parity first_flop last_flop"]
    for index, flops, parity in chains:
        lines.append(f"{index} {len(flops)} {parity} {display(flops[0])} {display(flops[-1])}")
    with open(arguments.output + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".part", arguments.output)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
