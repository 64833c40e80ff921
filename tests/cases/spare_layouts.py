#!/usr/bin/env python3
"""Spare cell cases on a full build: its own spares as the good layouts, and bad variants that the spare checks
must reject."""

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spare_reach  # noqa: E402

KINDS = [("flop", "sg13g2_sdfrbpq_1", 4), ("nand2", "sg13g2_nand2_1", 4), ("nor2", "sg13g2_nor2_1", 4),
         ("inv", "sg13g2_inv_1", 4), ("aoi21", "sg13g2_a21oi_1", 2), ("oai21", "sg13g2_o21ai_1", 2),
         ("mux2", "sg13g2_mux2_1", 2), ("xor2", "sg13g2_xor2_1", 2), ("xnor2", "sg13g2_xnor2_1", 2),
         ("buf", "sg13g2_buf_4", 2), ("diode", "sg13g2_antennanp", 2), ("tielo", "sg13g2_tielo", 8)]
TIE_LOADS = 8
TAP_LOADS = 8
SITE = 480
SPARE_NAME = re.compile(r"^(spare_(core|adc|hclk)_\d\d)_([a-z0-9]+)_(\d+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


class Library:
    def __init__(self, path):
        self.width = {}
        self.height = {}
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
                    self.width[master] = round(float(words[1]) * 1000)
                    self.height[master] = round(float(words[3]) * 1000)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    self.pins[master].append((pin, words[1]))

    def inputs(self, master):
        return [pin for pin, direction in self.pins[master] if direction == "INPUT"]

    def is_input(self, master, pin):
        return (pin, "INPUT") in self.pins.get(master, [])


# Centre in um of the bounding box of cells
def box_centre(boxes):
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2000,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2000)


# Statements of a DEF section as line ranges
def statements(lines, start, end):
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        yield first, index


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.lines = handle.readlines()
        self.at = {}
        for index, line in enumerate(self.lines):
            if line.startswith(("COMPONENTS ", "NETS ", "END COMPONENTS", "END NETS", "BLOCKAGES ", "END BLOCKAGES")):
                self.at[" ".join(line.split()[:2]) if line.startswith("END") else line.split()[0]] = index
        self.units = 1000
        self.rows = []
        for line in self.lines[:self.at["COMPONENTS"]]:
            words = line.split()
            if words[:1] == ["UNITS"]:
                self.units = int(words[3])
            elif words[:1] == ["ROW"]:
                self.rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11]),
                                  words[5]))
        if self.units != 1000:
            raise ValueError(f"{path}: {self.units} units per micron, 1000 expected")

        self.components = {}
        for first, last in statements(self.lines, self.at["COMPONENTS"], self.at["END COMPONENTS"]):
            text = " ".join(self.lines[first:last])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient, status, first)

        self.blockages = []
        if "BLOCKAGES" in self.at:
            for first, last in statements(self.lines, self.at["BLOCKAGES"], self.at["END BLOCKAGES"]):
                text = " ".join(self.lines[first:last])
                if "PLACEMENT" in text and "SOFT" not in text and "PARTIAL" not in text:
                    numbers = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
                    self.blockages.append(tuple(numbers[:4]))

        self.net_pins = {}
        self.pin_net = {}
        for first, last in statements(self.lines, self.at["NETS"], self.at["END NETS"]):
            text = "".join(self.lines[first:last])
            name = text.split()[1]
            pins = PIN.findall(re.split(r"\s\+\s|;", text, 1)[0])
            self.net_pins[name] = pins
            for pin in pins:
                self.pin_net[pin] = name

        self.clusters = {}
        for name in self.components:
            match = SPARE_NAME.match(name)
            if match:
                self.clusters.setdefault(match.group(1), []).append(name)

    def box(self, name):
        master, x, y = self.components[name][:3]
        return x, y, x + self.library.width[master], y + self.library.height[master]

    def centre(self, cluster):
        return box_centre([self.box(name) for name in self.clusters[cluster]])

    def loads(self, net):
        return sum(1 for inst, pin in self.net_pins[net]
                   if inst == "PIN" or self.library.is_input(self.components.get(inst, ("",))[0], pin))

    # One scan link: a net from one functional scan flop's Q to exactly one other's SCD
    def scan_link(self):
        for net, pins in self.net_pins.items():
            ends = {pin: inst for inst, pin in pins if pin in ("Q", "SCD")}
            if [pin for _, pin in pins].count("SCD") == 1 and len(ends) == 2:
                if all(self.components.get(inst, ("",))[0].startswith("sg13g2_sdfrbp") and not inst.startswith("spare_")
                       for inst in ends.values()):
                    return net, ends["SCD"]
        raise ValueError(f"{self.path}: no scan link between two scan flops")


class Edit:
    """Changes to a layout: components dropped, replaced or added, pins moved between nets, nets dropped or added."""

    def __init__(self, layout):
        self.layout = layout
        self.dropped = set()
        self.dropped_nets = set()
        self.replaced = {}
        self.added = []
        self.removals = {}
        self.additions = {}
        self.new_nets = {}

    def drop_cluster(self, cluster):
        self.dropped |= set(self.layout.clusters[cluster])
        self.dropped_nets |= {net for net in self.layout.net_pins if net.startswith(cluster + "_tie_")}

    def move(self, inst, pin, target):
        source = self.layout.pin_net.get((inst, pin))
        if source:
            self.removals.setdefault(source, []).append((inst, pin))
        if target in self.new_nets:
            self.new_nets[target].append((inst, pin))
        else:
            self.additions.setdefault(target, []).append((inst, pin))

    def write(self, path):
        layout = self.layout
        removals = {net: list(pins) for net, pins in self.removals.items()}
        for inst in self.dropped:
            for pin, _ in layout.library.pins[layout.components[inst][0]]:
                net = layout.pin_net.get((inst, pin))
                if net and net not in self.dropped_nets:
                    removals.setdefault(net, []).append((inst, pin))
        unknown = (set(removals) | set(self.additions)) - set(layout.net_pins)
        if unknown:
            raise ValueError(f"nets not found in {layout.path}: {sorted(unknown)[:3]}")
        dropped = len(self.dropped & set(layout.components))
        dropped_nets = len(self.dropped_nets & set(layout.net_pins))
        lines = layout.lines
        with open(path + ".part", "w") as out:
            out.write(f"# Written by tests/cases/spare_layouts.py from {os.path.abspath(layout.path)}\n")
            out.writelines(lines[:layout.at["COMPONENTS"]])
            out.write(f"COMPONENTS {int(lines[layout.at['COMPONENTS']].split()[1]) - dropped + len(self.added)} ;\n")
            for first, last in statements(lines, layout.at["COMPONENTS"], layout.at["END COMPONENTS"]):
                name = lines[first].split()[1]
                if name in self.dropped:
                    continue
                out.writelines(self.replaced.get(name, lines[first:last]))
            out.writelines(self.added)
            out.writelines(lines[layout.at["END COMPONENTS"]:layout.at["NETS"]])
            out.write(f"NETS {int(lines[layout.at['NETS']].split()[1]) - dropped_nets + len(self.new_nets)} ;\n")
            for first, last in statements(lines, layout.at["NETS"], layout.at["END NETS"]):
                name = lines[first].split()[1]
                if name in self.dropped_nets:
                    continue
                if name not in removals and name not in self.additions:
                    out.writelines(lines[first:last])
                    continue
                text = "".join(lines[first:last])
                for inst, pin in removals.get(name, []):
                    text, count = re.subn(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\) ?", "", text, 1)
                    if not count:
                        raise ValueError(f"no pin {inst} {pin} on net {name}")
                extra = "".join(f"( {inst} {pin} ) " for inst, pin in self.additions.get(name, []))
                out.write(text.replace(f"- {name} ", f"- {name} {extra}", 1))
            for name, pins in self.new_nets.items():
                out.write(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n")
            out.writelines(lines[layout.at["END NETS"]:])
        os.replace(path + ".part", path)


class Sites:
    """Free row sites of a placed layout, as gaps per row. Filler and decap cells count as free."""

    def __init__(self, layout):
        self.rows = {}
        taken = {}
        for x0, y, x1, orient in layout.rows:
            self.rows.setdefault(y, []).append((x0, x1, orient))
            taken.setdefault(y, [])
        for name, (master, x, y, *_) in layout.components.items():
            width = layout.library.width.get(master)
            if width is not None and y in taken and not FILLER.match(master):
                taken[y].append((x, x + width))
        for bx0, by0, bx1, by1 in layout.blockages:
            for y in taken:
                if y < by1 and y + layout.library.height["sg13g2_inv_1"] > by0:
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
    def take(self, x, y, width):
        for window in (30000, 80000, 200000):
            best = self.search(x, y, width, window)
            if best:
                break
        if best is None:
            raise ValueError(f"no free site near ({x / 1000:.1f}, {y / 1000:.1f}) um")
        _, row_y, index, place, orient = best
        start, end, origin, row_orient = self.gaps[row_y].pop(index)
        if place > start:
            self.gaps[row_y].append((start, place, origin, row_orient))
        if place + width < end:
            self.gaps[row_y].append((place + width, end, origin, row_orient))
        self.gaps[row_y].sort()
        return place, row_y, orient

    def search(self, x, y, width, window):
        best = None
        first = bisect.bisect_left(self.ys, y - window)
        for row_y in self.ys[first:bisect.bisect_right(self.ys, y + window)]:
            for index, (start, end, origin, orient) in enumerate(self.gaps[row_y]):
                low = origin + -(-(start - origin) // SITE) * SITE
                high = origin + ((end - width - origin) // SITE) * SITE
                if high < low:
                    continue
                place = min(max(origin + round((x - origin) / SITE) * SITE, low), high)
                cost = abs(place - x) + abs(row_y - y)
                if best is None or cost < best[0]:
                    best = (cost, row_y, index, place, orient)
        return best


# A cluster of the listed mix added at free sites around (x, y) um, tied as the spare hook ties it. Its flops take
# the clock and reset nets of the nearest cluster's flops, or after the tree a tie net for the clock.
def add_cluster(edit, sites, prefix, x, y, neighbour, tied_clock):
    layout = edit.layout
    library = layout.library
    cells = []
    for kind, master, count in sorted(KINDS, key=lambda kind: -library.width[kind[1]]):
        for index in range(count):
            place = sites.take(round(x * 1000), round(y * 1000), library.width[master])
            cells.append((f"{prefix}_{kind}_{index}", kind, master) + place)
    fillers = {}
    for name, (master, cx, cy, *_) in layout.components.items():
        if FILLER.match(master):
            fillers.setdefault(cy, []).append((cx, cx + library.width[master], name))
    for name, kind, master, cx, cy, orient in cells:
        edit.added.append(f"    - {name} {master} + FIXED ( {cx} {cy} ) {orient} ;\n")
        edit.dropped |= {filler for start, end, filler in fillers.get(cy, [])
                         if start < cx + library.width[master] and end > cx}
    centre = box_centre([(cx, cy, cx + library.width[master], cy + library.height[master])
                         for _, _, master, cx, cy, _ in cells])

    order = {kind: number for number, (kind, *_) in enumerate(KINDS)}
    cells.sort(key=lambda cell: (order[cell[1]], cell[0]))
    inputs = []
    for name, kind, master, *_ in cells:
        if kind == "flop":
            inputs += [(name, pin) for pin in ("D", "SCD", "SCE")]
        elif kind not in ("tielo", "diode"):
            inputs += [(name, pin) for pin in library.inputs(master)]
    if tied_clock:
        inputs += [(name, "CLK") for name, kind, *_ in cells if kind == "flop"]
    ties = [name for name, kind, *_ in cells if kind == "tielo"]
    for index, tie in enumerate(ties):
        edit.new_nets[f"{prefix}_tie_{index}"] = [(tie, "L_LO")] + inputs[index * TIE_LOADS:(index + 1) * TIE_LOADS]
    if len(inputs) > TIE_LOADS * len(ties):
        raise ValueError(f"{prefix}: {len(inputs)} tied pins on {len(ties)} tie cells")
    for name, kind, *_ in cells:
        if kind == "flop":
            twin = f"{neighbour}_flop_{name.rsplit('_', 1)[1]}"
            edit.move(name, "RESET_B", layout.pin_net[(twin, "RESET_B")])
            if not tied_clock:
                edit.move(name, "CLK", layout.pin_net[(twin, "CLK")])
    return centre


def setting(name):
    with open(os.path.join(ROOT, "flow", "config.mk")) as handle:
        match = re.search(rf"^export {name}\s*=\s*([0-9.]+)", handle.read(), re.M)
    if not match:
        raise ValueError(f"no {name} in flow/config.mk")
    return float(match.group(1))


# Core sites and their reach. The adc_clk and hclk areas are not measured here, so they get no flops.
def core_points(regions):
    floorplan = spare_reach.Floorplan(regions)
    points = spare_reach.sample(floorplan, 5.0, setting("SPARE_REACH_UM"), setting("SPARE_NEAR_REACH_UM"),
                                {"adc": [], "hclk": []})
    return points["core"]


def core_centres(layout, skip=()):
    return [layout.centre(cluster) + (cluster,) for cluster in sorted(layout.clusters)
            if cluster.startswith("spare_core_") and cluster not in skip]


def nearest_cluster(layout, x, y, domain):
    return min((abs(cx - x) + abs(cy - y), cluster) for cx, cy, cluster in
               (layout.centre(cluster) + (cluster,) for cluster in layout.clusters if f"_{domain}_" in cluster))[1]


def build_paths(build, design):
    return {stage: os.path.join(build, stage, f"{design}.def") for stage in ("floorplan", "place", "cts", "final")} | {
        "netlist": os.path.join(build, "final", f"{design}.v"), "spef": os.path.join(build, "views", "spef")}


def tree_command(layout, section, spef):
    return (["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
             os.path.join(ROOT, "scripts", "clock_tree_report.tcl")],
            {"LAYOUT": layout, "SPEF_DIR": spef, "REPORT_MODE": "func", "REPORT_CORNER": "slow",
             "REPORT_SECTION": section})


def build(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    paths = build_paths(arguments.build, arguments.design)
    library = Library(arguments.lef)

    # Clock tree report on the build itself, in the background
    survey = os.path.join(out, "survey_func_slow.txt")
    if os.path.exists(survey):
        os.remove(survey)
    command, environment = tree_command(paths["final"], survey, paths["spef"])
    survey_log = open(os.path.join(out, "survey.log"), "w")
    report = subprocess.Popen(command, stdout=survey_log, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    try:
        return write_cases(out, paths, library, report, survey, survey_log)
    finally:
        if report.poll() is None:
            report.kill()
            report.wait()


def write_cases(out, paths, library, report, survey, survey_log):
    choices = {}

    # Good placed layout
    # Where the build misses the core reach, a cluster is added at the worst site, so that the good case holds
    # the rest of the build to every rule.
    placed = Layout(paths["place"], library)
    points = core_points(paths["floorplan"])
    good = Edit(placed)
    sites = Sites(placed)
    added = []
    number = max(int(cluster[-2:]) for cluster in placed.clusters if cluster.startswith("spare_core_")) + 1
    while True:
        x, y, distance, reach, excess = spare_reach.worst(points, core_centres(placed) + added)
        if excess <= 0:
            break
        if len(added) == 3:
            raise ValueError(f"three clusters added and the core reach still misses ({x:.1f}, {y:.1f}) um")
        prefix = f"spare_core_{number + len(added):02d}"
        print(f"spare_layouts: core site ({x:.1f}, {y:.1f}) um lies {distance:.1f} um from its nearest cluster "
              f"(reach {reach:.0f}), {prefix} added there")
        added.append(add_cluster(good, sites, prefix, x, y, nearest_cluster(placed, x, y, "core"), False) + (prefix,))
    good.write(os.path.join(out, "place_good.def"))
    choices["added"] = " ".join(centre[2] for centre in added) or "none"

    def variant():
        edit = Edit(placed)
        edit.dropped = set(good.dropped)
        edit.added = list(good.added)
        edit.new_nets = {net: list(pins) for net, pins in good.new_nets.items()}
        edit.removals = {net: list(pins) for net, pins in good.removals.items()}
        edit.additions = {net: list(pins) for net, pins in good.additions.items()}
        return edit

    # Cluster removed
    # On the staggered grid most clusters' sites are still reached by their neighbours, so the one whose removal
    # leaves the largest gap is taken.
    gaps = []
    for cluster in sorted(c for c in placed.clusters if c.startswith("spare_core_")):
        gaps.append((spare_reach.worst(points, core_centres(placed, skip={cluster}) + added)[4], cluster))
    gap, cut = max(gaps)
    if gap <= 0:
        raise ValueError("no core cluster whose removal leaves a site beyond reach")
    edit = variant()
    edit.drop_cluster(cut)
    edit.write(os.path.join(out, "place_cut.def"))
    choices["cut"] = f"{cut} {gap:.1f}"

    # Spare flop on a chain
    core = sorted(cluster for cluster in placed.clusters if cluster.startswith("spare_core_"))
    link, scan_flop = placed.scan_link()
    flop = f"{core[0]}_flop_0"
    edit = variant()
    edit.new_nets["chain_link_spare"] = [(flop, "Q")]
    edit.move(scan_flop, "SCD", "chain_link_spare")
    edit.move(flop, "SCD", link)
    edit.write(os.path.join(out, "place_chained.def"))
    choices["chained"] = f"{flop} {link}"

    # Wrong mix, status and ties
    mix = core[1]
    edit = variant()
    edit.dropped.add(f"{mix}_inv_3")
    edit.replaced[f"{mix}_nand2_0"] = [placed.lines[placed.components[f"{mix}_nand2_0"][5]].replace("+ FIXED", "+ PLACED")]
    edit.move(f"{mix}_nor2_1", "A", placed.pin_net[(f"{mix}_flop_0", "RESET_B")])
    edit.move(*next(pin for pin in placed.net_pins[f"{mix}_tie_1"] if pin[1] != "L_LO"), f"{mix}_tie_0")
    edit.write(os.path.join(out, "place_mix.def"))
    choices["mix"] = mix

    # Spare moved and spare resized, on the build's own placement
    edit = Edit(placed)
    master, x, y, orient, status, _ = placed.components[f"{core[0]}_nand2_0"]
    edit.replaced[f"{core[0]}_nand2_0"] = [f"    - {core[0]}_nand2_0 {master} + {status} ( {x + 10 * SITE} {y} ) {orient} ;\n"]
    edit.write(os.path.join(out, "place_moved.def"))
    edit = Edit(placed)
    line = placed.lines[placed.components[f"{core[0]}_buf_0"][5]]
    edit.replaced[f"{core[0]}_buf_0"] = [line.replace("sg13g2_buf_4", "sg13g2_buf_8")]
    edit.write(os.path.join(out, "place_resized.def"))
    del placed

    # Good final layout, with the same clusters added and their flop clocks tied
    final = Layout(paths["final"], library)
    edit = Edit(final)
    sites = Sites(final)
    for x, y, prefix in added:
        add_cluster(edit, sites, prefix, x, y, nearest_cluster(final, x, y, "core"), True)
    edit.write(os.path.join(out, "final_good.def"))

    # Good clock tree layout
    # It leaves out the clusters that the report finds short on the build itself. The SPEF still names their
    # pins, so each session warns about them.
    report.wait()
    survey_log.close()
    text = open(survey).read() if os.path.exists(survey) else ""
    if not re.search(r"^end func slow$", text, re.M):
        raise ValueError(f"the clock tree report on {paths['final']} wrote no complete section (see {survey_log.name})")
    short = re.findall(r"^over  (spare_\w+) ", text, re.M)
    others = [line for line in re.findall(r"^over .*", text, re.M) if not line.startswith("over  spare_")]
    if others:
        raise ValueError(f"the clock tree report on {paths['final']} finds more than spare taps short: {others[0]}")
    passing = re.findall(r"^ok    (spare_\w+)\s+at \S+ \S+ taps: (.*)$", text, re.M)
    if not passing:
        raise ValueError(f"no spare cluster passes the clock tree report on {paths['final']}")
    choices["tree_dropped"] = " ".join(short) or "none"
    print(f"spare_layouts: the build's clock tree report finds {len(short)} of {len(short) + len(passing)} clusters "
          f"short, left out of the clock tree cases: {' '.join(short) or 'none'}")
    tree = Edit(final)
    for cluster in short:
        tree.drop_cluster(cluster)
    tree.write(os.path.join(out, "tree_good.def"))

    def tree_variant():
        edit = Edit(final)
        edit.dropped = set(tree.dropped)
        edit.dropped_nets = set(tree.dropped_nets)
        return edit

    # Tap filled
    # A cluster with a single tap on a branch hangs its spare flops' clocks back on it, as if the tree hook had
    # left them there, until the tap has eight loads.
    candidates = []
    for cluster, parts in passing:
        for branch, count, net in re.findall(r"(\w+) (\d+) \(nearest (\S+), ", parts):
            flops = sorted(name for name in final.clusters[cluster] if "_flop_" in name)
            need = TAP_LOADS - final.loads(net)
            if count == "1" and 0 < need <= len(flops):
                candidates.append((need, cluster, branch, net, flops[:need]))
    if not candidates:
        raise ValueError("no passing cluster with a single tap that its spare flops can fill")
    need, untapped, branch, net, flops = min(candidates)
    edit = tree_variant()
    for flop in flops:
        edit.move(flop, "CLK", net)
    edit.write(os.path.join(out, "tree_untapped.def"))
    choices["untapped"] = f"{untapped} {branch} {net} {need}"

    # Spare flop reset tied
    tied = next(cluster for cluster, _ in passing if cluster != untapped)
    edit = tree_variant()
    edit.move(f"{tied}_flop_0", "RESET_B", f"{tied}_tie_0")
    edit.write(os.path.join(out, "tree_reset.def"))
    choices["reset_tied"] = tied
    del final

    # Spare flop on a chain in the final netlist
    with open(paths["netlist"]) as handle:
        netlist = handle.read()
    match = re.search(r"sg13g2_sdfrbp\w*\s+(?!spare_)(\S+)\s*\([^;]*?\.SCD\(([A-Za-z_][\w$]*)\)", netlist)
    if not match:
        raise ValueError(f"{paths['netlist']}: no scan flop with a plain SCD net")
    flop = f"{core[0]}_flop_0"
    netlist = netlist[:match.start(2)] + "chain_link_spare" + netlist[match.end(2):]
    spare = re.search(r"sg13g2_sdfrbp\w*\s+" + flop + r"\s*\(([^;]*)\);", netlist)
    if not spare:
        raise ValueError(f"{paths['netlist']}: no {flop}")
    pins = re.sub(r"\.SCD\([^)]*\)", f".SCD({match.group(2)})", spare.group(1)) + ",\n    .Q(chain_link_spare)"
    netlist = netlist[:spare.start(1)] + pins + netlist[spare.end(1):]
    module = netlist.index(";", re.search(r"^module\s", netlist, re.M).start()) + 1
    netlist = netlist[:module] + "\n wire chain_link_spare;" + netlist[module:]
    with open(os.path.join(out, "netlist_chained.v"), "w") as handle:
        handle.write(f"// Written by tests/cases/spare_layouts.py from {os.path.abspath(paths['netlist'])}\n")
        handle.write(netlist)
    choices["netlist_chained"] = f"{flop} {match.group(1)}"

    with open(os.path.join(out, "choices.txt"), "w") as handle:
        handle.write("# Written by tests/cases/spare_layouts.py: the clusters and nets that each variant changed\n")
        for key, value in choices.items():
            handle.write(f"{key} {value}\n")
    for key, value in choices.items():
        print(f"spare_layouts: {key} {value}")
    return 0


# Each check on the good layouts and on its bad variants: (name, command, expect failure, lines that must appear)
def cases(folder, paths, choices, models):
    scripts = os.path.join(ROOT, "scripts")
    path = lambda name: os.path.join(folder, name)
    floorplan_check = lambda stage, layout: (
        ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", os.path.join(scripts, "check_floorplan.tcl")],
        {"CHECK_STAGE": stage, "CHECK_DEF": layout, "CHECK_REGIONS_DEF": paths["floorplan"]})
    spares_check = lambda action, layout: ([sys.executable, os.path.join(scripts, "check_spares.py"), action, layout,
                                            path("spares.txt")], {})
    chains = lambda netlist, name: ([sys.executable, os.path.join(scripts, "scan_chains.py"), netlist,
                                     path(name + ".chains"), "--models"] + models, {})
    tree = lambda name: tree_command(path(name + ".def"), path(name + "_func_slow.txt"), paths["spef"])
    mix = choices["mix"]
    untapped, branch = choices["untapped"].split()[:2]
    return [
        ("floorplan check, placed", floorplan_check("place", path("place_good.def")), False,
         [r"^PASS spare reach, core domain: ", r"^PASS spare reach, core domain in u_out_stream"]),
        ("floorplan check, final", floorplan_check("final", path("final_good.def")), False,
         [r"^PASS spare reach, core domain in u_out_stream"]),
        ("floorplan check, cluster removed", floorplan_check("place", path("place_cut.def")), True,
         [r"^FAIL spare reach, core domain: "]),
        ("floorplan check, spare flop on a chain", floorplan_check("place", path("place_chained.def")), True,
         [r"^FAIL 1 spare flops on a chain"]),
        ("floorplan check, mix, status and ties", floorplan_check("place", path("place_mix.def")), True,
         [rf"^FAIL {mix}: 37 cells, 3 inv \(expected 4\)", r"^FAIL 1 spare cells not fixed",
          r"^FAIL 1 spare inputs off", r"^FAIL \d+ spare tie nets, 1 over 8 loads"]),
        ("spare list written at placement", spares_check("write", paths["place"]), False, []),
        ("spare list, clock tree stage", spares_check("check", paths["cts"]), False, []),
        ("spare list, final", spares_check("check", paths["final"]), False, []),
        ("spare list, spare moved", spares_check("check", path("place_moved.def")), True,
         [r" is at \(.*\) \S+, was at "]),
        ("spare list, spare resized", spares_check("check", path("place_resized.def")), True,
         [r" is sg13g2_buf_8, was sg13g2_buf_4"]),
        ("scan chains, final netlist", chains(paths["netlist"], "netlist_good"), False, [r"spare flops counted apart"]),
        ("scan chains, spare flop on a chain", chains(path("netlist_chained.v"), "netlist_chained"), True,
         [r"passes through spare flop"]),
        ("clock tree taps, final", tree("tree_good"), False, [r"^ok    spare_"]),
        ("clock tree taps, spare flop clocks left on their tap", tree("tree_untapped"), True,
         [rf"^over  {untapped}\s.* {branch} none"]),
        ("clock tree taps, spare flop reset tied", tree("tree_reset"), True,
         [rf"^over  {choices['reset_tied']}\s.*reset on 3 of 4 flops"]),
    ]


def run_case(number, case, logs):
    _, (command, environment), _, _ = case
    log = os.path.join(logs, f"{number:02d}.log")
    start = time.time()
    section = environment.get("REPORT_SECTION")
    if section and os.path.exists(section):
        os.remove(section)
    with open(log, "w") as out:
        try:
            status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                     timeout=900)
        except subprocess.TimeoutExpired:
            out.write("spare_layouts: timed out after 900 s\n")
            status = -1
    return log, status, time.time() - start


# Four cases at a time, the spare list written before it is read
def check(arguments):
    failures = 0
    logs = os.path.join(arguments.out, "logs")
    os.makedirs(logs, exist_ok=True)
    choices = {}
    with open(os.path.join(arguments.out, "choices.txt")) as handle:
        for line in handle:
            if not line.startswith("#"):
                key, value = line.rstrip("\n").split(" ", 1)
                choices[key] = value
    listed = cases(arguments.out, build_paths(arguments.build, arguments.design), choices, arguments.models)
    start = time.time()
    writer = next(number for number, case in enumerate(listed) if case[0] == "spare list written at placement")
    results = {writer: run_case(writer, listed[writer], logs)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {number: pool.submit(run_case, number, case, logs) for number, case in enumerate(listed)
                   if number != writer}
        results.update({number: future.result() for number, future in futures.items()})
    for number, (name, (command, environment), bad, wanted) in enumerate(listed):
        log, status, seconds = results[number]
        with open(log) as handle:
            text = handle.read()
        section = environment.get("REPORT_SECTION")
        if section:
            # A report session passes only with its closing line and no line over a limit.
            text = open(section).read() if os.path.exists(section) else ""
            status = 1 if re.search(r"^over ", text, re.M) or not re.search(r"^end func slow$", text, re.M) else status
            if not re.search(r"^end func slow$", text, re.M):
                wanted = wanted + [r"^end func slow$"]
        missing = [pattern for pattern in wanted if not re.search(pattern, text, re.M)]
        ok = (status != 0) == bad and not missing
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, expected {'failure' if bad else 'success'}, "
              f"{seconds:.0f} s ({log})")
        for pattern in missing:
            print(f"  no line matching {pattern}")
        lines = text.splitlines()
        shown = [line for line in lines if any(re.search(pattern, line) for pattern in wanted)]
        if bad:
            shown += [line for line in lines if re.match(r"(FAIL|over |scan_chains: )", line) and line not in shown]
        if not shown:
            shown = [line for line in lines if line.strip()][-1:]
        for line in shown[:5]:
            print(f"  {line[:160]}")
        if len(shown) > 5:
            print(f"  and {len(shown) - 5} more")
    print(f"spare cases: {len(listed)} run, {failures} failed, {time.time() - start:.0f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("build", help="write the layouts")
    maker.add_argument("out", help="folder for the layouts")
    maker.add_argument("--build", required=True, help="folder of a full build")
    maker.add_argument("--design", required=True)
    maker.add_argument("--lef", required=True, help="standard-cell LEF")
    checker = commands.add_parser("check", help="run the checks on them")
    checker.add_argument("out", help="folder of the layouts")
    checker.add_argument("--build", required=True, help="folder of the full build")
    checker.add_argument("--design", required=True)
    checker.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    arguments = parser.parse_args()
    try:
        return build(arguments) if arguments.command == "build" else check(arguments)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL spare cases: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
