#!/usr/bin/env python3
"""Checks the hand-written spare mapping against the base final DEF and the mapping rules.

For every row: the pin is on the named base net, and the loads and layers given for the net it joins (or
leaves, for a pin left open) are those of the base DEF. Then the rules: flops only from hclk clusters, each
used flop's clock on the tap that spare_taps.txt names for it and its reset on its base net, every changed net at
most 8 loads after the change, no changed net wired on Via4 or Metal5 in the base, and no spare pin on a tie net
once its cell is used. Prints the changed nets and exits 1 on the first list of problems.
"""

import argparse
import re
import sys

MAX_FANOUT = 8
HELD = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
OUTPUT_PINS = {"X", "Y", "Q", "L_HI", "L_LO"}


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    nets = {}
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = plain(statement.split()[1])
        head, _, routing = statement.partition("+ ROUTED")
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", routing))
        layers |= {f"Via{via}" for via in re.findall(r"\bVia(\d)_", routing)}
        nets[name] = (pins, layers)
    return nets


def layer_text(layers):
    metals = sorted(int(layer[5:]) for layer in layers if re.fullmatch(r"Metal\d", layer))
    if not metals:
        return "none"
    return f"{metals[0]}-{metals[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("base_def")
    parser.add_argument("spare_taps")
    args = parser.parse_args()

    nets = read_def(args.base_def)
    pin_net = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            pin_net[pin] = name

    taps = {}
    for line in open(args.spare_taps):
        if line.startswith("#") or not line.strip():
            continue
        flop, tap, _ = line.split()
        taps[flop] = tap

    problems = []
    rows = []
    for number, line in enumerate(open(args.table), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 6:
            problems.append(f"line {number}: fewer than six fields")
            continue
        inst, pin, old, new, loads, layers = fields[:6]
        rows.append((number, inst, pin, old, new, loads, layers))

    # Connectivity after the change, from the base and the rows in order
    members = {name: set(pins) for name, (pins, _) in nets.items()}
    current = dict(pin_net)
    changed = set()
    used_cells = set()
    for number, inst, pin, old, new, loads, layers in rows:
        key = (inst, pin)
        if current.get(key, "-") != old:
            problems.append(f"line {number}: {inst}/{pin} is on {current.get(key, '-')}, the table says {old}")
            continue
        described = new if new != "-" else old
        if described in nets:
            pins, wired = nets[described]
            sinks = sum(1 for i, p in pins if p not in OUTPUT_PINS and i != "PIN")
            if loads != str(sinks):
                problems.append(f"line {number}: {described} has {sinks} loads in the base, the table says {loads}")
            if layers != layer_text(wired):
                problems.append(f"line {number}: {described} is on layers {layer_text(wired)} in the base, the table says {layers}")
            held = sorted(wired & HELD)
            if held:
                problems.append(f"line {number}: {described} is wired on {', '.join(held)} in the base")
        elif loads != "new":
            problems.append(f"line {number}: {described} is not a base net, the table says {loads} loads")
        if old != "-":
            members[old].discard(key)
            changed.add(old)
        if new != "-":
            members.setdefault(new, set()).add(key)
            changed.add(new)
            current[key] = new
        else:
            current.pop(key, None)
        if inst.startswith("spare_"):
            used_cells.add(inst)

    # Rules
    for inst in sorted(used_cells):
        match = re.match(r"spare_(core|adc|hclk)_\d\d_([a-z0-9]+)_\d+$", inst)
        if not match:
            problems.append(f"{inst}: not a spare cell name")
            continue
        domain, kind = match.groups()
        if kind == "flop":
            if domain != "hclk":
                problems.append(f"{inst}: a flop from a {domain} cluster")
            tap = taps.get(inst)
            if current.get((inst, "CLK")) != tap:
                problems.append(f"{inst}: clock on {current.get((inst, 'CLK'))}, its tap is {tap}")
            if current.get((inst, "RESET_B")) != pin_net.get((inst, "RESET_B")):
                problems.append(f"{inst}: reset moved off its base net {pin_net.get((inst, 'RESET_B'))}")
        for (cell, pin), net in current.items():
            if cell == inst and re.match(r"spare_\w+_tie_\d+$", net) and pin not in ("SCD", "SCE"):
                problems.append(f"{inst}/{pin}: still on tie net {net}")

    for net in sorted(changed):
        sinks = sum(1 for i, p in members.get(net, ()) if p not in OUTPUT_PINS and i != "PIN")
        if sinks > MAX_FANOUT:
            problems.append(f"{net}: {sinks} loads after the change, the limit is {MAX_FANOUT}")

    for net in sorted(changed):
        print(net)
    print(f"# {len(rows)} rows, {len(used_cells)} spare cells used, {len(changed)} nets changed", file=sys.stderr)
    if problems:
        print("check_map: FAIL", file=sys.stderr)
        for problem in problems:
            print("  " + problem, file=sys.stderr)
        sys.exit(1)
    print("check_map: PASS", file=sys.stderr)


if __name__ == "__main__":
    main()
