#!/usr/bin/env python3
"""Router and antenna reports of the scratch session, judged on the changed nets.

The held nets enter the scratch session as special nets whose patches are rounded to the reader's grid, so
the router may report them. Those lines are counted apart. Any violation on a changed net, an antenna
violation, or a report that is missing or can't be read fails.
"""

import re
import sys


def main():
    changed_path, drc_path, antenna_count_path = sys.argv[1:4]
    changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
    text = open(drc_path).read()
    blocks = text.split("violation type:")[1:]
    if text.strip() and not blocks:
        sys.exit("route_check: FAIL, the router's report has no violation lines to read")
    on_changed = []
    held = 0
    for block in blocks:
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", block)}
        kind = block.split("\n")[0].strip()
        if nets & changed:
            box = re.search(r"bbox = [^\n]*", block)
            on_changed.append(f"{kind} {sorted(nets)} {box.group(0) if box else ''}")
        elif not nets:
            sys.exit(f"route_check: FAIL, a violation names no net: {block.strip()[:200]}")
        else:
            held += 1
    antenna_text = open(antenna_count_path).read().strip()
    if not antenna_text.isdigit():
        sys.exit(f"route_check: FAIL, the antenna count reads '{antenna_text}'")
    antenna_nets = int(antenna_text)
    print(f"router violations on changed nets: {len(on_changed)}")
    for line in on_changed:
        print("  " + line)
    print(f"router violations between held nets only (their grid rounding): {held}")
    print(f"nets that break the antenna rule: {antenna_nets}")
    if on_changed or antenna_nets:
        print("route_check: FAIL")
        sys.exit(1)
    print("route_check: PASS")


if __name__ == "__main__":
    main()
