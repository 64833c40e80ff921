#!/usr/bin/env python3
"""Workload power of a sign-off run, summed by unit, RAM, clock domain and register group."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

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

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second of each pin, by instance and pin name."""
    toggles = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if not match:
            if line.startswith('set "::so::activity'):
                sys.exit(f"unparsed activity line in {path}: {line.strip()}")
            continue
        name = match.group(1).replace("\\", "")
        instance, _, pin = name.rpartition(".")
        toggles[(instance, pin)] = float(match.group(2))
    if not toggles:
        sys.exit(f"no activity lines in {path}")
    return toggles


class ClockTree:
    """Clock nets of the final netlist, followed from each clock port through the muxes, gates and buffers."""

    def __init__(self, netlist, clocks):
        text = open(netlist).read()
        self.cells = {}
        for match in CELL.finditer(text):
            pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(match.group(3))}
            self.cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
        if not self.cells:
            sys.exit(f"no cells read from {netlist}")
        inputs = set()
        for declaration in re.findall(r"^\s*input\s+([^;]*);", text, re.M):
            inputs.update(name.strip() for name in declaration.split(",") if "[" not in name)
        missing = [clock for clock in clocks if clock not in inputs]
        if missing:
            sys.exit(f"{netlist} has no input port {', '.join(missing)}")

        self.drivers = {}
        loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
                else:
                    loads[net].append((name, pin))

        # Tree cells, forward from the clock ports
        self.tree = set()
        front = list(clocks)
        while front:
            net = front.pop()
            for name, pin in loads.get(net, []):
                if name not in self.tree and pin in tree_inputs(self.cells[name][0]):
                    self.tree.add(name)
                    front.extend(net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS)
        self.clocks = clocks
        self.found = {}

    def source(self, net):
        """Clock port, leaf gate (or None) and the number of gates behind a clock net."""
        # A mux is followed on A0, which test_mode = 0 selects. The first gate below the port is a root gate
        # (u_core_root_gate, u_core_free_gate), and a gate below another one is a leaf gate.
        path = []
        while net not in self.found:
            if net in self.clocks:
                self.found[net] = (net, None, 0)
                break
            driver = self.drivers.get(net)
            if driver is None or driver not in self.tree:
                what = f"{self.cells[driver][0]} {driver}" if driver else "no cell"
                sys.exit(f"clock net {net} is driven by {what}, which no clock port reaches through the tree")
            if len(path) > 100:
                sys.exit(f"clock net {net} lies on a loop of tree cells")
            path.append((net, driver))
            cell, pins = self.cells[driver]
            net = pins.get(clock_input(cell))
            if net is None:
                sys.exit(f"clock tree cell {driver} has no net on {clock_input(cell)}")
        clock, leaf_gate, gates = self.found[net]
        for net, driver in reversed(path):
            cell = self.cells[driver][0]
            if cell.startswith("sg13g2_slgcp"):
                gates += 1
                if gates > 1 and leaf_gate is None:
                    leaf_gate = driver
            elif cell.startswith("sg13g2_mux2"):
                named = re.match(r"u_(\w+)_mux\.", driver)
                if named and named.group(1) != clock:
                    sys.exit(f"clock mux {driver} passes {clock} on A0")
            self.found[net] = (clock, leaf_gate, gates)
        return self.found[net]

    def flop(self, instance):
        if instance not in self.cells:
            sys.exit(f"flop {instance} is not in the netlist")
        net = self.cells[instance][1].get("CLK")
        if net is None:
            sys.exit(f"flop {instance} has no clock net")
        return self.source(net)[:2]

    def tree_cell(self, instance):
        cell, pins = self.cells[instance]
        clock, leaf_gate, gates = self.source(pins[clock_input(cell)])
        if cell.startswith("sg13g2_slgcp") and leaf_gate is None and gates > 0:
            leaf_gate = instance
        return clock, leaf_gate


def tree_inputs(cell):
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return ("A",)
    if cell.startswith("sg13g2_slgcp"):
        return ("CLK",)
    if cell.startswith("sg13g2_mux2"):
        return ("A0", "A1")
    return ()


def clock_input(cell):
    return "A0" if cell.startswith("sg13g2_mux2") else tree_inputs(cell)[0]


def tree_kind(cell):
    if cell.startswith("sg13g2_slgcp"):
        return "gates"
    if cell.startswith("sg13g2_mux2"):
        return "muxes"
    return "buffers"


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


def clock_periods(figures):
    """Periods of the mode's clocks, in ns, from the sign-off report."""
    periods = {}
    for name, value in figures.items():
        match = re.fullmatch(r"period_(\w+)_ns", name)
        if match and value:
            periods[match.group(1)] = float(value)
    if not periods:
        sys.exit("report.json gives no clock periods (period_<clock>_ns)")
    return periods


def domain_name(clock, leaf_gate):
    return f"{clock} gated" if leaf_gate else clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder that holds report.json, power/ and activity/")
    parser.add_argument("--groups", type=int, default=60, help="register groups to list, largest power first")
    parser.add_argument("--before", help="an earlier run, compared group by group with this one")
    parser.add_argument("--netlist", help="the final netlist (default: the run's own layout/final.v)")
    parser.add_argument("--json", help="also write the domain and group figures to this file")
    args = parser.parse_args()

    run = Path(args.run)
    netlist = Path(args.netlist or run / "layout" / "final.v")
    absent = [str(path) for path in (run / "report.json", run / "activity" / "activity.tcl",
                                     run / "power" / "instances.tsv", netlist) if not path.is_file()]
    if absent:
        sys.exit(f"missing {', '.join(absent)}: the sign-off run did not finish its power check")
    report = json.load(open(run / "report.json"))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"report.json has no {', '.join(missing)}")
    periods = clock_periods(figures)
    toggles = read_activity(run / "activity" / "activity.tcl")
    tree = ClockTree(netlist, periods)

    # Domain of every flop and tree cell
    with open(run / "power" / "instances.tsv") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit("power/instances.tsv has no rows")
    listed = {row["instance"] for row in rows}
    flops = {name for name, (cell, _) in tree.cells.items() if is_register(cell)}
    unlisted = sorted((tree.tree | flops) - listed)
    if unlisted:
        sys.exit(f"{len(unlisted)} flops and tree cells missing from power/instances.tsv: {', '.join(unlisted[:5])}")
    # Spare cells are held by ties and clock nothing, so they are summed apart rather than traced.
    sources = {}
    spares = [0, 0.0]
    for row in rows:
        if row["instance"].startswith("spare_"):
            spares[0] += 1
            spares[1] += float(row["total_w"])
            continue
        if is_register(row["cell"]):
            sources[row["instance"]] = tree.flop(row["instance"])
        elif row["instance"] in tree.tree:
            sources[row["instance"]] = tree.tree_cell(row["instance"])

    units = collections.defaultdict(lambda: [0.0, 0, 0.0, 0])
    rams = {}
    domains = collections.defaultdict(lambda: {"flops": 0, "flop_w": 0.0, "flop_edges": 0.0, "tree_w": 0.0,
                                               "gates": 0, "buffers": 0, "muxes": 0})
    groups = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, set()])
    total = 0.0
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        watts = float(row["total_w"])
        total += watts
        unit = "(spare cells)" if instance.startswith("spare_") else unit_of(instance)
        units[unit][0] += watts
        if cell.startswith("RM_IHPSG13"):
            rams[instance] = (cell, watts)
        if instance not in sources:
            continue
        clock, leaf_gate = sources[instance]
        domain = domains[domain_name(clock, leaf_gate)]
        cycles = 1e9 / periods[clock]
        if is_register(cell):
            edges = toggles.get((instance, "CLK"))
            if edges is None:
                sys.exit(f"no clock activity for {instance}")
            units[unit][1] += 1
            units[unit][2] += watts
            domain["flops"] += 1
            domain["flop_w"] += watts
            domain["flop_edges"] += edges / (2 * cycles)
            group = groups[register_group(instance)]
            group[0] += watts
            group[1] += 1
            changes = toggles.get((instance, "Q"))
            if changes is None:
                sys.exit(f"no activity for {instance}.Q")
            group[2] += changes
            group[3] += cycles
            group[4].add(domain_name(clock, leaf_gate))
        else:
            units[unit][3] += 1
            domain["tree_w"] += watts
            domain[tree_kind(cell)] += 1

    print(f"Sign-off figures of {run.name}")
    for name in FIGURES:
        print(f"  {name:24s} {figures[name]:12.3f}")
    print(f"  instance sum (mW)        {total * 1e3:12.3f}")
    print()
    print("By unit (mW; clock cells are tree buffers, gates and muxes)")
    print(f"  {'unit':22s} {'total':>8s} {'flops':>6s} {'flop mW':>8s} {'clock cells':>11s}")
    for unit, (watts, flops, flop_watts, clock_cells) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"  {unit:22s} {watts * 1e3:8.3f} {flops:6d} {flop_watts * 1e3:8.3f} {clock_cells:11d}")
    print()
    print(f"Spare cells (spare_*): {spares[0]} cells, {spares[1] * 1e3:.3f} mW")
    print()
    print("RAMs (mW)")
    for instance, (cell, watts) in sorted(rams.items()):
        print(f"  {instance:22s} {cell:34s} {watts * 1e3:7.3f}")
    print()
    print("Clock periods of the run (ns): " + ", ".join(f"{clock} {period:g}" for clock, period in periods.items()))
    print()
    print("By clock domain, traced from each clock pin to its port (mW; edges are the share of the clock's edges")
    print("that reach the flops, on average)")
    print(f"  {'domain':18s} {'flops':>6s} {'flop mW':>8s} {'edges':>6s} {'tree mW':>8s} {'gates':>6s} "
          f"{'buffers':>8s} {'muxes':>6s}")
    for name in sorted(domains, key=lambda name: (periods[name.split()[0]], name.split()[0], name.endswith(" gated"))):
        domain = domains[name]
        edges = domain["flop_edges"] / domain["flops"] if domain["flops"] else 0.0
        print(f"  {name:18s} {domain['flops']:6d} {domain['flop_w'] * 1e3:8.3f} {edges:6.3f} "
              f"{domain['tree_w'] * 1e3:8.3f} {domain['gates']:6d} {domain['buffers']:8d} {domain['muxes']:6d}")
    flop_total = sum(domain["flop_w"] for domain in domains.values()) * 1e3
    tree_total = sum(domain["tree_w"] for domain in domains.values()) * 1e3
    print(f"  flops {flop_total:.3f} mW against sign-off's sequential {figures['sequential_power_mw']:.3f} mW, "
          f"tree {tree_total:.3f} mW against its clock {figures['clock_power_mw']:.3f} mW")
    print()
    print("Register groups by power: flops, mW, and Q changes a cycle of the domain's clock per flop")
    print("(a floor on the loads)")
    print(f"  {'group':54s} {'domain':16s} {'flops':>5s} {'mW':>7s} {'changes':>8s}")
    for name, (watts, flops, q_rate, cycles, names) in sorted(groups.items(), key=lambda item: -item[1][0])[:args.groups]:
        print(f"  {name:54s} {'/'.join(sorted(names)):16s} {flops:5d} {watts * 1e3:7.3f} {q_rate / cycles:8.4f}")

    if args.json:
        result = {
            "periods_ns": periods,
            "domains": {name: {"flops": domain["flops"], "flop_mw": domain["flop_w"] * 1e3,
                               "edges": domain["flop_edges"] / domain["flops"] if domain["flops"] else 0.0,
                               "tree_mw": domain["tree_w"] * 1e3, "gates": domain["gates"],
                               "buffers": domain["buffers"], "muxes": domain["muxes"]}
                        for name, domain in domains.items()},
            "groups": {name: {"domain": "/".join(sorted(names)), "flops": flops, "mw": watts * 1e3,
                              "changes": q_rate / cycles}
                       for name, (watts, flops, q_rate, cycles, names) in groups.items()},
        }
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")

    if args.before:
        compare(Path(args.before), run)


if __name__ == "__main__":
    main()
