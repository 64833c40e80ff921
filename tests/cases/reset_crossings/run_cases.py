#!/usr/bin/env python3
"""Small netlists for the reset crossing check, each with the verdict and a line that its output must give."""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "reset_crossings.py"

# Case: netlist, configuration, verdict, line of the output
CASES = {
    "clean": ("clean.v", "config.txt", "PASS", "reset crossings: 0 unwaived path(s)"),
    "crossing": ("crossing.v", "config.txt", "FAIL",
                 "CROSSING into flag (1 register(s)), asserted by rst_a_n: 1 path(s)"),
    "waived": ("crossing.v", "waived.txt", "PASS", "1 waived"),
    "stale": ("clean.v", "waived.txt", "FAIL", "STALE waiver"),
    "unclocked": ("unclocked.v", "config.txt", "FAIL", "net clk_b_gated has no driver"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failed = 0
    for case, (netlist, config, verdict, line) in CASES.items():
        log = args.out / f"{case}.txt"
        result = subprocess.run([sys.executable, str(CHECK), str(HERE / netlist), "--liberty", *args.liberty,
                                 "--config", str(HERE / config), "--rtl", str(HERE / "rdc_case.f"),
                                 "--report", str(args.out / f"{case}.report")],
                                capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        got = "PASS" if result.returncode == 0 and "reset crossings: PASS" in result.stdout else "FAIL"
        good = got == verdict and line in result.stdout and not result.stderr
        failed += not good
        print(f"{case:10} expected {verdict}, got {got}{'' if line in result.stdout else ', line missing'}"
              f"{'' if good else '  <- wrong'}")
    print(f"reset crossing cases: {len(CASES) - failed} of {len(CASES)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
