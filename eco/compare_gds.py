#!/usr/bin/env python3
# Layer-by-layer XOR of two GDS files of the same top cell

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

HELD_LAYERS = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
MAX_THREADS = 4
VIA_PREFIX = "VIA_"


def default_layer_file():
    candidates = [
        os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"),
        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.lyp"),
    ]
    for path in candidates:
        if os.path.isfile(path):
            return path
    return candidates[0]


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout


def used_layers(layout):
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


# Cell placements

def placements(layout):
    # Vias are streamed as VIA_* cells placed in the top cell, so a rerouted net moves them. They
    # are left to the layer XOR and only real cells are compared here.
    cells = {}
    for cell in layout.each_cell():
        instances = Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            child = layout.cell(array.cell_index).name
            if child.startswith(VIA_PREFIX):
                continue
            placement = str(array.cplx_trans) if array.is_complex() else str(array.trans)
            if array.is_regular_array():
                placement += f" {array.a} {array.b} {array.na}x{array.nb}"
            instances[(child, placement)] += 1
        cells[cell.name] = instances
    return cells


def flat_counts(layout):
    counts = Counter({layout.top_cell().cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        parent = counts[cell_index]
        if parent:
            for instance in layout.cell(cell_index).each_inst():
                counts[instance.cell_index] += parent * instance.cell_inst.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def own_texts(layout, index):
    texts = {}
    for cell in layout.each_cell():
        found = Counter()
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found[(shape.text_string, str(shape.text_trans))] += 1
        if found:
            texts[cell.name] = found
    return texts


def shape_count(layout, index, texts, counts):
    # Shapes are counted per cell and weighted by placements. Region.count() is no shape count
    # in deep mode, because the deep store splits large polygons.
    if index is None:
        return 0
    total = 0
    for cell in layout.each_cell():
        placed = counts.get(cell.name, 0)
        if placed:
            total += placed * (cell.shapes(index).size() - sum(texts.get(cell.name, Counter()).values()))
    return total


def text_difference(texts_a, texts_b, counts_a, counts_b):
    # Labels are compared cell by cell and weighted by how often each cell is placed, which
    # equals a flat compare only when both files place the same cells. The caller checks that.
    total_a = sum(sum(found.values()) * counts_a.get(name, 0) for name, found in texts_a.items())
    total_b = sum(sum(found.values()) * counts_b.get(name, 0) for name, found in texts_b.items())
    differ = 0
    for name in set(texts_a) | set(texts_b):
        found_a, found_b = texts_a.get(name, Counter()), texts_b.get(name, Counter())
        for key in set(found_a) | set(found_b):
            differ += abs(found_a[key] * counts_a.get(name, 0) - found_b[key] * counts_b.get(name, 0))
    return total_a, total_b, differ


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("before", help="GDS of the base layout")
    parser.add_argument("after", help="GDS of the ECO layout")
    parser.add_argument("--held", default=",".join(HELD_LAYERS),
                        help="comma-separated layer names that must not change (every datatype)")
    parser.add_argument("--layers", default=default_layer_file(), help="KLayout layer properties file of the kit")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--flat", action="store_true", help="flatten instead of the hierarchical (deep) mode")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(code):
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        sys.exit(code)

    start = time.time()
    threads = max(1, min(args.threads, MAX_THREADS))
    held = [name for name in args.held.split(",") if name]
    try:
        names = read_layer_names(args.layers)
        layout_a = read_layout(args.before)
        layout_b = read_layout(args.after)
    except Exception as error:
        say(f"ERROR: {error}")
        finish(1)
    top_a, top_b = layout_a.top_cell(), layout_b.top_cell()
    say(f"before: {args.before} (top {top_a.name}, {layout_a.cells()} cells)")
    say(f"after:  {args.after} (top {top_b.name}, {layout_b.cells()} cells)")
    say(f"mode:   {'flat' if args.flat else 'deep'}, {threads} threads, read in {time.time() - start:.1f} s")
    failures = []
    if top_a.name != top_b.name:
        failures.append(f"top cells differ ({top_a.name}, {top_b.name})")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        say(f"ERROR: database units differ ({layout_a.dbu}, {layout_b.dbu})")
        finish(1)
    dbu = layout_a.dbu

    # Cell placements
    placed_a, placed_b = placements(layout_a), placements(layout_b)
    moved_cells = sorted(name for name in set(placed_a) | set(placed_b) if placed_a.get(name) != placed_b.get(name))
    say(f"cell placements (vias excluded): {'identical' if not moved_cells else 'differ in ' + ', '.join(moved_cells[:10])}")
    counts_a, counts_b = flat_counts(layout_a), flat_counts(layout_b)
    say()

    # Layer names
    layers_a, layers_b = used_layers(layout_a), used_layers(layout_b)
    keys = sorted(set(layers_a) | set(layers_b))
    unnamed = [key for key in keys if key not in names]
    for key in unnamed:
        say(f"ERROR: layer {key[0]}/{key[1]} has no name in {args.layers}")
    if unnamed:
        failures.append(f"{len(unnamed)} unnamed layers")

    store = None
    if not args.flat:
        store = db.DeepShapeStore()
        store.threads = threads

    def region(layout, layers, key):
        if key not in layers:
            return db.Region()
        shapes = layout.top_cell().begin_shapes_rec(layers[key])
        result = db.Region(shapes, store) if store is not None else db.Region(shapes)
        result.threads = threads
        return result

    header = (f"| {'layer':<20} | {'GDS':>6} | {'shapes before':>13} | {'shapes after':>12} | {'XOR shapes':>10} "
              f"| {'XOR area um2':>12} | {'labels':>14} | changed | held |")
    say(header)
    say("|" + "|".join("-" * (len(part)) for part in header.split("|")[1:-1]) + "|")
    changed = []
    held_changed = []
    for key in keys:
        layer_start = time.time()
        name = names.get(key, "(unnamed)")
        region_a, region_b = region(layout_a, layers_a, key), region(layout_b, layers_b, key)
        texts_a = own_texts(layout_a, layers_a[key]) if key in layers_a else {}
        texts_b = own_texts(layout_b, layers_b[key]) if key in layers_b else {}
        shapes_a = shape_count(layout_a, layers_a.get(key), texts_a, counts_a)
        shapes_b = shape_count(layout_b, layers_b.get(key), texts_b, counts_b)
        # A deep XOR is cut at cell boundaries, so it is flattened and merged before counting.
        difference = region_a ^ region_b
        xor_count, xor_area = 0, 0.0
        if not difference.is_empty():
            difference = difference.flatten().merged()
            xor_count = difference.count()
            xor_area = difference.area() * dbu * dbu
        label_text = "-"
        label_differ = 0
        if not moved_cells:
            labels_a, labels_b, label_differ = text_difference(texts_a, texts_b, counts_a, counts_b)
            if labels_a or labels_b:
                label_text = f"{label_differ} of {max(labels_a, labels_b)}"
        is_changed = xor_count > 0 or label_differ > 0 or shapes_a != shapes_b
        is_held = name.split(".")[0] in held
        if is_changed:
            changed.append(name)
            if is_held:
                held_changed.append(name)
        say(f"| {name:<20} | {key[0]:>3}/{key[1]:<2} | {shapes_a:>13} | {shapes_b:>12} | {xor_count:>10} | {xor_area:>12.3f} "
            f"| {label_text:>14} | {'yes' if is_changed else 'no':<7} | {'yes' if is_held else '':<4} |")
        if os.environ.get("COMPARE_GDS_TIMES"):
            print(f"  {name}: {time.time() - layer_start:.1f} s", file=sys.stderr)
    say()

    # Verdict
    present = {names.get(key, "").split(".")[0] for key in keys}
    absent = [name for name in held if name not in present]
    say(f"changed layers: {' '.join(changed) if changed else 'none'}")
    masks = list(dict.fromkeys(name.split(".")[0] for name in changed))
    say(f"changed masks: {' '.join(masks) if masks else 'none'}")
    say(f"held layers: {' '.join(held)}" + (f" ({' '.join(absent)} in neither file)" if absent else ""))
    if moved_cells:
        say("labels were not compared because the cell placements differ")
    if held_changed:
        failures.append(f"held layers changed: {' '.join(held_changed)}")
    say(f"run time {time.time() - start:.1f} s")
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
        finish(1)
    say("PASS: no held layer changed")
    finish(0)


if __name__ == "__main__":
    main()
