#!/usr/bin/env python3
"""Workload power of a sign-off run, summed by unit, RAM, clock domain and register group."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# Clock pins toggle twice a period: edges per second at each clock's frequency
DOMAINS = {"core_clk": 2 / 8.333e-9, "hclk": 2 / 16.667e-9, "adc_clk": 2 / 31.25e-9}

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]

# Register groups of the power plan, old and new names
PLAN_GROUPS = [
    ("chan history", r"u_chan\.(ring_q|g_history)"),
    ("chan newest samples", r"u_chan\.(new_sample_q|g_new_sample)"),
    ("chan band data", r"u_chan\.(band_data_q|u_band_data)"),
    ("chan filter pipeline", r"u_chan\.(operand_x_q|product_q|sum_new_q|sum_old_q)"),
    ("corr history", r"u_corr_\d\.g_single\.(ring_q|g_entry)"),
    ("corr MAC sample", r"u_corr_\d\.g_single\.(mac_data_q|u_mac_data)"),
    ("corr products", r"u_corr_\d\.g_mac\[\d\]\.g_built\.(product_|u_products)"),
    ("corr accumulators", r"u_corr_\d\.g_mac\[\d\]\.g_built\.(acc_|u_accumulators)"),
    ("out_stream queue", r"u_out_stream\.(entry|g_entry)"),
    ("state RAM registers", r"u_state_(lo|hi)\.(addr_q|wdata_q|rdata_q|u_request|u_read_data)"),
    ("trace RAM registers", r"u_trace_\d\.(wr_addr_q|wr_data_q|rd_addr_q|rd_data_q|u_write_request|u_read_request|u_read_data)"),
    ("replica RAM registers", r"u_replica_\d\.(addr_q|wdata_q|rdata_q|u_request|u_read_data)"),
    ("fuse", r"u_fuse\."),
    ("ahb_regs", r"u_ahb_regs\."),
    ("adc_fifo", r"u_adc_fifo\."),
]

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second of each pin, by instance and pin name."""
    toggles = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        instance, _, pin = name.rpartition(".")
        toggles[(instance, pin)] = float(match.group(2))
    if not toggles:
        sys.exit(f"no activity lines in {path}")
    return toggles


def domain_of(rate):
    """The clock whose edge rate is nearest, within 5%, or None."""
    for name, edges in DOMAINS.items():
        if abs(rate - edges) <= 0.05 * edges:
            return name
    return None


def register_domain(instance, rate):
    """A flop behind a leaf clock gate gets fewer edges than its clock, and is counted apart."""
    domain = domain_of(rate)
    if domain is None and ".g_slice[" in instance:
        return "core_clk gated"
    return domain or "stopped or other"


def gated_clock_cells(netlist):
    """Clock cells below a leaf clock gate, found from the final netlist: followed down from each gate's output."""
    text = open(netlist).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        sys.exit(f"no cells read from {netlist}")
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if re.match(r"sg13g2_(buf|inv)_", cell) and "A" in pins:
            loads[pins["A"]].append(name)
    below = set()
    for name, (cell, pins) in cells.items():
        if cell.startswith("sg13g2_slgcp") and ".g_slice[" in name:
            front = [pins["GCLK"]]
            while front:
                for load in loads.get(front.pop(), []):
                    if load not in below:
                        below.add(load)
                        front.extend(net for pin, net in cells[load][1].items() if pin in ("X", "Y"))
    return below


def unit_of(instance):
    match = re.match(r"(u_[a-z_0-9]+)\.", instance)
    return match.group(1) if match else "(top)"


def register_group(instance):
    """Register name without bit index and the synthesis suffix."""
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def is_register(cell):
    return bool(re.match(r"sg13g2_s?df", cell))


def is_clock_cell(instance, cell):
    return instance.startswith("clkbuf_") or instance.startswith("clkload") or cell.startswith("sg13g2_slgcp") \
        or "clock_gate" in instance or instance.endswith("u_cell")


def plan_groups(run):
    """Flops and clock gates of each plan group: counts and watts."""
    totals = {name: [0, 0.0, 0, 0.0] for name, _ in PLAN_GROUPS}
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for name, pattern in PLAN_GROUPS:
                if re.match(pattern, row["instance"]):
                    if is_register(row["cell"]):
                        totals[name][0] += 1
                        totals[name][1] += float(row["total_w"])
                    elif row["cell"].startswith("sg13g2_slgcp"):
                        totals[name][2] += 1
                        totals[name][3] += float(row["total_w"])
                    break
    return totals


def compare(before, after):
    old = plan_groups(before)
    new = plan_groups(after)
    print()
    print(f"Plan groups, {before.name} against {after.name} (mW)")
    print(f"  {'group':24s} {'flops':>6s} {'before':>8s} {'after':>8s} {'gates':>6s} {'gate mW':>8s} {'saved':>8s}")
    for name, _ in PLAN_GROUPS:
        flops, watts_before = old[name][0], old[name][1]
        _, watts_after, gates, gate_watts = new[name]
        saved = watts_before - watts_after - gate_watts
        print(f"  {name:24s} {flops:6d} {watts_before * 1e3:8.3f} {watts_after * 1e3:8.3f} {gates:6d} "
              f"{gate_watts * 1e3:8.3f} {saved * 1e3:8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder that holds report.json, power/ and activity/")
    parser.add_argument("--groups", type=int, default=60, help="register groups to list, largest power first")
    parser.add_argument("--before", help="an earlier run, compared group by group with this one")
    parser.add_argument("--netlist", help="the final netlist, to count the buffers below leaf gates as gated")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.load(open(run / "report.json"))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"report.json has no {', '.join(missing)}")
    toggles = read_activity(run / "activity" / "activity.tcl")
    below_gates = gated_clock_cells(args.netlist) if args.netlist else set()

    units = collections.defaultdict(lambda: [0.0, 0, 0.0, 0])
    rams = {}
    domains = collections.defaultdict(lambda: [0.0, 0, 0.0, 0])
    groups = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, None])
    total = 0.0
    rows = 0
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            instance, cell = row["instance"], row["cell"]
            watts = float(row["total_w"])
            total += watts
            unit = unit_of(instance)
            units[unit][0] += watts
            if cell.startswith("RM_IHPSG13"):
                rams[instance] = (cell, watts)
            if is_register(cell):
                units[unit][1] += 1
                units[unit][2] += watts
                clock = toggles.get((instance, "CLK"))
                if clock is None:
                    sys.exit(f"no clock activity for {instance}")
                domain = register_domain(instance, clock)
                domains[domain][0] += watts
                domains[domain][1] += 1
                group = groups[register_group(instance)]
                group[0] += watts
                group[1] += 1
                group[2] += toggles.get((instance, "Q"), 0.0)
                group[3] += (DOMAINS["core_clk"] if domain == "core_clk gated" else clock) / 2
                group[4] = domain
            elif is_clock_cell(instance, cell):
                units[unit][3] += 1
                output = toggles.get((instance, "X"), toggles.get((instance, "GCLK"), toggles.get((instance, "Y"))))
                domain = domain_of(output) if output is not None else None
                if domain is None and (cell.startswith("sg13g2_slgcp") or instance in below_gates):
                    domain = "core_clk gated"
                domain = domain or "stopped or other"
                domains[domain][2] += watts
                domains[domain][3] += 1
    if rows == 0:
        sys.exit("power/instances.tsv has no rows")

    print(f"Sign-off figures of {run.name}")
    for name in FIGURES:
        print(f"  {name:24s} {figures[name]:12.3f}")
    print(f"  instance sum (mW)        {total * 1e3:12.3f}")
    print()
    print("By unit (mW; clock cells are tree buffers and gates)")
    print(f"  {'unit':22s} {'total':>8s} {'flops':>6s} {'flop mW':>8s} {'clock cells':>11s}")
    for unit, (watts, flops, flop_watts, clock_cells) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"  {unit:22s} {watts * 1e3:8.3f} {flops:6d} {flop_watts * 1e3:8.3f} {clock_cells:11d}")
    print()
    print("RAMs (mW)")
    for instance, (cell, watts) in sorted(rams.items()):
        print(f"  {instance:22s} {cell:34s} {watts * 1e3:7.3f}")
    print()
    print("By clock domain (mW)")
    print(f"  {'domain':18s} {'flops':>6s} {'flop mW':>8s} {'clock cells':>11s} {'clock cell mW':>13s}")
    for domain, (flop_watts, flops, clock_watts, clock_cells) in sorted(domains.items()):
        print(f"  {domain:18s} {flops:6d} {flop_watts * 1e3:8.3f} {clock_cells:11d} {clock_watts * 1e3:13.3f}")
    print()
    print("Register groups by power: flops, mW, and Q changes a clock cycle per flop (a floor on the loads)")
    print("  A gated flop's changes count against its domain's clock.")
    print(f"  {'group':46s} {'domain':9s} {'flops':>5s} {'mW':>7s} {'changes':>8s}")
    for name, (watts, flops, q_rate, cycles, domain) in sorted(groups.items(), key=lambda item: -item[1][0])[:args.groups]:
        changes = q_rate / cycles if cycles else 0.0
        print(f"  {name:46s} {domain or '':9s} {flops:5d} {watts * 1e3:7.3f} {changes:8.4f}")

    if args.before:
        compare(Path(args.before), run)


if __name__ == "__main__":
    main()
