#!/usr/bin/env python3
"""Small layouts around the kit's decap cells, checked with the kit's main DRC rules for M1.b."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

RULE = "M1.b"
ROW_HEIGHT = 3.78
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
FILLS = ("sg13g2_fill_1", "sg13g2_fill_2")
TIES = ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antennanp")
RAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"

METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)

# Via1 as the router writes it (Via1_XY): Metal1 0.29 x 0.21, cut 0.19, Metal2 0.20 x 0.29
PAD_METAL1 = (0.29, 0.21)
PAD_CUT = 0.19
PAD_METAL2 = (0.20, 0.29)
# Heights of the pads above the row, level with the VSS and the VDD fingers of both decap cells
PAD_HEIGHTS = (0.6, 2.9)

# Windows cut from a routed block: the places where a Via1 pad comes closest to a decap cell's Metal1
BLOCK_PLACES = 4
WINDOW = (6.0, 2 * ROW_HEIGHT)
# Markers closer than this to a window's edge come from the cut itself and are not counted.
CUT_MARGIN = 0.5

# name: (layout, {rule: expected markers}); every rule not listed is expected to have none
CASES = {
    "decap4_alone": ("sg13g2_decap_4 in an upright and a flipped row", {}),
    "decap8_alone": ("sg13g2_decap_8 in an upright and a flipped row", {}),
    "decap_pairs": ("decap cells abutting each other, mirrored and not, both row orientations", {}),
    "decap_fill": ("decap cells abutting sg13g2_fill_1 and sg13g2_fill_2 on both sides", {}),
    "decap_ties": ("decap cells on both sides of the tie and antenna cells", {}),
    "decap_logic": ("each logic cell of the kit between decap cells, upright and mirrored", {}),
    # Row cells stay 40 um from the RAMs in the block. The kit's RAM has Metal1 0.06 um inside its outline, so an
    # abutting row breaks M1.b (and Cnt.b and Cnt.g1) whether it holds decap or fill cells.
    "ram_alone": (f"{RAM} alone", {"metal1_pin_Offgrid": 256}),
    "decap_ram": (f"decap rows abutting the four edges of {RAM}",
                  {"Cnt.b": 717, "Cnt.g1": 458, RULE: 82, "NBL.b": 6, "NW.b1": 1, "metal1_pin_Offgrid": 256}),
    "fill_ram": (f"sg13g2_fill_2 rows abutting the four edges of {RAM}",
                 {"Cnt.b": 717, "Cnt.c": 1, "Cnt.g1": 458, RULE: 82, "NW.b1": 1, "metal1_pin_Offgrid": 256}),
    "decap_rail_vias": ("decap rows under the core grid's two-cut Via1 stacks on both rails", {}),
    # Decap Metal1 comes within 0.13 um (decap_4) and 0.155 to 0.185 um (decap_8) of the outline, so a pad that ends
    # at the outline breaks M1.b on every side but the left VDD finger of decap_8.
    "pad_flush_decap4": ("Via1 pads ending at the outline of sg13g2_decap_4, two on each side", {RULE: 4}),
    "pad_flush_decap8": ("Via1 pads ending at the outline of sg13g2_decap_8, two on each side", {RULE: 3}),
    "pad_flush_fill2": ("Via1 pads ending at the outline of sg13g2_fill_2, two on each side", {}),
    "pad_inset_decap4": ("Via1 pads 0.05 um short of the outline of sg13g2_decap_4, two on each side", {}),
}

# Cut from a block GDS built with decap cells, one case a place
BLOCK_CASES = {
    "fill": "decap cells placed with the plain fill after detailed routing",
    "placed": "decap cells placed before detailed routing",
}


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    paths = {
        "gds": kit / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
        "lef": kit / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        "ram_gds": kit / "libs.ref/sg13g2_sram/gds" / f"{RAM}.gds",
        "ram_lef": kit / "libs.ref/sg13g2_sram/lef" / f"{RAM}.lef",
        "deck": kit / "libs.tech/klayout/tech/drc/ihp-sg13g2.drc",
    }
    for path in paths.values():
        if not path.is_file():
            sys.exit(f"missing from the kit: {path}")
    return paths


def read_macros(lef):
    """Class and size of every macro in a LEF file."""
    macros, name = {}, None
    for line in lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": None, "size": None}
        elif name and words[0] == "CLASS":
            macros[name]["class"] = " ".join(words[1:])
        elif name and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return macros


def write_cell(layout, top, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(str(path), options)


class Builder:
    def __init__(self, paths):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.layout.read(str(paths["gds"]))
        self.layout.read(str(paths["ram_gds"]))
        self.macros = read_macros(paths["lef"])
        self.macros.update(read_macros(paths["ram_lef"]))
        for name in DECAPS + FILLS + TIES + (RAM,):
            if self.layout.cell(name) is None or self.macros.get(name, {}).get("size") is None:
                sys.exit(f"the kit has no GDS or LEF cell {name}")
        self.logic = sorted(name for name, macro in self.macros.items()
                            if name.startswith("sg13g2_") and macro["class"] == "CORE" and name not in TIES)
        if len(self.logic) < 50:
            sys.exit(f"only {len(self.logic)} logic cells read from {paths['lef']}")
        self.layers = {spec: self.layout.layer(*spec) for spec in (METAL1, VIA1, METAL2)}

    def width(self, name):
        return self.macros[name]["size"][0]

    def place(self, top, name, x, y, mirrored=False, flipped=False):
        """A cell by the lower-left corner of its outline, as DEF places it; returns its right edge."""
        width, height = self.macros[name]["size"]
        # MY and MX keep the outline in place, so the origin goes to the far side.
        trans = {
            (False, False): db.DCplxTrans(1, 0, False, x, y),
            (True, False): db.DCplxTrans(1, 180, True, x + width, y),
            (False, True): db.DCplxTrans(1, 0, True, x, y + height),
            (True, True): db.DCplxTrans(1, 180, False, x + width, y + height),
        }[(mirrored, flipped)]
        top.insert(db.DCellInstArray(self.layout.cell(name).cell_index(), trans))
        return x + width

    def row(self, top, cells, x, index):
        """Cells abutting along row index from x, every second row flipped as in the core."""
        for entry in cells:
            name, mirrored = entry if isinstance(entry, tuple) else (entry, False)
            x = self.place(top, name, x, index * ROW_HEIGHT, mirrored, index % 2 == 1)
        return x

    def rows(self, name, rows):
        top = self.layout.create_cell(name)
        for index, cells in enumerate(rows):
            self.row(top, cells, 0.0, index)
        return top

    def decap_pairs(self, name):
        four, eight = DECAPS
        plain = [[left, right] for left in DECAPS for right in DECAPS]
        mirrored = [[(four, True), four], [(eight, True), eight], [four, (eight, True)], [(eight, True), (four, True)]]
        return self.rows(name, plain + plain + mirrored + mirrored)

    def decap_fill(self, name):
        rows = []
        for decap in DECAPS:
            for fill in FILLS:
                rows += [[fill, decap, fill], [fill, fill, decap, (decap, True), fill]]
        return self.rows(name, rows + rows)

    def between_decaps(self, name, cells):
        four, eight = DECAPS
        return self.rows(name, [[four, cell, eight, (cell, True), (four, True)] for cell in cells])

    def ram_rows(self, name, side, beside):
        """Rows against the RAM's outline on all four sides, closer than the flow ever puts them."""
        top = self.layout.create_cell(name)
        width, height = self.macros[RAM]["size"]
        below = 2
        x0, y0 = 8.0, below * ROW_HEIGHT
        top.insert(db.DCellInstArray(self.layout.cell(RAM).cell_index(), db.DCplxTrans(x0, y0)))
        if not side:
            return top
        across = [side] * int(width // self.width(side))
        for index in range(below):
            self.row(top, across, x0, index)
        for index in range(below, below + int(height // ROW_HEIGHT)):
            self.row(top, beside, x0 - sum(self.width(cell) for cell in beside), index)
            self.row(top, [(cell, True) for cell in reversed(beside)], x0 + width, index)
        above = below + int(-(-height // ROW_HEIGHT))
        for index in range(above, above + 2):
            self.row(top, across, x0, index)
        return top

    def decap_rail_vias(self, name):
        """The grid's Metal1 to Metal2 via on each rail (Metal1 0.70 x 0.44, two cuts 0.41 um apart)."""
        four, eight = DECAPS
        top = self.rows(name, [[four, eight, four, eight, eight, four]] * 2)
        metal1, via1, metal2 = (top.shapes(self.layers[spec]) for spec in (METAL1, VIA1, METAL2))
        for y in (0.0, ROW_HEIGHT, 2 * ROW_HEIGHT):
            for x in (1.0, 3.6, 6.2, 9.5):
                metal1.insert(db.DBox(x - 0.35, y - 0.22, x + 0.35, y + 0.22))
                metal2.insert(db.DBox(x - 0.305, y - 0.145, x + 0.305, y + 0.145))
                for centre in (x - 0.205, x + 0.205):
                    via1.insert(db.DBox(centre - 0.095, y - 0.095, centre + 0.095, y + 0.095))
        return top

    def pad(self, top, x_inner, outward, y):
        """A routed Via1 whose Metal1 ends at x_inner and reaches away from it."""
        width, height = PAD_METAL1
        left = x_inner - width if outward < 0 else x_inner
        centre = left + width / 2
        top.shapes(self.layers[METAL1]).insert(db.DBox(left, y - height / 2, left + width, y + height / 2))
        top.shapes(self.layers[VIA1]).insert(
            db.DBox(centre - PAD_CUT / 2, y - PAD_CUT / 2, centre + PAD_CUT / 2, y + PAD_CUT / 2))
        # Metal2 runs on from the cut far enough to meet the Metal2 minimum area.
        top.shapes(self.layers[METAL2]).insert(
            db.DBox(centre - PAD_METAL2[0] / 2, y - PAD_METAL2[1] / 2, centre + PAD_METAL2[0] / 2, y + 0.6))

    def pad_case(self, name, cell, inset):
        """A pad of a neighbouring cell's pin on each side of cell, inset um short of its outline."""
        top = self.layout.create_cell(name)
        right = self.place(top, cell, 0.0, 0.0)
        for y in PAD_HEIGHTS:
            self.pad(top, -inset, -1, y)
            self.pad(top, right + inset, 1, y)
        return top


def block_places(layout, top, count):
    """The count places where a Via1 pad's Metal1 comes closest to a decap cell's Metal1."""
    metal1 = layout.find_layer(*METAL1)
    if metal1 is None:
        sys.exit("the block has no Metal1")
    names = {cell.name: cell.cell_index() for cell in layout.each_cell()}
    decap_cells = [names[name] for name in DECAPS if name in names]
    via_cells = [index for name, index in names.items() if name.startswith("VIA_Via1")]
    if not decap_cells or not via_cells:
        sys.exit("the block has no decap cells or no Via1 pads")

    def region(cells):
        shapes = top.begin_shapes_rec(metal1)
        shapes.unselect_all_cells()
        shapes.select_cells(cells)
        return db.Region(shapes)

    pads, decaps = region(via_cells), region(decap_cells)
    pairs = sorted(pads.separation_check(decaps, int(0.4 / layout.dbu)).each(), key=lambda pair: pair.distance())
    places = []
    for pair in pairs:
        centre = pair.bbox().center().to_dtype(layout.dbu)
        if all(centre.distance(other) > WINDOW[0] for other, _ in places):
            places.append((centre, pair.distance() * layout.dbu))
        if len(places) == count:
            break
    return places, len(pairs)


def cut_block(block_gds, kind, folder):
    layout = db.Layout()
    layout.read(str(block_gds))
    top = layout.top_cell()
    places, close = block_places(layout, top, BLOCK_PLACES)
    print(f"{kind}: {close} pad to decap spacings under 0.4 um in {block_gds}")
    written = []
    for number, (centre, spacing) in enumerate(places):
        box = db.DBox(centre.x - WINDOW[0] / 2, centre.y - WINDOW[1] / 2, centre.x + WINDOW[0] / 2, centre.y + WINDOW[1] / 2)
        case = f"block_{kind}_{number}"
        clipped = layout.cell(layout.clip(top.cell_index(), box))
        clipped.name = case
        write_cell(layout, clipped, folder / f"{case}.gds")
        (folder / f"{case}.window").write_text(f"{box.left} {box.bottom} {box.right} {box.top} {spacing:.3f}\n")
        written.append((case, box, spacing))
    return written


def build(folder, blocks):
    paths = kit_paths()
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("block_*"):
        stale.unlink()
    builder = Builder(paths)
    four, eight = DECAPS
    tops = {
        "decap4_alone": builder.rows("decap4_alone", [[four], [four]]),
        "decap8_alone": builder.rows("decap8_alone", [[eight], [eight]]),
        "decap_pairs": builder.decap_pairs("decap_pairs"),
        "decap_fill": builder.decap_fill("decap_fill"),
        "decap_ties": builder.between_decaps("decap_ties", TIES),
        "decap_logic": builder.between_decaps("decap_logic", builder.logic),
        "ram_alone": builder.ram_rows("ram_alone", None, []),
        "decap_ram": builder.ram_rows("decap_ram", eight, [four, eight]),
        "fill_ram": builder.ram_rows("fill_ram", FILLS[1], [FILLS[1]] * 2),
        "decap_rail_vias": builder.decap_rail_vias("decap_rail_vias"),
        "pad_flush_decap4": builder.pad_case("pad_flush_decap4", four, 0.0),
        "pad_flush_decap8": builder.pad_case("pad_flush_decap8", eight, 0.0),
        "pad_flush_fill2": builder.pad_case("pad_flush_fill2", FILLS[1], 0.0),
        "pad_inset_decap4": builder.pad_case("pad_inset_decap4", four, 0.05),
    }
    for name, top in tops.items():
        write_cell(builder.layout, top, folder / f"{name}.gds")
        print(f"{name:18s} {top.dbbox()}  {CASES[name][0]}")
    print(f"decap_logic holds {len(builder.logic)} logic cells")
    for kind, block in blocks.items():
        if block is None:
            continue
        for case, box, spacing in cut_block(block, kind, folder):
            print(f"{case:18s} {box}  pad {spacing:.3f} um from decap Metal1, {BLOCK_CASES[kind]}")


# Flat runs report every marker in the case's own frame, where its neighbours can be found.
def deck_command(paths, gds, name, report, threads):
    return [
        shutil.which("klayout") or "klayout", "-b", "-r", str(paths["deck"]),
        "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"topcell={name}",
        "-rd", f"threads={threads}", "-rd", "run_mode=flat", "-rd", "log=/dev/null",
    ]


def read_markers(report):
    """Marker boxes by rule, and every rule the run reported."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    names = {category.rdb_id(): category.name() for category in database.each_category()}
    markers = {}
    for item in database.each_item():
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
        if box.empty():
            raise ValueError(f"marker without geometry in {report}")
        markers.setdefault(names[item.category_id()], []).append(box)
    return markers, set(names.values())


def owners(layout, top, box):
    """Cells whose Metal1 touches a marker, the case's own shapes named as routing."""
    metal1 = layout.find_layer(*METAL1)
    found = set()
    if metal1 is None:
        return found
    shapes = top.begin_shapes_rec_touching(metal1, box.enlarged(0.002, 0.002))
    while not shapes.at_end():
        cell = layout.cell(shapes.cell_index()).name.split("$")[0]
        found.add("routing" if shapes.cell_index() == top.cell_index() else cell)
        shapes.next()
    return found


def run_case(paths, folder, name, threads):
    """Marker counts by rule, and lines that show where the M1.b markers are."""
    gds, report, log = (folder / f"{name}{suffix}" for suffix in (".gds", ".lyrdb", ".log"))
    report.unlink(missing_ok=True)
    # The deck runs on whatever it finds when the top cell is missing, and reports nothing.
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(name)
    if top is None or top.bbox().empty():
        raise RuntimeError(f"{gds.name} has no top cell {name} with shapes")
    with log.open("w") as out:
        run = subprocess.run(deck_command(paths, gds, name, report, threads), stdout=out,
                             stderr=subprocess.STDOUT, cwd=folder, timeout=1800)
    text = log.read_text()
    if run.returncode != 0 or not report.is_file():
        raise RuntimeError(f"deck exit {run.returncode}, see {log}")
    # A rule that never ran has no category in the report, which is no pass.
    if "Executing rule M1.b" not in text or "completed in" not in text:
        raise RuntimeError(f"{RULE} did not run to the end, see {log}")
    markers, _ = read_markers(report)

    outline = None
    window = folder / f"{name}.window"
    if window.is_file():
        left, bottom, right, upper = map(float, window.read_text().split()[:4])
        outline = db.DBox(left, bottom, right, upper).enlarged(-CUT_MARGIN, -CUT_MARGIN)
    counts, at_cut, seen = Counter(), Counter(), set()
    lines = []
    for rule, boxes in sorted(markers.items()):
        for box in boxes:
            # The deck can report one place twice, once from each side.
            place = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            if place in seen:
                continue
            seen.add(place)
            if outline is not None and not (outline.contains(box.p1) and outline.contains(box.p2)):
                at_cut[rule] += 1
                continue
            counts[rule] += 1
            if rule == RULE:
                beside = ", ".join(sorted(owners(layout, top, box))) or "no Metal1"
                lines.append(f"  {rule} at ({box.left:.3f}, {box.bottom:.3f}) size {box.width():.3f} x {box.height():.3f}: "
                             f"{beside}")
    return counts, at_cut, lines


def check(folder, threads):
    paths = kit_paths()
    if not shutil.which("klayout"):
        sys.exit("klayout is not on PATH")
    cases = {name: expected for name, (_, expected) in CASES.items()}
    for gds in sorted(folder.glob("block_*.gds")):
        cases[gds.stem] = {}
    passed = failed = 0
    details = []
    print(f"{'case':18s} {'expected':>14s} {'found':>14s} {'time s':>7s}  result")
    for name, expected in cases.items():
        start = time.monotonic()
        if not (folder / f"{name}.gds").is_file():
            found, shown, note = None, "-", f"missing {name}.gds"
        else:
            try:
                counts, at_cut, lines = run_case(paths, folder, name, threads)
            except (RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
                found, shown, note = None, "-", str(error)
            else:
                found = dict(counts)
                shown = " ".join(f"{rule}:{count}" for rule, count in sorted(found.items())) or "none"
                note = ("at cut " + " ".join(f"{rule}:{count}" for rule, count in sorted(at_cut.items()))
                        if at_cut else "")
                details += [f"{name}:"] + lines if lines else []
        ok = found == expected
        passed, failed = passed + ok, failed + (not ok)
        wanted = " ".join(f"{rule}:{count}" for rule, count in sorted(expected.items())) or "none"
        print(f"{name:18s} {wanted:>14s} {shown:>14s} {time.monotonic() - start:7.1f}  "
              f"{'pass' if ok else 'FAIL'}  {note}", flush=True)
    if details:
        print("\n".join(details))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["build", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--fill-block", type=Path, help="block GDS with decap cells placed after detailed routing")
    parser.add_argument("--placed-block", type=Path, help="block GDS with decap cells placed before detailed routing")
    parser.add_argument("--threads", type=int, default=4, help="threads of each deck run")
    args = parser.parse_args()
    if args.action == "build":
        build(args.folder.resolve(), {"fill": args.fill_block, "placed": args.placed_block})
        return 0
    return check(args.folder.resolve(), args.threads)


if __name__ == "__main__":
    sys.exit(main())
