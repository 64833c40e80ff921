#!/usr/bin/env python3
"""Used spare cells of an ECO, one "instance function" line each, from its spare map."""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(core|adc|hclk)_\d\d_[a-z0-9]+_\d+$")
TIE_NET = re.compile(r"^(spare_(?:core|adc|hclk)_\d\d)_tie_(\d+)$")


def read_map(path):
    used = {}
    heading = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                comment = text.lstrip("#").strip()
                if comment and not comment.startswith("instance "):
                    heading = comment
                continue
            words = text.split()
            if len(words) < 6:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            instance, pin, _, new_net = words[:4]
            function = " ".join(words[6:])
            group = heading.split(":")[0].strip()

            # The group names what a gate serves; a flop's data row names the register it holds.
            if SPARE.match(instance):
                entry = used.setdefault(instance, group)
                if pin == "D" and function:
                    used[instance] = function
                elif not entry:
                    used[instance] = function

            # A functional pin moved onto a spare tie net puts that net's tie cell to use.
            tie = TIE_NET.match(new_net)
            if tie and not SPARE.match(instance):
                cell = f"{tie.group(1)}_tielo_{tie.group(2)}"
                used.setdefault(cell, function or group)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spare_map")
    parser.add_argument("-o", "--output", help="file to write, else standard output")
    arguments = parser.parse_args()

    try:
        used = read_map(arguments.spare_map)
    except (OSError, ValueError) as error:
        print(f"used_spares: {error}", file=sys.stderr)
        return 1
    if not used:
        print(f"used_spares: no spare cell in {arguments.spare_map}", file=sys.stderr)
        return 1

    lines = [f"# Spare cells used by {arguments.spare_map}: instance function"]
    lines += [f"{name} {used[name]}" for name in sorted(used)]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
