#!/usr/bin/env python3
# Net and component comparison of two DEF files of the same layout, checked against the spare map

import argparse
import fnmatch
import os
import re
import sys
import time
from collections import Counter

HELD_LAYERS = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
REVISION_PATTERN = "u_ahb_regs.u_revision.*"
TIE_PATTERN = "spare_*_tie_*"
WIRE_WORDS = {"+", "RECT", "VIRTUAL", "MASK", "SHAPE", "TAPER", "TAPERRULE", "STYLE", "RING", "PADRING", "BLOCKRING",
              "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC",
              "DRCFILL"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Technology LEF

def read_tech_lef(path):
    # The kit writes some keywords in mixed case (Via), so they are matched without case.
    layer_order = []
    via_layers = {}
    with open(path) as lef:
        via = None
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) == 2 and via is None:
                layer_order.append(words[1])
            elif keyword == "VIA" and len(words) >= 2 and via is None:
                via = words[1]
                via_layers[via] = []
            elif via is not None and keyword == "LAYER":
                via_layers[via].append(words[1].rstrip(";"))
            elif via is not None and keyword == "END" and len(words) == 2 and words[1] == via:
                via = None
    if not via_layers:
        raise ValueError(f"{path}: no via definitions")
    return layer_order, via_layers


# DEF reader

class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = {}
        self.io_pins = {}
        self.nets = {}
        self.via_layers = {}

    def statements(self, lines):
        buffer = []
        for line in lines:
            text = line.strip()
            if not text:
                continue
            buffer.append(text)
            if text.endswith(";"):
                yield " ".join(buffer)
                buffer = []

    def read(self):
        with open(self.path) as handle:
            section = None
            section_lines = []
            for line in handle:
                words = line.split(None, 2)
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                        section = words[0]
                        section_lines = []
                    elif words[0] == "UNITS":
                        self.units = int(line.split()[3])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1].strip() == section:
                    self.parse_section(section, section_lines)
                    section = None
                    continue
                section_lines.append(line)
        if not self.components or not self.nets:
            raise ValueError(f"{self.path}: no COMPONENTS or NETS section")

    def parse_section(self, section, lines):
        for statement in self.statements(lines):
            if not statement.startswith("-"):
                continue
            words = statement.rstrip(";").split()
            if section == "COMPONENTS":
                self.parse_component(words)
            elif section == "PINS":
                self.io_pins[unescape(words[1])] = " ".join(words[2:])
            elif section == "VIAS":
                self.parse_via(words)
            else:
                self.parse_net(words, section == "SPECIALNETS")

    def parse_component(self, words):
        name, master = unescape(words[1]), words[2]
        status, place, orient = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        self.components[name] = (master, status, place, orient)

    def parse_via(self, words):
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        self.via_layers[words[1]] = layers

    def parse_net(self, words, special):
        name = unescape(words[1])
        net = {"pins": set(), "use": None, "wiring": [], "special": special}
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net["pins"].add(tuple(unescape(word) for word in words[index + 1:close]))
            index = close + 1
        element = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    element = [keyword]
                    net["wiring"].append(element)
                    index += 2
                    continue
                if keyword == "USE":
                    net["use"] = words[index + 2]
                if keyword in ("SHAPE", "MASK") and element is not None:
                    element.extend(words[index:index + 3])
                    index += 3
                    continue
                element = None
                index += 2
                continue
            if word == "NEW" and element is not None:
                element = [element[0]]
                net["wiring"].append(element)
            elif element is not None:
                element.append(word)
            index += 1
        net["wiring"] = [self.normalize(element) for element in net["wiring"]]
        self.nets[name] = net

    def normalize(self, element):
        # Resolve the "*" shorthand so that equal wires compare equal as text.
        out = []
        last = None
        index = 0
        while index < len(element):
            word = element[index]
            if word != "(":
                out.append(word)
                index += 1
                continue
            close = element.index(")", index)
            coords = element[index + 1:close]
            if index > 0 and element[index - 1] == "RECT":
                out.append("(" + " ".join(coords) + ")")
            else:
                if last is not None:
                    coords = [last[i] if i < 2 and coords[i] == "*" else coords[i] for i in range(len(coords))]
                last = coords
                out.append("(" + " ".join(coords) + ")")
            index = close + 1
        return tuple(out)


# Wiring summary

class Geometry:
    def __init__(self, layer_order, via_layers):
        self.layer_order = layer_order
        self.via_layers = via_layers

    def element_layers(self, element):
        layers = set()
        if len(element) < 2:
            return layers
        layers.add(element[1])
        for word in element:
            if word in self.via_layers:
                layers.update(self.via_layers[word])
        return layers

    def unknown_words(self, element):
        return [word for word in element[2:] if not word.startswith("(") and not word.lstrip("-").isdigit()
                and word not in WIRE_WORDS and word not in self.via_layers]

    def element_length(self, element):
        # Wire length per layer in DEF units. A via inside a path moves the path to its other metal.
        lengths = Counter()
        if len(element) < 2:
            return lengths
        layer = element[1]
        previous = None
        skip_rect = False
        for word in element[2:]:
            if word == "RECT":
                skip_rect = True
                continue
            if word.startswith("("):
                point = word.strip("()").split()
                if skip_rect:
                    skip_rect = False
                    previous = None
                    continue
                point = (int(point[0]), int(point[1]))
                if previous is not None:
                    lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            elif word in self.via_layers:
                metals = [name for name in self.via_layers[word] if name.startswith(("Metal", "TopMetal"))]
                if len(metals) == 2 and layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
        return lengths

    def summary(self, net, units):
        if net is None:
            return "absent", 0.0
        layers = set()
        length = 0
        for element in net["wiring"]:
            layers |= self.element_layers(element)
            length += sum(self.element_length(element).values())
        ordered = sorted(layers, key=lambda name: self.layer_order.index(name) if name in self.layer_order else 99)
        return (" ".join(ordered) if ordered else "none"), length / units


# Spare map

def read_map(path):
    rows = []
    with open(path) as table:
        for line in table:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) < 4:
                raise ValueError(f"{path}: short row: {text}")
            rows.append(words[:4])
    return rows


def map_nets(rows):
    nets = set()
    for instance, pin, before, after in rows:
        nets.update(name for name in (before, after) if name != "-")
    return nets


def net_class(name, nets, revision_nets):
    if name in revision_nets:
        return "revision"
    if fnmatch.fnmatchcase(name, TIE_PATTERN):
        return "tie"
    if any(net is not None and net["use"] == "CLOCK" for net in nets):
        return "clock tap"
    return "functional"


def touches_revision(net):
    return net is not None and any(fnmatch.fnmatchcase(pin[0], REVISION_PATTERN) for pin in net["pins"])


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Compare the nets and components of two DEF files")
    parser.add_argument("before", help="DEF of the base layout")
    parser.add_argument("after", help="DEF of the ECO layout")
    parser.add_argument("--map", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--held", default=",".join(HELD_LAYERS),
                        help="comma-separated layers that no added or removed wire or via may touch")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(code):
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        sys.exit(code)

    start = time.time()
    held = [name for name in args.held.split(",") if name]
    try:
        layer_order, via_layers = read_tech_lef(args.tech_lef)
        rows = read_map(args.map)
        before = Design(args.before)
        before.read()
        after = Design(args.after)
        after.read()
    except (OSError, ValueError, IndexError) as error:
        say(f"ERROR: {error}")
        finish(1)
    via_layers.update(before.via_layers)
    via_layers.update(after.via_layers)
    geometry = Geometry(layer_order, via_layers)
    units = before.units
    failures = []

    say(f"before: {args.before}")
    say(f"after:  {args.after}")
    say(f"map:    {args.map} ({len(rows)} rows)")
    say()

    # Components
    names = set(before.components) | set(after.components)
    moved = []
    for name in sorted(names):
        old, new = before.components.get(name), after.components.get(name)
        if old != new:
            moved.append((name, old, new))
    say(f"Components: {len(before.components)} before, {len(after.components)} after, {len(moved)} differ")
    for name, old, new in moved:
        say(f"  {name}: {old} -> {new}")
    if moved:
        failures.append(f"{len(moved)} components differ")

    # I/O pins
    pin_changes = [name for name in sorted(set(before.io_pins) | set(after.io_pins))
                   if before.io_pins.get(name) != after.io_pins.get(name)]
    say(f"I/O pins: {len(before.io_pins)} before, {len(after.io_pins)} after, {len(pin_changes)} differ")
    for name in pin_changes:
        say(f"  {name}: {before.io_pins.get(name)} -> {after.io_pins.get(name)}")
    if pin_changes:
        failures.append(f"{len(pin_changes)} I/O pins differ")
    say()

    # Changed nets
    changed = {}
    for name in set(before.nets) | set(after.nets):
        old, new = before.nets.get(name), after.nets.get(name)
        if old is None or new is None:
            changed[name] = ("added" if old is None else "removed")
            continue
        pins = old["pins"] != new["pins"]
        wiring = Counter(old["wiring"]) != Counter(new["wiring"])
        if pins or wiring:
            changed[name] = " and ".join(kind for kind, flag in (("pins", pins), ("wiring", wiring)) if flag)

    expected = map_nets(rows)
    revision_nets = {name for name in expected
                     if fnmatch.fnmatchcase(name, REVISION_PATTERN)
                     or touches_revision(before.nets.get(name)) or touches_revision(after.nets.get(name))}
    revision_nets |= {name for name in changed if fnmatch.fnmatchcase(name, REVISION_PATTERN)}

    classes = {name: net_class(name, (before.nets.get(name), after.nets.get(name)), revision_nets)
               for name in changed}
    counts = Counter(classes.values())
    special = sum(net["special"] for net in before.nets.values())
    say(f"Nets (with {special} special nets): {len(before.nets)} before, {len(after.nets)} after, "
        f"{len(changed)} with changed pins or wiring")
    say()
    say("| class      | nets |")
    say("|------------|------|")
    for name in ("functional", "clock tap", "tie", "revision"):
        say(f"| {name:<10} | {counts.get(name, 0):>4} |")
    say(f"| {'total':<10} | {len(changed):>4} |")
    say()

    # Wiring of each changed net
    held_use = []
    unknown_vias = []
    width = max([len(name) for name in changed] + [4])
    say(f"{'net':<{width}}  {'class':<10}  {'change':<16}  {'pins':>7}  {'um before':>9}  {'um after':>9}  layers before -> after")
    order = {"functional": 0, "clock tap": 1, "tie": 2, "revision": 3}
    for name in sorted(changed, key=lambda name: (order[classes[name]], name)):
        old, new = before.nets.get(name), after.nets.get(name)
        layers_old, length_old = geometry.summary(old, units)
        layers_new, length_new = geometry.summary(new, units)
        pins = f"{len(old['pins']) if old else 0}>{len(new['pins']) if new else 0}"
        say(f"{name:<{width}}  {classes[name]:<10}  {changed[name]:<16}  {pins:>7}  {length_old:>9.2f}  {length_new:>9.2f}"
            f"  {layers_old} -> {layers_new}")
        old_wiring = Counter(old["wiring"]) if old else Counter()
        new_wiring = Counter(new["wiring"]) if new else Counter()
        for kind, elements in (("added", new_wiring - old_wiring), ("removed", old_wiring - new_wiring)):
            for element in elements:
                unknown = geometry.unknown_words(element)
                if unknown:
                    unknown_vias.append((name, " ".join(unknown)))
                touched = geometry.element_layers(element) & set(held)
                if touched:
                    held_use.append((name, kind, " ".join(sorted(touched)), " ".join(element)))
    say()

    # Checks
    unexpected = sorted(set(changed) - expected)
    missing = sorted(expected - set(changed))
    say(f"Spare map: {len(expected)} nets, {len(expected & set(changed))} of them changed")
    for name in unexpected:
        say(f"  changed but not in the map: {name} ({classes[name]}, {changed[name]})")
    for name in missing:
        say(f"  in the map but unchanged: {name}")
    if unexpected or missing:
        failures.append(f"changed nets differ from the map ({len(unexpected)} extra, {len(missing)} missing)")

    say(f"Held layers ({' '.join(held)}): {len(held_use)} changed wires or vias")
    for name, kind, layers, element in held_use:
        say(f"  {name}: {kind} on {layers}: {element}")
    if held_use:
        failures.append(f"{len(held_use)} changed wires or vias on held layers")
    for name, words in unknown_vias:
        say(f"  {name}: unknown via or keyword {words}")
    if unknown_vias:
        failures.append(f"{len(unknown_vias)} changed wires with unknown vias")
    say()

    say(f"Run time {time.time() - start:.1f} s")
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
        finish(1)
    say("PASS: components identical, changed nets match the map, no held layer touched")
    finish(0)


if __name__ == "__main__":
    main()
