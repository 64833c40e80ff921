#!/usr/bin/env python3
"""Endpoints at or near their limit, by class, from the JSON paths of timing_paths.tcl."""
import argparse
import json
import re
import sys
from pathlib import Path

RAM_TYPES = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "trace RAM 2P 512x32",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist": "trace RAM 2P 1024x32",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "state RAM 1P 512x64",
    "RM_IHPSG13_1P_256x16_c2_bm_bist": "replica RAM 1P 256x16",
}
UNITS = [
    ("u_fuse.", "fusion loop"),
    ("u_corr", "correlator MAC"),
    ("u_chan.", "channelizer"),
    ("u_out_stream.", "output stream"),
]
# Starts that name a class of their own: the long part's bank select and the state words behind the read-data
# registers, which reach fusion's stage 4 through the bank select
STARTS = [
    (re.compile(r"^u_state_(lo|hi)\.read_upper_q"), "state bank select"),
    (re.compile(r"^u_state_(lo|hi)\.u_read_data"), "state read-data cone"),
]
GROUPS = {
    "asynchronous": "resets (recovery, removal)",
    "path delay": "crossings and bounded inputs",
    "gated clock": "clock gating checks",
}


def path_class(check):
    group = check.get("path_group", "")
    if group in GROUPS:
        return GROUPS[group]
    source = check["source_path"]
    start_cell = source[0].get("cell", "") if source else ""
    end_cell = source[-1].get("cell", "") if source else ""
    start, end = check["startpoint"], check["endpoint"]
    if start_cell in RAM_TYPES:
        return "RAM read, " + RAM_TYPES[start_cell]
    if end_cell in RAM_TYPES:
        return "RAM write side, " + RAM_TYPES[end_cell]
    if re.search(r"lgcp", end_cell) and end.endswith("/GATE"):
        return "clock gating checks"
    if "/" not in start or "/" not in end:
        return "ports"
    for pattern, name in STARTS:
        if pattern.match(start):
            return name
    for prefix, name in UNITS:
        if end.startswith(prefix):
            return name
    unit = end.split(".")[0].split("/")[0]
    return "other logic (" + unit + ")"


def limiting_element(check):
    """The largest single step of the data path, and the clock skew between launch and capture."""
    source = check["source_path"]
    # The launching clock pin comes first, so that a RAM's clock-to-output counts as a step.
    steps = check.get("source_clock_path", [])[-1:] + source
    worst = (0.0, "")
    for before, after in zip(steps, steps[1:]):
        step = after["arrival"] - before["arrival"]
        if after.get("instance") == before.get("instance"):
            what = "%s %s" % (after.get("cell", ""), after["instance"])
        else:
            what = "wire to %s" % after["pin"]
        if step > worst[0]:
            worst = (step, what)
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    levels = sum(1 for node in source if node["pin"].endswith(("/Y", "/X", "/Q", "/Q_N", "/CO", "/S")))
    return "%s %.3f ns; %d stages; launch clock %.3f, capture clock %.3f ns" % (
        worst[1], worst[0] * 1e9, levels, launch * 1e9, capture * 1e9)


RAM_INSTANCES = [
    ("u_trace_", "RM_IHPSG13_2P_512x32_c2_bm_bist"),
    ("u_state_", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    ("u_replica_", "RM_IHPSG13_1P_256x16_c2_bm_bist"),
]


def table_check(kind, slack, endpoint, startpoint):
    """A row of a per-endpoint slack table as a path with its first and last cell, named from the pins."""
    def cell(pin):
        for prefix, master in RAM_INSTANCES:
            if pin.startswith(prefix) and ".u_macro/" in pin:
                return master
        return ""
    group = {"recovery": "asynchronous", "removal": "asynchronous"}.get(kind, "")
    return {"path_group": group, "path_type": "max", "startpoint": startpoint, "endpoint": endpoint,
            "slack": slack * 1e-9,
            "source_path": [{"cell": cell(startpoint), "pin": startpoint, "arrival": 0.0},
                            {"cell": cell(endpoint), "pin": endpoint, "arrival": 0.0}]}


def read_table(path, margin):
    """Setup and recovery rows of a tab-separated slack table: slack, max, KIND, _, NS, ENDPOINT, STARTPOINT."""
    checks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"]:
            continue
        if len(fields) < 7:
            raise ValueError("short slack row: %r" % line)
        slack = float(fields[4])
        if slack <= margin:
            checks.append(table_check(fields[2], slack, fields[5], fields[6]))
    if not checks and "slack\tmax" not in path.read_text():
        raise ValueError("no slack rows")
    return checks


def register_group(pin):
    """Endpoint register without bit, slice and cell suffixes: u_fuse.pair_sum_q[0][19]$_DFF_P_/D -> u_fuse.pair_sum_q"""
    name = pin.split("$")[0].split("/")[0]
    return re.sub(r"(\[\d+\])+", "", re.sub(r"\.g_slice\[\d+\]\.value_q.*", "", name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, nargs="?", help="folder with MODE_CORNER.json files")
    parser.add_argument("--table", type=Path, metavar="TSV",
                        help="rank the setup rows of a per-endpoint slack table instead (slow corner, routed)")
    parser.add_argument("--margin", type=float, default=1.0, help="with --table, the slack kept, in ns")
    parser.add_argument("--groups", type=int, default=0, metavar="N",
                        help="also list the N worst endpoint register groups of each setup class")
    parser.add_argument("--accept", type=float, metavar="NS",
                        help="fail unless every setup class and register group has at least this slack, "
                             "and every hold class is met")
    args = parser.parse_args()

    if args.table:
        files = [args.table]
    else:
        files = sorted(args.folder.glob("*_*.json"))
    if not files:
        sys.exit("no path files in %s" % args.folder)
    failed = False
    short = []
    for path in files:
        try:
            if args.table:
                mode, corner = "func", "slow"
                checks = read_table(path, args.margin)
            else:
                mode, corner = path.stem.split("_", 1)
                checks = json.loads(path.read_text())["checks"]
        except (ValueError, KeyError, OSError) as error:
            print("%s: unreadable: %s" % (path, error))
            failed = True
            continue
        kind = "hold" if corner == "fast" else "setup"
        classes = {}
        for check in checks:
            if check.get("path_type") not in ("max", "min"):
                print("%s: path of unknown type %r" % (path, check.get("path_type")))
                failed = True
                continue
            name = path_class(check)
            entry = classes.setdefault(name, {"violating": 0, "near": 0, "worst": None, "groups": {}})
            slack = check["slack"] * 1e9
            group = entry["groups"].setdefault(register_group(check["endpoint"]), [0, slack])
            group[0] += 1
            group[1] = min(group[1], slack)
            if slack < 0:
                entry["violating"] += 1
            else:
                entry["near"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, check)

        print("%s mode, %s corner, %s: %d endpoints within the margin" % (mode, corner, kind, len(checks)))
        print("%-36s %9s %6s %9s  %s" % ("class", "violating", "near", "worst ns", "worst path"))
        for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
            slack, check = entry["worst"]
            print("%-36s %9d %6d %+9.3f  %s -> %s" % (
                name, entry["violating"], entry["near"], slack, check["startpoint"], check["endpoint"]))
            if not args.table:
                print("%-36s %9s %6s %9s  %s" % ("", "", "", "", limiting_element(check)))
            if args.groups and kind == "setup":
                ranked = sorted(entry["groups"].items(), key=lambda item: item[1][1])[:args.groups]
                for register, (count, worst) in ranked:
                    print("%-36s %9s %6d %+9.3f  into %s" % ("", "", count, worst, register))
            if args.accept is not None:
                limit = args.accept if kind == "setup" else 0.0
                if slack < limit:
                    short.append("%s %s %s %+.3f ns" % (mode, kind, name, slack))
        print()
    if args.accept is not None:
        for line in short:
            print("below acceptance: " + line)
        print("acceptance at %+.2f ns setup and met hold: %s, %d classes short" % (
            args.accept, "FAIL" if short or failed else "PASS", len(short)))
    sys.exit(1 if failed or short else 0)


if __name__ == "__main__":
    main()
