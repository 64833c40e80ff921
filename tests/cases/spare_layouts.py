#!/usr/bin/env python3
"""Spare clusters added to a built layout and netlist, with the bad variants that the spare checks must reject."""

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_reach  # noqa: E402

KINDS = [("nand2", "sg13g2_nand2_1", 4), ("nor2", "sg13g2_nor2_1", 4), ("inv", "sg13g2_inv_1", 4),
         ("aoi21", "sg13g2_a21oi_1", 2), ("oai21", "sg13g2_o21ai_1", 2), ("mux2", "sg13g2_mux2_1", 2),
         ("xor2", "sg13g2_xor2_1", 2), ("xnor2", "sg13g2_xnor2_1", 2), ("buf", "sg13g2_buf_4", 2),
         ("flop", "sg13g2_sdfrbpq_1", 4), ("tielo", "sg13g2_tielo", 9)]
TIE_LOADS = 8
CLOCK_ROOTS = {"core": "u_core_root_gate.gclk", "core_free": "u_core_free_gate.gclk",
               "adc": "u_adc_clk_mux.clk", "hclk": "u_hclk_mux.clk"}
UNITS = 1000
SITE = 480
ROW_HEIGHT = 3780
# Lattice pitch of the cluster centres, under the 300 um reach so that a cluster's spread keeps its sites covered
PITCH = 250.0
MARGIN = 15.0


class Library:
    def __init__(self, path):
        self.width = {}
        self.pins = {}
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.pins[master] = []
                elif words[0] == "SIZE" and master:
                    self.width[master] = round(float(words[1]) * UNITS)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    self.pins[master].append((pin, words[1]))

    def inputs(self, master):
        return [pin for pin, direction in self.pins[master] if direction == "INPUT"]

    def outputs(self, master):
        return [pin for pin, direction in self.pins[master] if direction == "OUTPUT"]


# Statements of a DEF section, each with the lines it spans
def statements(lines, start):
    index = start + 1
    while not lines[index].startswith("END "):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        yield first, index


# A layout that already holds spares is taken back to none: their components, their nets and their pins on
# other nets go, and the section counts follow.
SPARE_PIN = re.compile(r" \( spare_\S+ \S+ \)")


def strip_spares(lines):
    kept = []
    section = None
    dropped = {"COMPONENTS": 0, "NETS": 0}
    skipping = False
    heads = {}
    for line in lines:
        if not line.startswith(" "):
            words = line.split()
            if words and words[0] in dropped:
                section = words[0]
                heads[section] = len(kept)
            elif words[:1] == ["END"]:
                section = None
        if section and line.startswith("    - spare_"):
            dropped[section] += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        if section == "NETS" and " ( spare_" in line:
            line = SPARE_PIN.sub("", line)
        kept.append(line)
    for section, index in heads.items():
        count = int(kept[index].split()[1]) - dropped[section]
        kept[index] = f"{section} {count} ;\n"
    return kept, dropped["COMPONENTS"]


class Layout:
    def __init__(self, path, library):
        with open(path) as handle:
            self.lines, self.stripped = strip_spares(handle.readlines())
        self.path = path
        self.library = library
        self.section = {}
        for index, line in enumerate(self.lines):
            word = line.split(" ", 1)[0].strip()
            if word in ("COMPONENTS", "NETS", "END") and not line.startswith(" "):
                self.section[line.split()[0] if word != "END" else "END " + line.split()[1]] = index
        self.rows = []
        self.blockages = []
        for line in self.lines[:self.section["COMPONENTS"]]:
            words = line.split()
            if words and words[0] == "ROW":
                self.rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11]),
                                  words[5]))
        self.components = {}
        for first, last in statements(self.lines, self.section["COMPONENTS"]):
            text = " ".join(self.lines[first:last])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient, status)
        for index, line in enumerate(self.lines):
            if line.startswith("BLOCKAGES"):
                for first, last in statements(self.lines, index):
                    statement = " ".join(self.lines[first:last])
                    if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
                        numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                        self.blockages.append(tuple(numbers[:4]))
                break

    # Net of every RESET_B pin, by instance
    def reset_nets(self):
        resets = {}
        for first, last in statements(self.lines, self.section["NETS"]):
            text = " ".join(self.lines[first:last]).split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if pin == "RESET_B":
                    resets[inst] = self.lines[first].split()[1]
        return resets

    # One scan link: a net from one scan flop's Q to exactly one other's SCD
    def scan_link(self):
        for first, last in statements(self.lines, self.section["NETS"]):
            text = " ".join(self.lines[first:last]).split(" + ")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            ends = {pin: inst for inst, pin in pins if pin in ("Q", "SCD")}
            if [pin for _, pin in pins].count("SCD") == 1 and len(ends) == 2:
                if all(self.components.get(inst, ("",))[0].startswith("sg13g2_sdfrbp") for inst in ends.values()):
                    return self.lines[first].split()[1], ends
        raise ValueError("no scan link between two scan flops")


class Sites:
    """Free row sites of a placed layout, as gaps per row."""

    def __init__(self, layout):
        self.rows = {}
        taken = {}
        for x0, y, x1, orient in layout.rows:
            self.rows.setdefault(y, []).append((x0, x1, orient))
            taken.setdefault(y, [])
        for master, x, y, _, _ in layout.components.values():
            width = layout.library.width.get(master)
            if width is not None and y in taken:
                taken[y].append((x, x + width))
        for bx0, by0, bx1, by1 in layout.blockages:
            for y in taken:
                if y < by1 and y + ROW_HEIGHT > by0:
                    taken[y].append((bx0, bx1))
        self.gaps = {}
        for y, segments in self.rows.items():
            gaps = []
            for x0, x1, orient in segments:
                cursor = x0
                for start, end in sorted(taken[y]):
                    if end <= cursor or start >= x1:
                        continue
                    if start > cursor:
                        gaps.append((cursor, start, x0, orient))
                    cursor = max(cursor, end)
                if cursor < x1:
                    gaps.append((cursor, x1, x0, orient))
            self.gaps[y] = sorted(gaps)
        self.ys = sorted(self.gaps)

    # Nearest legal free site for a cell of `width` to (x, y), taken from its gap
    def take(self, x, y, width, fits):
        for window in (60000, 150000, 400000):
            best = self.search(x, y, width, window, fits)
            if best:
                break
        if best is None:
            raise ValueError(f"no free site near ({x / UNITS:.1f}, {y / UNITS:.1f}) um")
        _, row_y, index, place, orient = best
        start, end, origin, row_orient = self.gaps[row_y].pop(index)
        if place > start:
            self.gaps[row_y].append((start, place, origin, row_orient))
        if place + width < end:
            self.gaps[row_y].append((place + width, end, origin, row_orient))
        self.gaps[row_y].sort()
        return place, row_y, orient

    def search(self, x, y, width, window, fits):
        best = None
        first = bisect.bisect_left(self.ys, y - window)
        for row_y in self.ys[first:bisect.bisect_right(self.ys, y + window)]:
            for index, (start, end, origin, orient) in enumerate(self.gaps[row_y]):
                low = origin + -(-(start - origin) // SITE) * SITE
                high = origin + ((end - width - origin) // SITE) * SITE
                if high < low:
                    continue
                place = min(max(origin + round((x - origin) / SITE) * SITE, low), high)
                if not fits((place + width / 2) / UNITS, (row_y + ROW_HEIGHT / 2) / UNITS):
                    continue
                cost = abs(place - x) + abs(row_y - y)
                if best is None or cost < best[0]:
                    best = (cost, row_y, index, place, orient)
        return best


# Cluster centres: a staggered lattice over the core domain's sites and a start near the middle of the others,
# then clusters added near the worst site until every site is within reach less the margin
def cluster_targets(floorplan, points):
    targets = []
    for domain in spare_reach.DOMAINS:
        x, y, reach = points[domain]
        room = interior(floorplan, domain, x, y)
        centres = []
        if domain == "core":
            for row, along in enumerate(numpy_range(y.min(), y.max(), PITCH)):
                offset = PITCH if row % 2 else 0.0
                for across in numpy_range(x.min() + offset, x.max(), 2 * PITCH):
                    centres.append(nearest_site(points[domain], room, across, along))
        else:
            centres.append(nearest_site(points[domain], room, x.mean(), y.mean()))
        centres = sorted(set(centres))
        while True:
            found = spare_reach.worst(points[domain], centres)
            if found[4] <= -MARGIN:
                break
            centres.append(best_cover(points[domain], room, centres, found))
        targets += [(domain, cx, cy) for cx, cy in centres]
    return targets


# Sites with room for a cluster around them: 25 um inside the domain's own region, or clear of the adc region
def interior(floorplan, domain, x, y):
    edge = 25.0
    if domain == "core":
        grown = [(x0 - edge, y0 - edge, x1 + edge, y1 + edge)
                 for x0, y0, x1, y1 in floorplan.regions[spare_reach.DOMAIN_REGIONS["adc"]]]
        return ~spare_reach.inside(x, y, grown)
    shrunk = [(x0 + edge, y0 + edge, x1 - edge, y1 - edge)
              for x0, y0, x1, y1 in floorplan.regions[spare_reach.DOMAIN_REGIONS[domain]] if x1 - x0 > 2 * edge]
    return spare_reach.inside(x, y, shrunk)


# Of the roomy sites near an uncovered one, the one that would bring the most uncovered sites within reach
def best_cover(points, room, centres, found):
    x, y, reach = points
    cx = numpy.array([centre[0] for centre in centres])
    cy = numpy.array([centre[1] for centre in centres])
    nearest = numpy.full(x.shape, numpy.inf)
    for start in range(0, len(cx), 64):
        block = numpy.abs(x[:, None] - cx[None, start:start + 64]) + numpy.abs(y[:, None] - cy[None, start:start + 64])
        nearest = numpy.minimum(nearest, block.min(axis=1))
    open_sites = nearest - reach > -MARGIN
    ox, oy, oreach = x[open_sites], y[open_sites], reach[open_sites]
    near = room & (numpy.abs(x - found[0]) + numpy.abs(y - found[1]) <= found[3] - MARGIN - 40.0)
    candidates = numpy.flatnonzero(near)[::7]
    if not len(candidates):
        return nearest_site(points, room, found[0], found[1])
    best, best_count = None, -1
    for index in candidates:
        count = int((numpy.abs(ox - x[index]) + numpy.abs(oy - y[index]) <= oreach - MARGIN - 40.0).sum())
        if count > best_count:
            best, best_count = index, count
    return float(x[best]), float(y[best])


def numpy_range(low, high, step):
    values = []
    value = low
    while value <= high + step / 2:
        values.append(value)
        value += step
    return values


def nearest_site(points, room, x, y):
    px, py = points[0][room], points[1][room]
    index = int(((px - x) ** 2 + (py - y) ** 2).argmin())
    return float(px[index]), float(py[index])


class Spares:
    def __init__(self, library, sites, targets, floorplan):
        self.library = library
        self.clusters = []
        counts = {}
        ordered = sorted(targets, key=lambda target: (spare_reach.DOMAINS.index(target[0]), -target[2], target[1]))
        for domain, x, y in ordered:
            number = counts.get(domain, 0)
            counts[domain] = number + 1
            prefix = f"spare_{domain}_{number:02d}"
            cells = []
            for kind, master, count in sorted(KINDS, key=lambda kind: -library.width[kind[1]]):
                for index in range(count):
                    place = sites.take(round(x * UNITS), round(y * UNITS), library.width[master],
                                       lambda px, py: spare_reach.allowed(floorplan, domain, px, py))
                    cells.append((f"{prefix}_{kind}_{index}", kind, master) + place)
            cells.sort(key=lambda cell: [KINDS.index(next(k for k in KINDS if k[0] == cell[1])), cell[0]])
            self.clusters.append({"name": prefix, "domain": domain, "cells": cells})
            if not spare_reach.allowed(floorplan, domain, *self.centre(self.clusters[-1])):
                raise ValueError(f"{prefix} stands outside its domain's area")

    def centre(self, cluster):
        xs = [cell[3] for cell in cluster["cells"]] + [cell[3] + self.library.width[cell[2]] for cell in cluster["cells"]]
        ys = [cell[4] for cell in cluster["cells"]] + [cell[4] + ROW_HEIGHT for cell in cluster["cells"]]
        return (min(xs) + max(xs)) / 2 / UNITS, (min(ys) + max(ys)) / 2 / UNITS

    # Tie connections: every input in order, eight to a tie net; flop clock and reset come last, so that
    # before the tree is built they can sit on the clock and reset nets instead
    def ties(self, cluster, tied_clock):
        inputs = []
        late = []
        for name, kind, master, *_ in cluster["cells"]:
            if kind == "tielo":
                continue
            for pin in self.library.inputs(master):
                (late if pin in ("CLK", "RESET_B") else inputs).append((name, pin))
        order = inputs + late
        nets = {}
        for index, (name, pin) in enumerate(order):
            if not tied_clock and pin in ("CLK", "RESET_B"):
                continue
            nets.setdefault(f"{cluster['name']}_tie_{index // TIE_LOADS}", []).append((name, pin))
        ties = [cell[0] for cell in cluster["cells"] if cell[1] == "tielo"]
        return {f"{cluster['name']}_tie_{index}": (tie, nets.get(f"{cluster['name']}_tie_{index}", []))
                for index, tie in enumerate(ties)}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# One DEF variant of a layout with spares
def write_def(layout, spares, path, tied_clock, resets=None, drop=(), removed=(), unlocked=(), moved=(), resized=(),
              chain=None, untied=None, heavy=None):
    components = []
    nets = {}
    additions = {}
    removals = {}
    for cluster in spares.clusters:
        if cluster["name"] in drop:
            continue
        for name, kind, master, x, y, orient in cluster["cells"]:
            if name in removed:
                continue
            if name in moved:
                x += 10 * SITE
            if name in resized:
                master = resized[name]
            status = "PLACED" if name in unlocked else "FIXED"
            components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        for net, (tie, loads) in spares.ties(cluster, tied_clock).items():
            nets[net] = [(tie, "L_LO")] + [load for load in loads if load[0] not in removed]
        if not tied_clock:
            for name, kind, *_ in cluster["cells"]:
                if kind != "flop":
                    continue
                index = int(name.rsplit("_", 1)[1])
                root = CLOCK_ROOTS["core_free" if cluster["domain"] == "core" and index == 3 else cluster["domain"]]
                additions.setdefault(root, []).append((name, "CLK"))
                additions.setdefault(resets[cluster["name"]], []).append((name, "RESET_B"))

    # A spare flop in the middle of a scan link
    if chain:
        link, ends, flop = chain
        removals[link] = [(ends["SCD"], "SCD")]
        additions.setdefault(link, []).append((flop, "SCD"))
        nets["spare_chain_link"] = [(flop, "Q"), (ends["SCD"], "SCD")]
        for net, pins in nets.items():
            if (flop, "SCD") in pins and net != "spare_chain_link":
                pins.remove((flop, "SCD"))

    # An input taken off its tie net onto a functional net, and a tie net given a ninth load
    if untied:
        pin, target = untied
        for pins in nets.values():
            if pin in pins:
                pins.remove(pin)
        additions.setdefault(target, []).append(pin)
    if heavy:
        source, target = heavy
        moving = [pin for pin in nets[source] if pin[1] != "L_LO"][0]
        nets[source].remove(moving)
        nets[target].append(moving)

    lines = layout.lines
    components_at = layout.section["COMPONENTS"]
    nets_at = layout.section["NETS"]
    with open(path + ".part", "w") as out:
        out.write(f"# Written by tests/cases/spare_layouts.py from {os.path.abspath(layout.path)}\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            if index == components_at:
                count = int(line.split()[1])
                out.write(f"COMPONENTS {count + len(components)} ;\n")
            elif index == nets_at:
                count = int(line.split()[1])
                out.write(f"NETS {count + len(nets)} ;\n")
            elif line.startswith("END COMPONENTS"):
                out.writelines(components)
                out.write(line)
            elif line.startswith("END NETS"):
                for net, pins in nets.items():
                    out.write(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n")
                out.write(line)
            elif index > nets_at and line.startswith("    - ") and line.split()[1] in (set(additions) | set(removals)):
                name = line.split()[1]
                last = index
                while not lines[last].rstrip().endswith(";"):
                    last += 1
                text = "".join(lines[index:last + 1])
                for inst, pin in removals.get(name, []):
                    if f" ( {inst} {pin} )" not in text:
                        raise ValueError(f"no pin {inst} {pin} on net {name}")
                    text = text.replace(f" ( {inst} {pin} )", "")
                extra = " ".join(f"( {inst} {pin} )" for inst, pin in additions.get(name, []))
                out.write(text.replace(f"- {name} ", f"- {name} {extra} ", 1))
                index = last
            else:
                out.write(line)
            index += 1
    missing = (set(additions) | set(removals)) - {line.split()[1] for line in lines[nets_at + 1:layout.section["END NETS"]]
                                                  if line.startswith("    - ")}
    if missing:
        raise ValueError(f"nets not found in {layout.path}: {sorted(missing)[:3]}")
    os.replace(path + ".part", path)


# Spare instances at the end of a flat netlist, tied as after the clock tree
def write_netlist(source, spares, path, chain=False):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^\s*wire\s+spare_\w+\s*;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*sg13g2_\w+\s+spare_\w+\s*\([^;]*\);\n", "", text, flags=re.M)
    end = text.rindex("endmodule")
    wires = []
    cells = []
    first_flop = None
    for cluster in spares.clusters:
        ties = spares.ties(cluster, True)
        connection = {}
        for net, (tie, loads) in ties.items():
            wires.append(net)
            connection[(tie, "L_LO")] = net
            for load in loads:
                connection[load] = net
        for name, kind, master, *_ in cluster["cells"]:
            if kind == "flop" and first_flop is None:
                first_flop = name
            pins = [(pin, connection.get((name, pin), "")) for pin, direction in spares.library.pins[master]
                    if direction in ("INPUT", "OUTPUT")]
            cells.append([master, name, pins])

    if chain:
        # A spare flop between a scan flop's SCD and the net that fed it
        match = re.search(r"sg13g2_sdfrbpq_\d\s+(\S+)\s*\(([^;]*?)\.SCD\(([A-Za-z_][\w$]*)\)", text)
        if not match:
            raise ValueError("no scan flop with a plain SCD net")
        head = text[:match.start(3)]
        text = head + "spare_chain_link" + text[match.end(3):]
        end = text.rindex("endmodule")
        wires.append("spare_chain_link")
        for cell in cells:
            if cell[1] == first_flop:
                cell[2] = [(pin, match.group(3) if pin == "SCD" else "spare_chain_link" if pin == "Q" else net)
                           for pin, net in cell[2]]

    lines = [f" wire {wire};\n" for wire in wires]
    for master, name, pins in cells:
        lines.append(f" {master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins) + ");\n")
    with open(path + ".part", "w") as out:
        out.write(f"// Written by tests/cases/spare_layouts.py from {os.path.abspath(source)}\n")
        out.write(text[:end])
        out.writelines(lines)
        out.write(text[end:])
    os.replace(path + ".part", path)


def nearest_resets(layout, spares, resets, floorplan):
    found = {}
    flops = []
    for inst, net in resets.items():
        if inst in layout.components:
            _, x, y, _, _ = layout.components[inst]
            flops.append((x / UNITS, y / UNITS, net))
    for cluster in spares.clusters:
        cx, cy = spares.centre(cluster)
        best = None
        for x, y, net in flops:
            domain = "core"
            for name, region in spare_reach.DOMAIN_REGIONS.items():
                if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in floorplan.regions[region]):
                    domain = name
            if domain != cluster["domain"]:
                continue
            distance = abs(x - cx) + abs(y - cy)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            raise ValueError(f"no reset net for {cluster['name']}")
        found[cluster["name"]] = best[1]
    return found


def build(arguments):
    os.makedirs(arguments.out, exist_ok=True)

    library = Library(arguments.lef)
    floorplan = spare_reach.Floorplan(arguments.regions)
    points = spare_reach.sample(floorplan, 5.0)
    layout = Layout(arguments.place, library)
    sites = Sites(layout)
    spares = Spares(library, sites, cluster_targets(floorplan, points), floorplan)

    # The cluster removed is the adc domain's northmost, where no neighbour reaches its sites.
    centres = {domain: [] for domain in spare_reach.DOMAINS}
    for cluster in spares.clusters:
        centres[cluster["domain"]].append(spares.centre(cluster) + (cluster["name"],))
    for domain in spare_reach.DOMAINS:
        found = spare_reach.worst(points[domain], centres[domain])
        if found[4] > 0:
            raise ValueError(f"good layout misses the {domain} domain at ({found[0]:.1f}, {found[1]:.1f}) um")
    edge = max(centres["adc"], key=lambda centre: centre[1])
    rest = [centre for centre in centres["adc"] if centre[2] != edge[2]]
    if spare_reach.worst(points["adc"], rest)[4] <= 0:
        raise ValueError(f"removing {edge[2]} leaves the adc domain covered")

    with open(os.path.join(arguments.out, "clusters.txt"), "w") as out:
        out.write("# Written by tests/cases/spare_layouts.py: cluster, domain, centre x and y in um\n")
        for cluster in spares.clusters:
            out.write("{} {} {:.3f} {:.3f}\n".format(cluster["name"], cluster["domain"], *spares.centre(cluster)))

    # Placed layouts, flop clocks and resets on their nets
    resets = layout.reset_nets()
    reset_of = nearest_resets(layout, spares, resets, floorplan)
    link = layout.scan_link()
    first_core = spares.clusters[0]["name"]
    second_core = spares.clusters[1]["name"]
    place = lambda name, **options: write_def(layout, spares, os.path.join(arguments.out, name), False,
                                              resets=reset_of, **options)
    place("place_good.def")
    place("place_no_edge.def", drop={edge[2]})
    place("place_chained.def", chain=(link[0], link[1], f"{first_core}_flop_0"))
    place("place_mix.def", removed={f"{second_core}_inv_3"}, unlocked={f"{second_core}_nand2_0"},
          untied=((f"{second_core}_nor2_1", "A"), reset_of[second_core]), heavy=(f"{second_core}_tie_1", f"{second_core}_tie_0"))
    place("place_moved.def", moved={f"{first_core}_nand2_0"})
    place("place_resized.def", resized={f"{first_core}_buf_0": "sg13g2_buf_8"})

    # Later stages, the spares at the same sites and tied
    for option, name in ((arguments.tree, "tree_good.def"), (arguments.final, "final_good.def")):
        later = Layout(option, library)
        write_def(later, spares, os.path.join(arguments.out, name), True)
    write_netlist(arguments.netlist, spares, os.path.join(arguments.out, "netlist_good.v"))
    write_netlist(arguments.netlist, spares, os.path.join(arguments.out, "netlist_chained.v"), chain=True)

    counts = {domain: len(values) for domain, values in centres.items()}
    print(f"spare_layouts: {len(spares.clusters)} clusters ({counts}) in place of the {layout.stripped} spare cells "
          f"found, removed {edge[2]} in place_no_edge.def, chained {first_core}_flop_0 on {link[0]}")
    return 0


# Each check on the good layouts and on its bad variants: (name, command, expect failure, lines that must appear)
def cases(folder, regions, models):
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    scripts = os.path.join(root, "scripts")
    path = lambda name: os.path.join(folder, name)
    floorplan_check = lambda stage, name: (
        ["openroad", "-exit", "-no_init", "-no_splash", os.path.join(scripts, "check_floorplan.tcl")],
        {"CHECK_STAGE": stage, "CHECK_DEF": path(name), "CHECK_REGIONS_DEF": regions})
    spares_check = lambda action, name: ([sys.executable, os.path.join(scripts, "check_spares.py"), action, path(name),
                                          path("spares.txt")], {})
    chains = lambda name: ([sys.executable, os.path.join(scripts, "scan_chains.py"), path(name),
                            path(name + ".chains"), "--models"] + models, {})
    tree = (["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", os.path.join(scripts, "clock_tree_report.tcl")],
            {"LAYOUT": path("tree_good.def"), "REPORT_MODE": "func", "REPORT_CORNER": "slow",
             "REPORT_SECTION": path("tree_func_slow.txt")})
    return [
        ("floorplan check, placed", floorplan_check("place", "place_good.def"), False, []),
        ("floorplan check, final", floorplan_check("final", "final_good.def"), False, []),
        ("floorplan check, edge cluster removed", floorplan_check("place", "place_no_edge.def"), True,
         [r"^FAIL spare reach, adc domain"]),
        ("floorplan check, spare flop on a chain", floorplan_check("place", "place_chained.def"), True,
         [r"^FAIL 1 spare flops on a chain"]),
        ("floorplan check, mix, status and ties", floorplan_check("place", "place_mix.def"), True,
         [r"^FAIL spare_core_\d\d: 36 cells, 3 inv", r"^FAIL 1 spare cells not fixed",
          r"^FAIL 1 spare inputs off", r"^FAIL \d+ spare tie nets, 1 over 8 loads"]),
        ("spare list written at placement", spares_check("write", "place_good.def"), False, []),
        ("spare list, clock tree stage", spares_check("check", "tree_good.def"), False, []),
        ("spare list, final", spares_check("check", "final_good.def"), False, []),
        ("spare list, spare moved", spares_check("check", "place_moved.def"), True, [r" is at \(.*\) \S+, was at "]),
        ("spare list, spare resized", spares_check("check", "place_resized.def"), True,
         [r" is sg13g2_buf_8, was sg13g2_buf_4"]),
        ("scan chains, final netlist", chains("netlist_good.v"), False, [r"spare flops counted apart"]),
        ("scan chains, spare flop on a chain", chains("netlist_chained.v"), True, [r"passes through spare flop"]),
        ("clock tree taps, clusters added after the tree", tree, True, [r"^over  spare_\w+ .*none"]),
    ]


def run_case(number, case, logs):
    _, (command, environment), _, _ = case
    log = os.path.join(logs, f"{number:02d}.log")
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    return log, status, time.time() - start


# Two cases at a time, the spare list written before it is read
def check(arguments):
    failures = 0
    logs = os.path.join(arguments.out, "logs")
    os.makedirs(logs, exist_ok=True)
    listed = cases(arguments.out, arguments.regions, arguments.models)
    writer = next(number for number, case in enumerate(listed) if case[0] == "spare list written at placement")
    results = {writer: run_case(writer, listed[writer], logs)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {number: pool.submit(run_case, number, case, logs) for number, case in enumerate(listed)
                   if number != writer}
        results.update({number: future.result() for number, future in futures.items()})
    for number, (name, (command, environment), bad, wanted) in enumerate(listed):
        log, status, seconds = results[number]
        with open(log) as handle:
            text = handle.read()
        section = environment.get("REPORT_SECTION")
        if section:
            # A report session says what it found in its section, and passes only with no line over.
            text = open(section).read() if os.path.exists(section) else ""
            status = 1 if re.search(r"^over ", text, re.M) or not re.search(r"^end func slow$", text, re.M) else status
        missing = [pattern for pattern in wanted if not re.search(pattern, text, re.M)]
        ok = (status != 0) == bad and not missing
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, expected {'failure' if bad else 'success'}, "
              f"{seconds:.0f} s ({log})")
        for pattern in missing:
            print(f"  no line matching {pattern}")
        if bad:
            shown = [line for line in text.splitlines() if re.match(r"(FAIL|over |scan_chains: |  spare_)", line)]
            for line in shown[:6]:
                print(f"  {line[:160]}")
            if len(shown) > 6:
                print(f"  and {len(shown) - 6} more")
    print(f"spare cases: {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("build", help="write the layouts")
    maker.add_argument("out", help="folder for the layouts")
    maker.add_argument("--place", required=True, help="placed DEF")
    maker.add_argument("--regions", required=True, help="floorplan DEF with the regions")
    maker.add_argument("--lef", required=True, help="standard-cell LEF")
    maker.add_argument("--tree", required=True, help="DEF after clock tree synthesis")
    maker.add_argument("--final", required=True, help="final DEF")
    maker.add_argument("--netlist", required=True, help="final netlist")
    checker = commands.add_parser("check", help="run the checks on them")
    checker.add_argument("out", help="folder of the layouts")
    checker.add_argument("--regions", required=True, help="floorplan DEF with the regions")
    checker.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    arguments = parser.parse_args()
    return build(arguments) if arguments.command == "build" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
