#!/usr/bin/env python3
"""Copy of a SPEF file without the nets that a list names (one net a line, as the database names them).

usage: spef_without.py IN.spef NETS.txt OUT.spef
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, listing, target = sys.argv[1:4]
    dropped_names = {plain(line.strip()) for line in open(listing) if line.strip()}
    names = {}
    kept = dropped = 0
    with open(source) as spef, open(target, "w") as out:
        section = None
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                index = line.split()[1]
                skipping = plain(names.get(index, index)) in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {kept} nets kept, {dropped} dropped of {len(dropped_names)} listed")
    if kept == 0:
        sys.exit("spef_without: no net kept")


if __name__ == "__main__":
    main()
