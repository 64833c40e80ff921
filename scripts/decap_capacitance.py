#!/usr/bin/env python3
"""Supply capacitance of the kit's decap cells at each corner, and the block's total from a DEF."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")

# corner: MOS model section, temperature in C, supply in V
CORNERS = {
    "typ": ("mos_tt", 25, 1.20),
    "slow": ("mos_ss", 125, 1.08),
    "fast": ("mos_ff", -40, 1.32),
}

# Small-signal current into each cell at 1 MHz, with its VDD held at the supply
DECK = """* decap capacitance, VDD to VSS, small-signal at 1 MHz
.lib '{kit}/libs.tech/ngspice/models/cornerMOSlv.lib' {section}
.include '{kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice'
.temp {temperature}
{sources}
.control
pre_osdi '{kit}/libs.tech/ngspice/osdi/psp103.osdi'
ac lin 1 1e6 1e6
{lets}
print {names}
.endc
.end
"""


def cell_capacitance(kit, folder, corner):
    section, temperature, supply = CORNERS[corner]
    sources = []
    lets = []
    for index, cell in enumerate(CELLS):
        sources.append(f"V{index} vdd{index} 0 DC {supply} AC 1")
        sources.append(f"X{index} vdd{index} 0 {cell}")
        lets.append(f"let c{index} = -imag(i(V{index}))/(2*pi*1e6)")
    deck = folder / f"decap_{corner}.sp"
    deck.write_text(DECK.format(kit=kit, section=section, temperature=temperature, sources="\n".join(sources),
                                lets="\n".join(lets), names=" ".join(f"c{i}" for i in range(len(CELLS)))))
    log = folder / f"decap_{corner}.log"
    with open(log, "w") as out:
        status = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                timeout=300).returncode
    text = log.read_text()
    values = {}
    for index in range(len(CELLS)):
        match = re.search(rf"^c{index}\s*=\s*([-+0-9.eE]+)", text, re.M)
        if match:
            values[CELLS[index]] = float(match.group(1))
    if status != 0 or len(values) != len(CELLS) or not all(v > 0 and math.isfinite(v) for v in values.values()):
        sys.exit(f"{corner}: no capacitance read from {log} (exit {status})")
    return values


def count_cells(def_file):
    counts = {cell: 0 for cell in CELLS}
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1) in counts:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the decks and their logs")
    parser.add_argument("--def", dest="def_file", help="a layout whose decap cells are counted and summed")
    args = parser.parse_args()

    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    counts = count_cells(args.def_file) if args.def_file else None
    if counts is not None:
        print("cells: " + ", ".join(f"{cell} {number}" for cell, number in counts.items()))
    print(f"{'corner':6s} " + " ".join(f"{cell + ' fF':>18s}" for cell in CELLS) + ("     block nF" if counts else ""))
    for corner in CORNERS:
        values = cell_capacitance(kit, folder, corner)
        line = f"{corner:6s} " + " ".join(f"{values[cell] * 1e15:18.2f}" for cell in CELLS)
        if counts is not None:
            line += f" {sum(values[cell] * counts[cell] for cell in CELLS) * 1e9:12.3f}"
        print(line)


if __name__ == "__main__":
    main()
