#!/usr/bin/env python3
"""Cells, registers and area of a flat netlist by unit, with macros, tie cells and spare cells apart.

A cell belongs to the unit that its instance name starts with. The flattened units name only their registers, so
their logic cells are counted together as logic of no unit name."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    arguments = parser.parse_args()

    areas = cell_areas(arguments.lef)
    rows = {}
    missing = set()
    for master, name in INSTANCE.findall(Path(arguments.netlist).read_text()):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        if master not in areas:
            missing.add(master)
            continue
        if master.startswith("RM_IHPSG13"):
            unit = "macros"
        elif master.startswith("sg13g2_tie"):
            unit = "tie cells"
        elif name.startswith("spare_"):
            unit = "spare cells"
        elif name.startswith("u_"):
            unit = re.split(r"[./]", name)[0]
        else:
            unit = "logic of no unit name"
        row = rows.setdefault(unit, [0, 0, 0.0])
        row[0] += 1
        row[1] += 1 if re.match(r"sg13g2_s?df", master) else 0
        row[2] += areas[master]
    if missing:
        print("no size for: " + " ".join(sorted(missing)))
        return 1

    print("%-24s %8s %9s %12s" % ("unit", "cells", "registers", "area um2"))
    total = [0, 0, 0.0]
    for unit in sorted(rows, key=lambda key: (key in ("macros", "tie cells", "spare cells"), key)):
        cells, registers, area = rows[unit]
        print("%-24s %8d %9d %12.0f" % (unit, cells, registers, area))
        if unit != "macros":
            total = [total[0] + cells, total[1] + registers, total[2] + area]
    print("%-24s %8d %9d %12.0f" % ("cells without macros", *total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
