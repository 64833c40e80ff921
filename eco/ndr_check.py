#!/usr/bin/env python3
"""Spacing of the changed nets from the wires of nets with a non-default rule.

The routing check of sign-off and the kit's deck know only the technology's spacing, not the clock tree's
wider rule, so this compares every wire, patch and via pad of the changed nets with every wire segment of
a rule net on the same layer (outside its TAPER parts, where the default applies, and apart from its vias)
and fails on a distance below the rule's spacing.
"""

import argparse
import math
import os
import re
import sys

WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def via_shapes(lef):
    """Metal rectangles of each via of the technology LEF, in nm, relative to the via's origin."""
    vias = {}
    for match in re.finditer(r"^Via\s+(\S+).*?^\s*END\s+\1", open(lef).read(), re.M | re.S | re.I):
        name = match.group(1)
        shapes = []
        layer = None
        for line in match.group(0).split("\n"):
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect and layer in WIDTH:
                shapes.append((layer, *[round(float(v) * 1000) for v in rect.groups()]))
        vias[name] = shapes
    return vias


def net_shapes(routing, vias, rule_wires=False):
    """Rectangles (layer, x1, y1, x2, y2) of a net's regular wiring.

    For a rule net only the wire segments outside TAPER count, since the rule spaces wires, and its vias
    and pin patches keep the default spacing.
    """
    shapes = []
    for element in re.split(r"\bNEW\b", routing):
        element = element.strip()
        if not element:
            continue
        layer, rest = element.split(None, 1)
        if rule_wires and rest.startswith("TAPER"):
            continue
        width = WIDTH.get(layer, 0)
        half = width // 2
        last = None
        was_point = False
        for match in POINT.finditer(rest):
            x_text, y_text, rx1, ry1, rx2, ry2, word = match.groups()
            if x_text is not None:
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and was_point and layer in WIDTH:
                    shapes.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                                   max(last[0], x) + half, max(last[1], y) + half))
                last = (x, y)
                was_point = True
            elif rx1 is not None:
                if layer in WIDTH and not rule_wires:
                    shapes.append((layer, last[0] + int(rx1), last[1] + int(ry1), last[0] + int(rx2), last[1] + int(ry2)))
                was_point = False
            elif word == "TAPER":
                continue
            else:
                if not rule_wires:
                    for via_layer, x1, y1, x2, y2 in vias.get(word, []):
                        shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                was_point = False
    return shapes


def distance(a, b):
    dx = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0, max(a[2], b[2]) - min(a[4], b[4]))
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("changed")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    args = parser.parse_args()

    vias = via_shapes(args.lef)
    if not vias:
        sys.exit("ndr_check: FAIL, no via in the technology LEF")
    text = open(args.def_file).read()
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for rule in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", rule)
            if name:
                rules[name.group(1)] = {layer: int(spacing) for layer, spacing in
                                        re.findall(r"\+ LAYER (\w+) WIDTH \d+ SPACING (\d+)", rule)}
    changed = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    changed_shapes = {}
    rule_shapes = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        head, _, routing = statement.partition("+ ROUTED")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if name in changed:
            changed_shapes[name] = net_shapes(routing, vias)
        elif rule:
            spacing = rules.get(rule.group(1))
            if spacing is None:
                sys.exit(f"ndr_check: FAIL, rule {rule.group(1)} of {name} is not in the DEF")
            for shape in net_shapes(routing, vias, rule_wires=True):
                rule_shapes.append((name, spacing.get(shape[0], 0), shape))
    if not rule_shapes:
        sys.exit("ndr_check: FAIL, no net with a non-default rule in the DEF")

    closest = None
    too_close = []
    for net, shapes in sorted(changed_shapes.items()):
        for shape in shapes:
            for rule_net, spacing, rule_shape in rule_shapes:
                if rule_shape[0] != shape[0]:
                    continue
                gap = distance(shape, rule_shape)
                margin = gap - spacing
                if closest is None or margin < closest[0]:
                    closest = (margin, net, rule_net, shape[0], gap, spacing)
                if gap < spacing:
                    too_close.append(f"{net} to {rule_net} on {shape[0]}: {gap / 1000:.3f} um, the rule asks "
                                     f"{spacing / 1000:.3f} um, near ({shape[1] / 1000:.2f} {shape[2] / 1000:.2f})")
    print(f"changed nets with wiring: {sum(1 for s in changed_shapes.values() if s)}, "
          f"shapes of nets with a non-default rule: {len(rule_shapes)}")
    if closest:
        margin, net, rule_net, layer, gap, spacing = closest
        print(f"closest: {net} to {rule_net} on {layer}, {gap / 1000:.3f} um against {spacing / 1000:.3f} um")
    for line in too_close:
        print("  " + line)
    print("ndr_check: " + ("FAIL" if too_close else "PASS"))
    sys.exit(1 if too_close else 0)


if __name__ == "__main__":
    main()
