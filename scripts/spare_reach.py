#!/usr/bin/env python3
"""Reach of the spare clusters over each clock domain's standard-cell area."""

import argparse
import re
import sys

import numpy

# The output stream's region has the shorter reach (its pointer paths have about 0.5 ns of slack at 7.5 ns).
TIGHT_REGION = "u_out_stream"
DOMAIN_REGIONS = {"adc": "u_adc_capture_u_adc_fifo", "hclk": "u_ahb_regs"}
DOMAINS = ("core", "adc", "hclk")
# Rows within this distance of an adc_clk or hclk flop outside its region belong to that domain's area too.
FLOP_MARGIN = 20.0


class Floorplan:
    def __init__(self, path):
        self.rows = []
        self.blockages = []
        self.regions = {}
        self.units = 1000
        self.read(path)

    def read(self, path):
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.rows.append(self.row(words))
                    elif words[0] in ("BLOCKAGES", "REGIONS"):
                        section = words[0]
                    elif words[0] == "COMPONENTS":
                        section = "skip"
                    continue
                if words[0] == "END":
                    section = None if words[1] in ("BLOCKAGES", "REGIONS", "COMPONENTS") else section
                    continue
                if section == "skip":
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                if section == "BLOCKAGES":
                    self.blockage(statement)
                else:
                    self.region(statement)
                statement = ""
        if not self.rows:
            raise ValueError(f"{path} holds no rows")

    def um(self, value):
        return float(value) / self.units

    def row(self, words):
        x, y = self.um(words[3]), self.um(words[4])
        count, step = int(words[7]), self.um(words[11])
        return x, y, x + count * step, step

    def rects(self, text):
        numbers = [self.um(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
        return [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]

    def blockage(self, text):
        words = text.split()
        # A hard blockage may stand alone, without a component: the long part blocks its pin-gap rows so.
        if "PLACEMENT" in words and not {"SOFT", "PARTIAL"} & set(words):
            self.blockages += self.rects(text)

    def region(self, text):
        name = text.split()[1]
        self.regions[name] = self.rects(text[text.index(name) + len(name):].split("+")[0])


def inside(x, y, rects):
    hit = numpy.zeros(x.shape, dtype=bool)
    for x0, y0, x1, y1 in rects:
        hit |= (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
    return hit


# Row sites on a grid of `step` um, outside hard blockages, by domain, each with its reach
# core_clk logic stands in every row. The adc_clk and hclk areas are their regions and the rows around their
# flops outside them.
def sample(floorplan, step, reach_um, tight_um, flops):
    xs, ys = [], []
    height = 3.78
    for x0, y0, x1, _ in floorplan.rows:
        along = numpy.arange(x0 + step / 2, x1, step)
        xs.append(along)
        ys.append(numpy.full(along.shape, y0 + height / 2))
    x = numpy.concatenate(xs)
    y = numpy.concatenate(ys)
    keep = ~inside(x, y, floorplan.blockages)
    x, y = x[keep], y[keep]
    reach = numpy.full(x.shape, reach_um)
    if TIGHT_REGION not in floorplan.regions:
        raise ValueError(f"no region {TIGHT_REGION} in the floorplan")
    reach[inside(x, y, floorplan.regions[TIGHT_REGION])] = tight_um
    areas = {"core": numpy.ones(x.shape, dtype=bool)}
    for name, region in DOMAIN_REGIONS.items():
        if region not in floorplan.regions:
            raise ValueError(f"no region {region} in the floorplan")
        around = [(fx - FLOP_MARGIN, fy - FLOP_MARGIN, fx + FLOP_MARGIN, fy + FLOP_MARGIN) for fx, fy in flops[name]]
        areas[name] = inside(x, y, floorplan.regions[region]) | inside(x, y, around)
    return {name: (x[area], y[area], reach[area]) for name, area in areas.items()}


# Worst point of one domain: the largest distance less reach, and the nearest cluster's distance there
def worst(points, centres):
    x, y, reach = points
    if not len(x):
        raise ValueError("a domain with no sites")
    if not centres:
        return None
    cx = numpy.array([centre[0] for centre in centres])
    cy = numpy.array([centre[1] for centre in centres])
    nearest = numpy.full(x.shape, numpy.inf)
    for start in range(0, len(cx), 64):
        block = numpy.abs(x[:, None] - cx[None, start:start + 64]) + numpy.abs(y[:, None] - cy[None, start:start + 64])
        nearest = numpy.minimum(nearest, block.min(axis=1))
    excess = nearest - reach
    index = int(numpy.argmax(excess))
    return float(x[index]), float(y[index]), float(nearest[index]), float(reach[index]), float(excess[index])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan DEF with the regions")
    parser.add_argument("clusters", help="lines of cluster, domain, centre x and y in um")
    parser.add_argument("--reach", type=float, required=True, help="reach in um")
    parser.add_argument("--near-reach", type=float, required=True, help=f"reach in {TIGHT_REGION}, in um")
    parser.add_argument("--flops", required=True, help="lines of domain and flop centre x and y in um")
    parser.add_argument("--step", type=float, default=5.0)
    arguments = parser.parse_args()
    if arguments.step > 10.0:
        print("FAIL sample step above 10 um")
        return 1

    try:
        floorplan = Floorplan(arguments.floorplan)
        flops = {"adc": [], "hclk": []}
        with open(arguments.flops) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in ("core", "adc", "hclk"):
                    raise ValueError(f"{arguments.flops}:{number}: cannot read '{line.strip()}'")
                if words[0] in flops:
                    flops[words[0]].append((float(words[1]), float(words[2])))
        if not flops["adc"] or not flops["hclk"]:
            raise ValueError(f"{arguments.flops} lists no adc_clk or no hclk flop")
        points = sample(floorplan, arguments.step, arguments.reach, arguments.near_reach, flops)
        centres = {name: [] for name in DOMAINS}
        with open(arguments.clusters) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split()
                if len(words) != 4 or words[1] not in DOMAINS:
                    raise ValueError(f"{arguments.clusters}:{number}: cannot read '{line.strip()}'")
                centres[words[1]].append((float(words[2]), float(words[3]), words[0]))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL spare reach: {error}")
        return 1

    failures = 0
    for domain in DOMAINS:
        found = worst(points[domain], centres[domain])
        sites = len(points[domain][0])
        if found is None:
            failures += 1
            print(f"FAIL {domain} domain: no cluster for its {sites} sampled sites")
            continue
        x, y, distance, reach, excess = found
        verdict = "PASS" if excess <= 0 else "FAIL"
        failures += excess > 0
        print(f"{verdict} {domain} domain: worst site ({x:.1f}, {y:.1f}) um at {distance:.1f} um from its "
              f"nearest cluster (reach {reach:.0f}), {len(centres[domain])} clusters, {sites} sites "
              f"every {arguments.step:g} um")

        # The worst site of each region with a shorter reach, which the domain's worst may hide
        for name, limit in ((TIGHT_REGION, arguments.near_reach),):
            tight = points[domain][2] == limit
            if not tight.any():
                continue
            x, y, distance, reach, excess = worst(tuple(values[tight] for values in points[domain]), centres[domain])
            print(f"{'PASS' if excess <= 0 else 'FAIL'} {domain} domain in {name}: worst site ({x:.1f}, {y:.1f}) um "
                  f"at {distance:.1f} um (reach {reach:.0f}), {int(tight.sum())} sites")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
