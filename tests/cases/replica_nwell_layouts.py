#!/usr/bin/env python3
"""Small layouts around the replica RAMs, checked with the kit's well rules for NW.b1."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

RAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"
RULE = "NW.b1"
ROW_HEIGHT = 3.78
PLACED_GAP = 2.18

NWELL, ACTIV, CONT, METAL1 = (31, 0), (1, 0), (6, 0), (8, 0)
METAL4, VIA4, METAL5, TOPVIA1, TOPMETAL1 = (50, 0), (66, 0), (67, 0), (125, 0), (126, 0)

# Supply joining of flow/pdn.tcl
NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
STRIPE_WIDTH, STRIPE_PITCH, STRIPE_OFFSET = 2.2, 15.12, 3.0
STRAP_WIDTH = 2.2
STRAP_X = {"VDD": 20.0, "VSS": 40.0}

# name: (layout, expected NW.b1 markers)
CASES = {
    "ram_bare": ("one replica RAM, supply pins left open", 0),
    "ram_joined": ("one replica RAM, Metal5 stripes and TopMetal1 straps on its supply pins", 0),
    "pair_bare": (f"MX over R0, {PLACED_GAP} um apart, supply pins left open", 0),
    "pair_joined": (f"MX over R0, {PLACED_GAP} um apart, supplies joined", 0),
    "pair_wide": (f"MX over R0, {PLACED_GAP + ROW_HEIGHT:.2f} um apart, supplies joined", 0),
    "columns_loose": ("the RAM's NWell that reaches its top edge, without the rest of the RAM", 66),
    "grid_only": ("stripes and straps of ram_joined without the RAM", 0),
    "wells_apart": ("two NWell boxes 1.0 um apart, each on its own", 1),
    "wells_tied": ("the same two boxes tied by ntaps and Metal1", 0),
}


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    paths = {
        "gds": kit / "libs.ref/sg13g2_sram/gds" / f"{RAM}.gds",
        "lef": kit / "libs.ref/sg13g2_sram/lef" / f"{RAM}.lef",
        "deck": kit / "libs.tech/klayout/tech/drc/ihp-sg13g2.drc",
    }
    for path in paths.values():
        if not path.is_file():
            sys.exit(f"missing from the kit: {path}")
    return paths


def read_lef(lef):
    """The macro's size, and the Metal4 rectangles of its supply pins as (net, DBox)."""
    size, columns, pin, layer = None, [], None, None
    for line in lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in NETS and layer == "Metal4":
            columns.append((NETS[pin], db.DBox(*map(float, words[1:5]))))
    if size is None or {net for net, _ in columns} != {"VDD", "VSS"}:
        sys.exit(f"no size or no Metal4 supply columns found in {lef}")
    return size, columns


def cut_array(shapes, box, size, pitch, margin):
    inner = box.enlarged(-margin, -margin)
    across = max(1, int((inner.width() - size) // pitch) + 1)
    up = max(1, int((inner.height() - size) // pitch) + 1)
    x0 = inner.center().x - ((across - 1) * pitch + size) / 2
    y0 = inner.center().y - ((up - 1) * pitch + size) / 2
    for i in range(across):
        for j in range(up):
            x, y = x0 + i * pitch, y0 + j * pitch
            shapes.insert(db.DBox(x, y, x + size, y + size))


class Builder:
    def __init__(self, paths):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.layout.read(str(paths["gds"]))
        self.ram = self.layout.cell(RAM)
        if self.ram is None:
            sys.exit(f"{paths['gds']} has no cell {RAM}")
        (self.width, self.height), self.columns = read_lef(paths["lef"])
        self.layers = {spec: self.layout.layer(*spec) for spec in
                       (NWELL, ACTIV, CONT, METAL1, METAL4, VIA4, METAL5, TOPVIA1, TOPMETAL1)}

    def new_top(self, name):
        return self.layout.create_cell(name)

    def place(self, top, mirrored, y):
        # DEF places by the lower-left corner of the outline, so a mirrored RAM sits one height higher.
        trans = db.DCplxTrans(1, 0, True, 0, y + self.height) if mirrored else db.DCplxTrans(0, y)
        top.insert(db.DCellInstArray(self.ram.cell_index(), trans))

    def supply_grid(self, top, mirrored, y):
        """Metal5 stripes over the RAM's supply columns with Via4 at each crossing of the same net."""
        metal5, via4 = top.shapes(self.layers[METAL5]), top.shapes(self.layers[VIA4])
        stripes = {"VDD": [], "VSS": []}
        for net, start in (("VSS", STRIPE_OFFSET), ("VDD", STRIPE_OFFSET + STRIPE_PITCH / 2)):
            centre = start
            while centre + STRIPE_WIDTH / 2 <= self.height:
                band = db.DBox(0, centre - STRIPE_WIDTH / 2, self.width, centre + STRIPE_WIDTH / 2)
                crossed = [box & band for column_net, box in self.columns
                           if column_net == net and box.overlaps(band)]
                if crossed:
                    left = min(box.left for box in crossed)
                    right = max(box.right for box in crossed)
                    stripe = db.DBox(left, band.bottom, right, band.top)
                    placed = self.to_top(stripe, mirrored, y)
                    metal5.insert(placed)
                    stripes[net].append(placed)
                    for box in crossed:
                        cut_array(via4, self.to_top(box, mirrored, y), 0.19, 0.48, 0.1)
                centre += STRIPE_PITCH
        return stripes

    def to_top(self, box, mirrored, y):
        if mirrored:
            return db.DBox(box.left, y + self.height - box.top, box.right, y + self.height - box.bottom)
        return box.moved(0, y)

    def straps(self, top, stripes, bottom, upper):
        """TopMetal1 straps across every stripe of their net, which puts VDD! and VDDARRAY! on one net."""
        metal, via = top.shapes(self.layers[TOPMETAL1]), top.shapes(self.layers[TOPVIA1])
        for net, x in STRAP_X.items():
            strap = db.DBox(x, bottom, x + STRAP_WIDTH, upper)
            metal.insert(strap)
            for stripe in stripes[net]:
                cut_array(via, stripe & strap, 0.42, 0.84, 0.42)

    def ram_case(self, name, placements, joined):
        top = self.new_top(name)
        stripes = {"VDD": [], "VSS": []}
        for mirrored, y in placements:
            self.place(top, mirrored, y)
            if joined:
                for net, found in self.supply_grid(top, mirrored, y).items():
                    stripes[net] += found
        if joined:
            self.straps(top, stripes, 0, max(y for _, y in placements) + self.height)
        return top

    def grid_only(self, name):
        top = self.new_top(name)
        stripes = self.supply_grid(top, False, 0)
        self.straps(top, stripes, 0, self.height)
        return top

    def columns_loose(self, name):
        top = self.new_top(name)
        nwell = db.Region(self.ram.begin_shapes_rec(self.layers[NWELL])).merged()
        edge = db.DBox(0, self.height - 0.5, self.width, self.height).to_itype(self.layout.dbu)
        top.shapes(self.layers[NWELL]).insert(nwell.interacting(db.Region(edge)))
        return top

    def wells(self, name, tied):
        top = self.new_top(name)
        for left in (0.0, 4.0):
            top.shapes(self.layers[NWELL]).insert(db.DBox(left, 0, left + 3.0, 6.0))
            if tied:
                top.shapes(self.layers[ACTIV]).insert(db.DBox(left + 1.0, 2.5, left + 2.0, 3.5))
                top.shapes(self.layers[CONT]).insert(db.DBox(left + 1.42, 2.92, left + 1.58, 3.08))
        if tied:
            top.shapes(self.layers[METAL1]).insert(db.DBox(1.3, 2.8, 5.7, 3.2))
        return top

    def write(self, top, path):
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(top.cell_index())
        self.layout.write(str(path), options)


def clip_block(block_gds, folder):
    """The western replica pair cut from the built block, with everything the block puts over it."""
    layout = db.Layout()
    layout.read(str(block_gds))
    top = layout.top_cell()
    rams = [inst for inst in top.each_inst() if inst.cell.name == RAM]
    if len(rams) < 2:
        sys.exit(f"{block_gds} has {len(rams)} instances of {RAM}")
    west = min(inst.dbbox().left for inst in rams)
    pair = [inst.dbbox() for inst in rams if abs(inst.dbbox().left - west) < 1e-3]
    outline = pair[0]
    for box in pair[1:]:
        outline += box
    clipped = layout.cell(layout.clip(top.cell_index(), outline))
    clipped.name = "block_clip"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(clipped.cell_index())
    layout.write(str(folder / "block_clip.gds"), options)
    return outline


def build(folder, block_gds):
    paths = kit_paths()
    folder.mkdir(parents=True, exist_ok=True)
    builder = Builder(paths)
    height = builder.height
    tops = {
        "ram_bare": builder.ram_case("ram_bare", [(False, 0)], False),
        "ram_joined": builder.ram_case("ram_joined", [(False, 0)], True),
        "pair_bare": builder.ram_case("pair_bare", [(False, 0), (True, height + PLACED_GAP)], False),
        "pair_joined": builder.ram_case("pair_joined", [(False, 0), (True, height + PLACED_GAP)], True),
        "pair_wide": builder.ram_case("pair_wide", [(False, 0), (True, height + PLACED_GAP + ROW_HEIGHT)], True),
        "columns_loose": builder.columns_loose("columns_loose"),
        "grid_only": builder.grid_only("grid_only"),
        "wells_apart": builder.wells("wells_apart", False),
        "wells_tied": builder.wells("wells_tied", True),
    }
    for name, top in tops.items():
        builder.write(top, folder / f"{name}.gds")
        print(f"{name:14s} {top.dbbox()}  {CASES[name][0]}")
    if block_gds:
        outline = clip_block(block_gds, folder)
        print(f"{'block_clip':14s} {outline}  western replica pair of {block_gds}")


def deck_command(paths, gds, name, report):
    return [
        shutil.which("klayout") or "klayout", "-b", "-r", str(paths["deck"]),
        "-rd", f"input={gds}", "-rd", f"report={report}",
        "-rd", f"top_cell={name}", "-rd", f"topcell={name}",
        "-rd", "thr=4", "-rd", "threads=4", "-rd", "run_mode=deep", "-rd", "log=/dev/null",
        "-rd", "no_recommended=false", "-rd", "no_feol=true", "-rd", "no_beol=true",
        "-rd", "no_offgrid=true", "-rd", "no_angle=true", "-rd", "no_pin=true",
        "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay",
    ]


def markers(report):
    """NW.b1 marker boxes, and the names of all rules the run reported."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    names = {category.rdb_id(): category.name() for category in database.each_category()}
    boxes = []
    for item in database.each_item():
        if names.get(item.category_id()) != RULE:
            continue
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
        boxes.append(box)
    return boxes, set(names.values())


def describe(boxes):
    if not boxes:
        return ""
    extent = db.DBox()
    for box in boxes:
        extent += box
    sizes = sorted({(round(box.width(), 3), round(box.height(), 3)) for box in boxes})
    shown = ", ".join(f"{w:g}x{h:g}" for w, h in sizes[:3]) + (" ..." if len(sizes) > 3 else "")
    return f"sizes {shown}; extent x {extent.left:g}..{extent.right:g}, y {extent.bottom:g}..{extent.top:g}"


def check(folder):
    paths = kit_paths()
    if not shutil.which("klayout"):
        sys.exit("klayout is not on PATH")
    cases = dict(CASES)
    if (folder / "block_clip.gds").is_file():
        cases["block_clip"] = ("western replica pair cut from the built block", 0)
    passed = failed = 0
    print(f"{'case':14s} {'expected':>8s} {'found':>6s} {'time s':>7s}  result")
    for name, (_, expected) in cases.items():
        gds, report, log = (folder / f"{name}{suffix}" for suffix in (".gds", ".lyrdb", ".log"))
        report.unlink(missing_ok=True)
        start = time.monotonic()
        if not gds.is_file():
            found, detail, rules = None, f"missing {gds}", set()
        else:
            with log.open("w") as out:
                run = subprocess.run(deck_command(paths, gds, name, report), stdout=out, stderr=subprocess.STDOUT,
                                     cwd=folder, timeout=3600)
            if run.returncode != 0 or not report.is_file():
                found, detail, rules = None, f"deck exit {run.returncode}, see {log}", set()
            else:
                boxes, rules = markers(report)
                found, detail = len(boxes), describe(boxes)
        # A report without the rule's category means the rule never ran, which is no pass.
        if found is not None and RULE not in rules and "Executing rule NW.b1" not in log.read_text():
            found, detail = None, f"{RULE} did not run, see {log}"
        ok = found == expected
        passed, failed = passed + ok, failed + (not ok)
        shown = "-" if found is None else str(found)
        print(f"{name:14s} {expected:8d} {shown:>6s} {time.monotonic() - start:7.1f}  {'pass' if ok else 'FAIL'}  {detail}",
              flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["build", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--block", type=Path, help="built block GDS to cut the western replica pair from")
    args = parser.parse_args()
    if args.action == "build":
        build(args.folder.resolve(), args.block)
        return 0
    return check(args.folder.resolve())


if __name__ == "__main__":
    sys.exit(main())
