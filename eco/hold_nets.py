#!/usr/bin/env python3
"""Scratch DEF for routing an ECO's changed nets with every other net held.

Every routed net that is not in the list of changed nets moves from NETS to SPECIALNETS, its wiring
written as special wires of the same shapes, so that the router treats it as fixed metal and leaves it
alone. The wires of a net with a non-default rule (the clock tree's) grow by the rule's extra spacing, so
the new wires keep that spacing from them. The changed nets stay in NETS, unrouted.
"""

import argparse
import re
import sys

# Default widths of the kit's routing layers in DEF units (nm). The clock tree's rule has the same widths.
LAYER_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
               "TopMetal1": 1640, "TopMetal2": 2000}

# Default spacing of the routing layers, which the router keeps from a held shape
LAYER_SPACING = {"Metal1": 180, "Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def segment(layer, x1, y1, x2, y2, width, grow=0):
    """A regular wire segment, extended by half its width at both ends, as a special path.

    grow widens the obstacle on every side, so that the router keeps a wider spacing from it.
    """
    width += 2 * grow
    half = width // 2
    if y1 == y2:
        low, high = sorted((x1, x2))
        return f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )"
    if x1 == x2:
        low, high = sorted((y1, y2))
        return f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )"
    raise ValueError(f"diagonal wire on {layer}: ({x1} {y1}) ({x2} {y2})")


def patch(layer, x, y, dx1, dy1, dx2, dy2):
    """A patch rectangle relative to a point, as a special rectangle.

    The reader wants one side of a special rectangle even, so a rectangle with both sides odd grows by one
    5 nm grid step. Held shapes are only obstacles here, and the held nets keep their own wiring in the
    patched DEF.
    """
    if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
        dx2 += 5
    return f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )"


def convert(routing, extra_spacing=None):
    """Special wiring for the text after + ROUTED of a regular net.

    extra_spacing gives, by layer, how much wider than the default a non-default rule spaces the net's
    wires. Those wires grow by it, except after TAPER, where the default rule applies.
    """
    extra_spacing = extra_spacing or {}
    shapes = []
    for element in re.split(r"\bNEW\b", routing):
        element = element.strip()
        if not element:
            continue
        layer, rest = element.split(None, 1)
        width = LAYER_WIDTH[layer]
        grow = 0 if rest.startswith("TAPER") else extra_spacing.get(layer, 0)
        last = None
        for match in TOKEN.finditer(rest):
            x_text, y_text, rx1, ry1, rx2, ry2, word = match.groups()
            if x_text is not None:
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and last_was_point:
                    shapes.append(segment(layer, last[0], last[1], x, y, width, grow))
                last = (x, y)
                last_was_point = True
            elif rx1 is not None:
                shapes.append(patch(layer, last[0], last[1], int(rx1), int(ry1), int(rx2), int(ry2)))
                last_was_point = False
            elif word == "TAPER":
                continue
            else:
                shapes.append(f"{layer} 0 ( {last[0]} {last[1]} ) {word}")
                last_was_point = False
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("changed")
    parser.add_argument("def_out")
    args = parser.parse_args()

    changed = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}
    lines = open(args.def_in).read().split("\n")

    # Spacing of each non-default rule beyond the layer's default
    rules = {}
    text = "\n".join(lines)
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for rule in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", rule)
            if not name:
                continue
            extra = {}
            for layer, spacing in re.findall(r"\+ LAYER (\w+) WIDTH \d+ SPACING (\d+)", rule):
                if layer in LAYER_SPACING:
                    extra[layer] = max(0, int(spacing) - LAYER_SPACING[layer])
            rules[name.group(1)] = extra

    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = lines.index("END NETS")
    special_start = next(i for i, line in enumerate(lines) if re.match(r"SPECIALNETS \d+ ;", line))
    special_end = lines.index("END SPECIALNETS")

    # Nets, one statement each
    statements = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("\n".join(current))
            current = []
    if current:
        sys.exit("hold_nets: unterminated net statement")

    kept = []
    held = []
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        head, _, routing = statement.partition("+ ROUTED")
        if name in changed or not routing:
            kept.append(statement)
            continue
        routing = routing.rstrip().rstrip(";")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        extra = rules.get(rule.group(1)) if rule else None
        if rule and extra is None:
            sys.exit(f"hold_nets: rule {rule.group(1)} of net {name} is not in the DEF")
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        shapes = convert(routing, extra)
        paths = [shape for shape in shapes if not shape.startswith("+ RECT")]
        rectangles = [shape for shape in shapes if shape.startswith("+ RECT")]
        body = ""
        if paths:
            body = "\n      + ROUTED " + "\n      NEW ".join(paths)
        if rectangles:
            body += "\n      " + "\n      ".join(rectangles)
        held.append(f"{head}{body} ;")

    missing = changed - {s.split()[1].replace("\\", "") for s in kept}
    if missing:
        sys.exit(f"hold_nets: changed nets not in the DEF: {sorted(missing)}")

    specials = lines[special_start + 1:special_end]
    out = lines[:special_start]
    out.append(f"SPECIALNETS {int(lines[special_start].split()[1]) + len(held)} ;")
    out.extend(specials)
    out.extend(held)
    out.append("END SPECIALNETS")
    out.extend(lines[special_end + 1:start])
    out.append(f"NETS {len(kept)} ;")
    out.extend(kept)
    out.append("END NETS")
    out.extend(lines[end + 1:])
    open(args.def_out, "w").write("\n".join(out))
    print(f"held nets: {len(held)}, nets left to route or without wiring: {len(kept)}")


if __name__ == "__main__":
    main()
