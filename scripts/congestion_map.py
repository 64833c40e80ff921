#!/usr/bin/env python3
"""Map of global-route overflow over the placed cells.

Cell density is drawn in grey over squares of three global-route cells (white
is empty, black is full rows), macros in green, the TopMetal1 straps in blue,
and every cell of the global router's congestion report in red.

Usage: congestion_map.py DEF CELL_LEF CONGESTION_REPORT OUT.png [--macro-lef LEF]... [--bin UM] [--scale UM_PER_PIXEL]
"""

import argparse
import re
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from png_palette import write_indexed  # noqa: E402


def read_cell_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None
    if not sizes:
        sys.exit(f"{path}: no MACRO with a SIZE")
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"{path}: no COMPONENTS section")
    placed = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             components.group(1)):
        placed.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    straps = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                                 special.group(1)):
            width = int(match.group(1)) / units
            x0, y0 = int(match.group(2)) / units, int(match.group(3)) / units
            x1 = x0 if match.group(4) == "*" else int(match.group(4)) / units
            y1 = y0 if match.group(5) == "*" else int(match.group(5)) / units
            straps.append((x0, y0, x1, y1, width))
    return die, placed, straps


def read_overflow(path):
    text = open(path).read()
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        boxes.append(tuple(float(value) for value in match.groups()))
    entries = text.count("violation type:")
    if entries != len(boxes):
        sys.exit(f"{path}: {entries} entries but {len(boxes)} boxes read")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("cell_lef")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=21.6)
    parser.add_argument("--scale", type=float, default=2.4)
    args = parser.parse_args()

    sizes = read_cell_sizes(args.cell_lef)
    for path in args.macro_lef:
        sizes.update(read_cell_sizes(path))
    (die_x0, die_y0, die_x1, die_y1), placed, straps = read_def(args.def_file)
    boxes = read_overflow(args.report)

    columns = int(np.ceil((die_x1 - die_x0) / args.bin))
    rows = int(np.ceil((die_y1 - die_y0) / args.bin))
    area = np.zeros((rows, columns))
    macros = []
    unknown = set()
    for master, x, y in placed:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if height > 20.0:
            macros.append((x, y, x + width, y + height))
            continue
        column = min(columns - 1, int((x + width / 2 - die_x0) / args.bin))
        row = min(rows - 1, int((y + height / 2 - die_y0) / args.bin))
        area[row, column] += width * height
    if unknown:
        sys.exit(f"no size for {sorted(unknown)[:5]}")

    # Grey per square, darker with more cell area
    density = np.clip(area / (args.bin * args.bin), 0.0, 1.0)
    width_px = int((die_x1 - die_x0) / args.scale)
    height_px = int((die_y1 - die_y0) / args.scale)
    xs = ((np.arange(width_px) + 0.5) * args.scale / args.bin).astype(int).clip(0, columns - 1)
    ys = ((height_px - 1 - np.arange(height_px) + 0.5) * args.scale / args.bin).astype(int).clip(0, rows - 1)
    shade = (255 - 200 * density[ys][:, xs]).astype(np.uint8)
    shade = (shade // 16) * 16
    pixels = np.stack([shade, shade, shade], axis=2)

    def fill(box, colour, grow=0):
        x0, y0, x1, y1 = box
        left = max(0, int((x0 - die_x0) / args.scale) - grow)
        right = min(width_px, int(np.ceil((x1 - die_x0) / args.scale)) + grow)
        top = max(0, height_px - int(np.ceil((y1 - die_y0) / args.scale)) - grow)
        bottom = min(height_px, height_px - int((y0 - die_y0) / args.scale) + grow)
        pixels[top:bottom, left:max(right, left + 1)] = colour

    for box in macros:
        fill(box, (150, 200, 120))
    for x0, y0, x1, y1, width in straps:
        fill((x0 - width / 2, y0, x1 + width / 2, y1) if x0 == x1 else (x0, y0 - width / 2, x1, y1 + width / 2),
             (170, 190, 240))
    for box in boxes:
        fill(box, (230, 0, 0), grow=3)

    write_indexed(args.out, pixels)
    print(f"{args.out}: {len(boxes)} overflowed cells, {len(straps)} straps, {len(macros)} macros")


if __name__ == "__main__":
    main()
