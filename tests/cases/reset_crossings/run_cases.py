#!/usr/bin/env python3
"""Small netlists for the reset crossing check, each with the verdict and the lines that its output must give."""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "reset_crossings.py"

# Case: netlist, configuration, verdict, lines of the output
CASES = {
    "clean": ("clean.v", "config.txt", "PASS", ["reset crossings: 0 unwaived path(s)"]),
    "crossing": ("crossing.v", "config.txt", "FAIL",
                 ["CROSSING into flag (1 register(s)), asserted by rst_a_n: 1 path(s)"]),
    "waived": ("crossing.v", "waived.txt", "PASS", ["1 waived"]),
    "stale": ("clean.v", "waived.txt", "FAIL", ["STALE waiver"]),
    "unclocked": ("unclocked.v", "config.txt", "FAIL", ["net clk_b_gated has no driver"]),
    "open": ("crossing.v", "open.txt", "PASS",
             ["OPEN into flag (1 register(s)), asserted by rst_a_n: 1 path(s)", "  listed  at line 14 ",
              "0 unwaived path(s) in 0 group(s), 0 waived, 1 open (listed, not mended)"]),
    "unlisted": ("crossing.v", "open.txt without open", "FAIL",
                 ["CROSSING into flag (1 register(s)), asserted by rst_a_n: 1 path(s)",
                  "0 waived, 0 open (listed, not mended)"]),
    "open_stale": ("clean.v", "open.txt", "FAIL", ["STALE open entry at line 14"]),
}


def configuration(name, out):
    """A configuration file, or one with every entry of a kind taken out ("FILE without KIND")."""
    if " without " not in name:
        return HERE / name
    base, kind = name.split(" without ")
    kept = []
    dropping = False
    for line in (HERE / base).read_text().splitlines():
        if line and not line[0].isspace():
            dropping = line.split()[0] == kind
        if not dropping:
            kept.append(line)
    path = out / f"{base.rsplit('.', 1)[0]}_without_{kind}.txt"
    path.write_text("\n".join(kept) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failed = 0
    for case, (netlist, config, verdict, lines) in CASES.items():
        log = args.out / f"{case}.txt"
        result = subprocess.run([sys.executable, str(CHECK), str(HERE / netlist), "--liberty", *args.liberty,
                                 "--config", str(configuration(config, args.out)), "--rtl", str(HERE / "rdc_case.f"),
                                 "--report", str(args.out / f"{case}.report")],
                                capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        got = "PASS" if result.returncode == 0 and "reset crossings: PASS" in result.stdout else "FAIL"
        missing = [line for line in lines if line not in result.stdout]
        good = got == verdict and not missing and not result.stderr
        failed += not good
        print(f"{case:10} expected {verdict}, got {got}{', line missing: ' + repr(missing[0]) if missing else ''}"
              f"{'' if good else '  <- wrong'}")
    print(f"reset crossing cases: {len(CASES) - failed} of {len(CASES)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
