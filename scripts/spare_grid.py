#!/usr/bin/env python3
"""Spare cell cluster places: a staggered grid over each clock domain's standard-cell area, filled in where the
keep-outs leave a point beyond reach. Reads the layout's geometry as JSON and writes one cluster a line:
domain, index and centre in um."""

import argparse
import json
import sys

import numpy as np

STEP = 5.0


def inside(x, y, boxes):
    """Mask of grid points that lie in any of the boxes."""
    mask = np.zeros(x.shape, dtype=bool)
    for x0, y0, x1, y1 in boxes:
        mask |= (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
    return mask


def grown(boxes, margin):
    return [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("geometry")
    parser.add_argument("output")
    arguments = parser.parse_args()
    geometry = json.load(open(arguments.geometry))

    core_x0, core_y0, core_x1, core_y1 = geometry["core"]
    xs = np.arange(core_x0 + STEP / 2, core_x1, STEP)
    ys = np.arange(core_y0 + STEP / 2, core_y1, STEP)
    x, y = np.meshgrid(xs, ys)

    # Standard-cell area: the rows less the hard blockages (macros and halos)
    cells = inside(x, y, geometry["rows"]) & ~inside(x, y, geometry["blockages"])
    regions = geometry["regions"]
    # Domain areas: core_clk logic stands everywhere, the FIFO read side in the west column included. The adc_clk
    # and hclk areas are their regions and the rows around each of their flops outside them, such as the reset
    # synchronizers at the clock root.
    near = inside(x, y, regions[geometry["near_region"]])
    flop_margin = geometry["flop_margin"]
    areas = {"core": cells}
    for domain, region in (("adc", geometry["adc_region"]), ("hclk", geometry["hclk_region"])):
        around = []
        for fx, fy in geometry["flops"][domain]:
            # Global placement can leave a flop inside a macro's halo, and legalization then moves it out at any
            # side, so the rows around that blockage count instead of the flop's own.
            held = [box for box in geometry["blockages"] if box[0] <= fx <= box[2] and box[1] <= fy <= box[3]]
            around.extend(grown(held, flop_margin) if held
                          else [(fx - flop_margin, fy - flop_margin, fx + flop_margin, fy + flop_margin)])
        areas[domain] = cells & (inside(x, y, regions[region]) | inside(x, y, around))
    reach = np.where(near, geometry["near_reach"], geometry["reach"])

    # A cluster centre needs room for the whole cluster in rows, clear of every keep-out.
    half_width, half_height = geometry["cluster"][0] / 2, geometry["cluster"][1] / 2
    blocked = inside(x, y, grown(geometry["keepouts"], geometry["keepout_margin"]))
    room = cells & ~blocked
    fits = np.ones(x.shape, dtype=bool)
    reach_x = int(np.ceil(half_width / STEP))
    reach_y = int(np.ceil(half_height / STEP))
    for dy in range(-reach_y, reach_y + 1):
        for dx in range(-reach_x, reach_x + 1):
            fits &= np.roll(np.roll(room, -dy, axis=0), -dx, axis=1)
    fits[:reach_y, :] = False
    fits[-reach_y:, :] = False
    fits[:, :reach_x] = False
    fits[:, -reach_x:] = False

    pitch = geometry["reach"]
    clusters = []
    report = []
    spacing = (geometry["cluster"][0] + 2 * STEP, geometry["cluster"][1] + 2 * STEP)
    taken = []
    # The core goes first: the points along the state RAM pin rows can be reached from a narrow strip only.
    # A cluster of any domain may stand wherever it fits.
    for domain in ("core", "adc", "hclk"):
        # Area points on a 10 um grid, with the reach shortened by that step, so that the points between them are
        # reached too, and by 5 um more for the cluster's snap to rows and sites
        area = areas[domain][::2, ::2]
        points = np.column_stack([x[::2, ::2][area], y[::2, ::2][area]])
        point_reach = reach[::2, ::2][area] - 2 * STEP - 5.0
        host = np.column_stack([x[fits], y[fits]])
        host = host[apart(host, taken, spacing)]
        if not len(points):
            continue
        if not len(host):
            sys.exit(f"no room for a {domain} cluster")
        best = None
        for phase_x in np.arange(0.0, 2 * pitch, pitch / 4):
            for phase_y in np.arange(0.0, pitch, pitch / 4):
                chosen, grid_count = cover(points, point_reach, host, pitch, phase_x, phase_y, spacing,
                                           geometry.get("seeds", {}).get(domain, []))
                if best is None or len(chosen) < len(best[0]):
                    best = (chosen, grid_count, phase_x, phase_y)
        chosen, grid_count, phase_x, phase_y = best
        taken.extend(chosen)
        for index, (centre_x, centre_y) in enumerate(chosen):
            clusters.append({"domain": domain, "index": index, "x": float(centre_x), "y": float(centre_y)})
        report.append(f"{domain}: {grid_count} clusters on the grid (phase {phase_x:.0f}, {phase_y:.0f} um), "
                      f"{len(chosen) - grid_count} added where keep-outs leave points beyond reach, "
                      f"{len(points)} area points")

    with open(arguments.output, "w") as channel:
        for cluster in clusters:
            channel.write(f"{cluster['domain']} {cluster['index']} {cluster['x']:.3f} {cluster['y']:.3f}\n")
    print("\n".join(report))
    return 0


def apart(host, centres, spacing):
    """Mask of host places where a cluster would not overlap one of the centres' clusters."""
    mask = np.ones(len(host), dtype=bool)
    for centre_x, centre_y in centres:
        mask &= (np.abs(host[:, 0] - centre_x) >= spacing[0]) | (np.abs(host[:, 1] - centre_y) >= spacing[1])
    return mask


def covered_by(points, point_reach, centres):
    if not len(centres):
        return np.zeros(len(points), dtype=bool)
    centres = np.array(centres)
    distance = (np.abs(points[:, None, 0] - centres[None, :, 0])
                + np.abs(points[:, None, 1] - centres[None, :, 1]))
    return (distance <= point_reach[:, None]).any(axis=1)


def cover(points, point_reach, host, pitch, phase_x, phase_y, spacing, seeds):
    """Seeded clusters, then a staggered grid at one phase snapped to room for a cluster, then filled where points
    are left."""
    # Rows one reach apart, clusters two apart along a row, every other row offset by one: the diamonds of
    # Manhattan reach around them tile the plane.
    x0, y0 = points[:, 0].min() - phase_x, points[:, 1].min() - phase_y
    x1, y1 = points[:, 0].max(), points[:, 1].max()
    # A seed takes the nearest place where a cluster fits.
    chosen = []
    for seed_x, seed_y in seeds:
        nearest = int((np.abs(host[:, 0] - seed_x) + np.abs(host[:, 1] - seed_y)).argmin())
        chosen.append(tuple(host[nearest]))
        host = host[apart(host, chosen[-1:], spacing)]
    row = 0
    grid_y = y0
    while grid_y < y1 + pitch:
        grid_x = x0 + (pitch if row % 2 else 0.0)
        while grid_x < x1 + pitch:
            distance = np.abs(points[:, 0] - grid_x) + np.abs(points[:, 1] - grid_y)
            if (distance <= pitch).any() and len(host):
                offset = np.abs(host[:, 0] - grid_x) + np.abs(host[:, 1] - grid_y)
                nearest = int(offset.argmin())
                if offset[nearest] <= pitch / 4:
                    chosen.append(tuple(host[nearest]))
                    host = host[apart(host, chosen[-1:], spacing)]
            grid_x += 2 * pitch
        grid_y += pitch
        row += 1
    grid_count = len(chosen)

    # Each point left gets the cluster within its reach that reaches most of the others left. The point with the
    # fewest places within its reach goes first, so that a cluster for an easier point cannot take the last
    # places of a harder one (a point in the state RAM's flop strip has a 90 um window 320 um away). A new
    # cluster changes the count only for the points near it.
    left = ~covered_by(points, point_reach, chosen)
    places = np.full(len(points), np.iinfo(np.int64).max)

    def count_places(indices):
        for index in indices:
            places[index] = ((np.abs(host[:, 0] - points[index, 0]) + np.abs(host[:, 1] - points[index, 1]))
                             <= point_reach[index]).sum()

    count_places(np.flatnonzero(left))
    while left.any():
        hardest = int(np.where(left, places, np.iinfo(np.int64).max).argmin())
        first = points[hardest]
        first_reach = point_reach[hardest]
        candidates = host[(np.abs(host[:, 0] - first[0]) + np.abs(host[:, 1] - first[1])) <= first_reach]
        if not len(candidates):
            sys.exit(f"point ({first[0]:.0f}, {first[1]:.0f}) has no room for a cluster within {first_reach:.0f} um")
        candidates = candidates[::max(1, len(candidates) // 1000)]
        target = points[left]
        target_reach = point_reach[left]
        nearby = (np.abs(target[:, 0] - first[0]) + np.abs(target[:, 1] - first[1])) <= 2 * first_reach
        target, target_reach = target[nearby], target_reach[nearby]
        reached = ((np.abs(target[None, :, 0] - candidates[:, None, 0])
                    + np.abs(target[None, :, 1] - candidates[:, None, 1]))
                   <= target_reach[None, :]).sum(axis=1)
        centre = candidates[int(reached.argmax())]
        chosen.append(tuple(centre))
        host = host[apart(host, chosen[-1:], spacing)]
        left &= ~covered_by(points, point_reach, chosen[-1:])
        near = left & ((np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1]))
                       <= point_reach + spacing[0] + spacing[1])
        count_places(np.flatnonzero(near))
    return chosen, grid_count


if __name__ == "__main__":
    sys.exit(main())
