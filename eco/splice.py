#!/usr/bin/env python3
"""Patched DEF with the changed nets' wiring from the scratch routing session.

Every other statement of the patched DEF is kept as it is. A changed net that the scratch session left
without wiring, or wiring on a layer that the ECO holds, stops the splice.
"""

import argparse
import re
import sys

HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def net_statements(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = lines.index("END NETS")
    statements = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            statements[name] = current
            order.append(name)
            current = []
    return start, end, statements, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("def_out")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    start, end, patched_nets, order = net_statements(patched)
    _, _, routed_nets, _ = net_statements(routed)

    by_plain = {name.replace("\\", ""): name for name in order}
    failures = []
    for name in changed:
        key = by_plain.get(name.replace("\\", ""))
        new = routed_nets.get(key)
        if key is None or new is None:
            failures.append(f"{name}: missing")
            continue
        text = "\n".join(new)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        if len(pins) > 1 and "+ ROUTED" not in text:
            failures.append(f"{name}: not routed")
        used = set(re.findall(r"\b(Via\d|Metal\d|TopVia\d|TopMetal\d)", text.split("+ ROUTED", 1)[-1]))
        used |= {f"Via{via[3]}" for via in re.findall(r"\b[Vv]ia\d_\w+", text)}
        held = sorted(used & set(HELD_LAYERS))
        if held:
            failures.append(f"{name}: wiring on {', '.join(held)}")
        patched_nets[key] = new
    if failures:
        sys.exit("splice: " + "; ".join(failures))

    out = patched[:start + 1]
    for name in order:
        out.extend(patched_nets[name])
    out.extend(patched[end:])
    open(args.def_out, "w").write("\n".join(out))
    print(f"spliced nets: {len(changed)}")


if __name__ == "__main__":
    main()
