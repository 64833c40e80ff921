#!/usr/bin/env python3
"""Spare cells of a stage's DEF held against the list written at placement."""

import argparse
import os
import re
import sys

PATTERN = "spare_"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def read_spares(path):
    units = None
    spares = {}
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                statement = ""
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if statement.split()[1].startswith(PATTERN):
                match = COMPONENT.search(statement)
                if not match:
                    raise ValueError(f"cannot read component: {statement.strip()[:120]}")
                name, master, status, x, y, orient = match.groups()
                if x is None:
                    spares[name] = (master, "-", "-", "-", status)
                else:
                    spares[name] = (master, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient, status)
    if units is None or not in_components:
        raise ValueError(f"{path} has no UNITS or no COMPONENTS")
    return spares


def write_reference(path, spares, source):
    with open(path + ".part", "w") as out:
        out.write(f"# Spare cells of {source}, written by scripts/check_spares.py\n")
        out.write("# name master x_um y_um orientation status\n")
        for name in sorted(spares):
            out.write(" ".join((name,) + spares[name]) + "\n")
    os.replace(path + ".part", path)


def read_reference(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            spares[words[0]] = tuple(words[1:])
    return spares


# Used spares of an ECO: instance, then its function
def read_used(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and not words[0].startswith("#"):
                used[words[0]] = words[1].strip() if len(words) > 1 else ""
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("reference")
    arguments = parser.parse_args()

    try:
        found = read_spares(arguments.def_file)
        if arguments.action == "check":
            expected = read_reference(arguments.reference)
        used = read_used(os.environ["USED_SPARES"]) if os.environ.get("USED_SPARES") else None
    except (OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1

    if arguments.action == "write":
        loose = [name for name, cell in found.items() if cell[4] != "FIXED"]
        if not found or loose:
            print(f"FAIL spares: {len(found)} in {arguments.def_file}, {len(loose)} of them not fixed"
                  + (f", such as {loose[0]}" if loose else ""))
            return 1
        write_reference(arguments.reference, found, arguments.def_file)
        print(f"PASS spares: {len(found)} fixed spare cells written to {arguments.reference}")
        return 0

    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name} is missing")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} is new ({found[name][0]} at {found[name][1]}, {found[name][2]})")
    for name in sorted(set(expected) & set(found)):
        was, now = expected[name], found[name]
        if was[0] != now[0]:
            problems.append(f"{name} is {now[0]}, was {was[0]}")
        if was[1:4] != now[1:4]:
            problems.append(f"{name} is at ({now[1]}, {now[2]}) {now[3]}, was at ({was[1]}, {was[2]}) {was[3]}")
        if was[4] != now[4]:
            problems.append(f"{name} is {now[4]}, was {was[4]}")
    if used is not None:
        for name in sorted(used):
            if name not in expected:
                problems.append(f"{name} is on the used list but was not placed as a spare")
            elif name in found:
                print(f"  used {name} {found[name][0]}: {used[name]}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    counts = ""
    if used is not None:
        in_use = len(set(used) & set(found))
        counts = f", {in_use} used and {len(found) - in_use} free"
    print(f"{verdict} spares: {len(found)} in {arguments.def_file} against {len(expected)} placed, "
          f"{len(problems)} differences{counts}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
