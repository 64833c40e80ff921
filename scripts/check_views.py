#!/usr/bin/env python3
"""Read the hand-off views back with OpenROAD, and fail on any view that is missing or wrong."""

import argparse
import fnmatch
import os
import re
import struct
import subprocess
import sys
from pathlib import Path

DESIGN = "nueces_csc"
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MEMORY_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MEMORIES = ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist")
MEMORY_COUNT = 10
MODE_CLOCKS = {"func": {"core_clk", "adc_clk", "hclk"}, "shift": {"scan_clk"}}

# Planned pin edges, first match wins
PIN_EDGES = (("adc_*", "west"), ("hclk", "north"), ("hresetn", "north"), ("ahb_*", "north"),
             ("irq", "north"), ("core_*", "east"), ("fus_*", "east"), ("scan_*", "south"),
             ("test_mode", "south"))
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4"}
SUPPLY_LAYER = "TopMetal1"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# A fast model written in a session that also held the slow corner comes out nearly as slow as the slow
# model. The real fast corner is about half the slow one on this kit, so 0.8 separates the two cases.
FAST_SHARE = 0.8

SESSION_SECONDS = 900


class Checks:
    def __init__(self):
        self.failed = []

    def ok(self, what, text):
        print(f"ok    {what}: {text}")

    def fail(self, what, text):
        print(f"fail  {what}: {text}")
        self.failed.append(what)

    def note(self, what, text):
        print(f"note  {what}: {text}")


# OpenROAD sessions

KIT_TCL = """
set platform {platform}
set memory_views {memory_views}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {{{memories}}} {{
  read_lef $memory_views/lef/$memory.lef
}}
"""

LEF_TCL = KIT_TCL + """
read_lef {lef}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{
  puts "result no_master"
  exit 1
}}
puts "result master [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
  puts "result mterm [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
}}
"""

LIBERTY_TCL = """
read_liberty {liberty}
set cell [get_lib_cells -quiet */{design}]
if {{[llength $cell] != 1}} {{
  puts "result no_cell"
  exit 1
}}
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "result pin [get_name $pin] [get_property $pin direction]"
}}
"""

NETLIST_TCL = KIT_TCL + """
read_liberty $platform/lib/sg13g2_stdcell_{cell_corner}.lib
foreach memory {{{memories}}} {{
  read_liberty $memory_views/lib/${{memory}}_{memory_corner}.lib
}}
read_verilog {netlist}
link_design {design}
puts "result instances [llength [get_cells *]]"
puts "result memories [llength [get_cells -filter {{ref_name =~ RM_IHPSG13_*}} *]]"

read_spef {spef}
sta::with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
foreach line [split $annotation "\\n"] {{
  set name [string trim $line]
  if {{[regexp {{^Found ([0-9]+) (partially )?unannotated}} $name match count partial]}} {{
    puts "result [expr {{$partial eq "" ? "unannotated" : "partial"}}] $count"
    continue
  }}
  if {{$name eq ""}} continue
  set pin [get_pins -quiet $name]
  if {{[llength $pin]}} {{
    set net [get_nets -quiet -of_objects $pin]
  }} else {{
    set net [get_nets -quiet $name]
  }}
  set loads 0
  if {{[llength $net]}} {{
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }}
  puts "result driver $name $loads"
}}

read_sdc {sdc}
read_spef {spef}
set clock_names {{}}
foreach clock [all_clocks] {{
  lappend clock_names [get_name $clock]
}}
puts "result clocks [lsort $clock_names]"
report_worst_slack -max
report_worst_slack -min
"""


def run_session(checks, what, script, log_dir, openroad):
    """Runs one OpenROAD session and returns its result lines, or None if it failed."""
    log_dir.mkdir(parents=True, exist_ok=True)
    tcl = log_dir / f"{what}.tcl"
    log = log_dir / f"{what}.log"
    tcl.write_text(script)
    command = [openroad, "-no_init", "-no_splash", "-threads", "4", "-exit", str(tcl)]
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=SESSION_SECONDS)
    except FileNotFoundError:
        checks.fail(what, f"{openroad} not found")
        return None
    except subprocess.TimeoutExpired:
        checks.fail(what, f"session ran over {SESSION_SECONDS} s, see {log}")
        return None
    log.write_text(done.stdout)
    errors = [line for line in done.stdout.splitlines() if line.startswith(("[ERROR", "Error"))]
    if done.returncode != 0 or errors:
        first = errors[0] if errors else f"exit {done.returncode}"
        checks.fail(what, f"{first} (see {log})")
        return None
    return done.stdout.splitlines()


def results(lines, key):
    prefix = f"result {key}"
    return [line[len(prefix):].strip() for line in lines if line == prefix or line.startswith(prefix + " ")]


# GDS

def gds_structures(path):
    """Structure names of a GDS file, and whether it ends with ENDLIB."""
    names = set()
    ended = False
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record == 0x0606:
            names.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif record == 0x0400:
            ended = True
            break
        position += length
    return names, ended


def check_gds(checks, path):
    names, ended = gds_structures(path)
    missing = [name for name in (DESIGN,) + MEMORIES if name not in names]
    if not ended:
        checks.fail("gds", f"{path.name} has no ENDLIB record, so it is cut short")
    elif missing:
        checks.fail("gds", f"{path.name} lacks the structures {' '.join(missing)}")
    else:
        checks.ok("gds", f"{len(names)} structures, {DESIGN} and the three SRAMs among them")


# LEF

def parse_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer,) + tuple(float(value) for value in token.groups()[1:]))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": shapes}
    width, height = (float(value) for value in size.groups()) if size else (0.0, 0.0)
    return width, height, pins


def planned_edge(name):
    for pattern, edge in PIN_EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def on_edge(shape, edge, width, height):
    _, x0, y0, x1, y1 = shape
    touch = {"west": abs(x0) < 1e-3, "east": abs(x1 - width) < 1e-3,
             "south": abs(y0) < 1e-3, "north": abs(y1 - height) < 1e-3}
    return touch[edge]


def check_lef(checks, path, session):
    width, height, pins = parse_lef(path)
    if not width or not pins:
        checks.fail("lef", f"{path.name} has no SIZE or no pins")
        return {}
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Signal pins on their planned edges
    wrong = []
    for name, pin in sorted(signal.items()):
        edge = planned_edge(name)
        if edge is None:
            wrong.append(f"{name} has no planned edge")
        elif not pin["shapes"]:
            wrong.append(f"{name} has no shape")
        elif not all(on_edge(shape, edge, width, height) for shape in pin["shapes"]):
            wrong.append(f"{name} is off the {edge} edge")
        elif not all(shape[0] in SIGNAL_LAYERS for shape in pin["shapes"]):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            wrong.append(f"{name} is on {' '.join(layers)}")
    if wrong:
        checks.fail("lef pins", f"{len(wrong)} of {len(signal)} signal pins misplaced, such as {wrong[0]}")
    else:
        checks.ok("lef pins", f"{len(signal)} signal pins on their planned edges, on "
                  f"{' '.join(sorted({shape[0] for pin in signal.values() for shape in pin['shapes']}))}")

    # Supply pins on TopMetal1
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None:
            checks.fail(f"lef {name}", "no such pin")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        full = [shape for shape in pin["shapes"] if shape[4] - shape[2] > 0.9 * height]
        if pin["use"] != use or layers != {SUPPLY_LAYER} or not full:
            checks.fail(f"lef {name}", f"USE {pin['use']} on {' '.join(sorted(layers))}, "
                        f"{len(full)} straps across the block")
        else:
            checks.ok(f"lef {name}", f"USE {use}, {len(pin['shapes'])} shapes on {SUPPLY_LAYER}, "
                      f"{len(full)} of them straps across the block")

    # The same master as OpenROAD reads it
    if session is not None:
        master = results(session, "master")
        mterms = results(session, "mterm")
        if not master:
            checks.fail("lef read", f"OpenROAD finds no macro {DESIGN}")
        elif len(mterms) != len(pins):
            checks.fail("lef read", f"OpenROAD reads {len(mterms)} pins, the text holds {len(pins)}")
        else:
            checks.ok("lef read", f"OpenROAD reads {DESIGN}, {width} x {height} um, {len(mterms)} pins")
    return signal


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]:+\-!\'$]+|[(){};,:]')


def parse_liberty(path):
    """Nested groups as (name, arguments, attributes, children)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        position += 1
    return root


def liberty_cell(root):
    for library in root[3]:
        for group in library[3]:
            if group[0] == "cell" and group[1] and group[1][0] == DESIGN:
                return group
    return None


def liberty_pins(cell):
    """Pin name to (direction, late clock-to-output in ns or None)."""
    pins = {}

    def visit(group, direction):
        for child in group[3]:
            if child[0] == "bus":
                visit(child, child[2].get("direction", direction))
            elif child[0] == "pin":
                pin_direction = child[2].get("direction", direction)
                late = None
                for timing in child[3]:
                    if timing[0] != "timing" or timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                        continue
                    if "sdf_cond" in timing[2]:
                        continue
                    for table in timing[3]:
                        if table[0] in ("cell_rise", "cell_fall"):
                            for values in table[2].get("values", []):
                                for row in values:
                                    for number in row.split(","):
                                        late = max(late or 0.0, float(number))
                pins[child[1][0]] = (pin_direction, late)

    visit(cell, "")
    return pins


def check_liberty(checks, views, lef_pins, sessions):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    expected = {name: directions.get(pin["direction"], pin["direction"].lower()) for name, pin in lef_pins.items()}
    late = {}
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            what = f"liberty {mode} {corner}"
            path = views / f"{DESIGN}_{mode}_{corner_name}.lib"
            session = sessions.get((mode, corner))
            if session is None:
                continue
            read = {line.split()[0]: line.split()[1] for line in results(session, "pin")}
            cell = liberty_cell(parse_liberty(path))
            if cell is None:
                checks.fail(what, f"{path.name} has no cell {DESIGN}")
                continue
            pins = liberty_pins(cell)
            bits = {name: direction for name, (direction, _) in pins.items()}
            mismatch = sorted(set(expected.items()) ^ set(bits.items()))
            if mismatch:
                checks.fail(what, f"pins differ from the LEF, such as {mismatch[0][0]}")
                continue
            if not read:
                checks.fail(what, "OpenROAD reads no pins")
                continue
            outputs = {name: value for name, (direction, value) in pins.items() if direction == "output" and value}
            late[(mode, corner)] = outputs
            worst = max(outputs.items(), key=lambda item: item[1]) if outputs else None
            if worst is None:
                checks.fail(what, "no clock-to-output arc")
            else:
                checks.ok(what, f"loads, {len(bits)} pins as in the LEF, {len(outputs)} clocked outputs, "
                          f"latest {worst[1]:.3f} ns at {worst[0]}")

    # Each corner in its own session: the fast model clearly below the slow one, typical between
    for mode in MODES:
        slow, typ, fast = (late.get((mode, corner)) for corner in ("slow", "typ", "fast"))
        what = f"liberty {mode} corners"
        if not (slow and typ and fast):
            checks.fail(what, "a corner's model is missing, so the corners can't be compared")
            continue
        shared = sorted(set(slow) & set(typ) & set(fast))
        if not shared:
            checks.fail(what, "no clocked output in all three corners")
            continue
        ratios = {name: fast[name] / slow[name] for name in shared}
        worst = max(shared, key=lambda name: ratios[name])
        disordered = [name for name in shared if not fast[name] < typ[name] < slow[name]]
        if ratios[worst] > FAST_SHARE or disordered:
            checks.fail(what, f"fast {fast[worst]:.3f} ns against slow {slow[worst]:.3f} ns at {worst} "
                        f"(share {ratios[worst]:.2f}, at most {FAST_SHARE}), {len(disordered)} outputs out of order")
        else:
            sample = "fus_valid" if "fus_valid" in shared else worst
            checks.ok(what, f"clock-to-output at {sample} slow {slow[sample]:.3f}, typ {typ[sample]:.3f}, "
                      f"fast {fast[sample]:.3f} ns; fast at most {ratios[worst]:.2f} of slow over {len(shared)} outputs")


# Netlist, SPEF and SDC

def check_timing_session(checks, mode, corner, session, spef):
    what = f"netlist {mode} {corner}"
    instances = results(session, "instances")
    memories = results(session, "memories")
    if not instances or not memories or int(memories[0]) != MEMORY_COUNT:
        checks.fail(what, f"links {instances[0] if instances else 'no'} instances and "
                    f"{memories[0] if memories else 'no'} SRAMs, {MEMORY_COUNT} expected")
    else:
        checks.ok(what, f"links {instances[0]} instances, {memories[0]} SRAMs among them")

    what = f"spef {corner} ({mode} session)"
    black_boxes = [line for line in session if "Creating black box" in line]
    unknown = [line for line in session if re.search(r"\.spef line \d+, .* not found", line)]
    unannotated = results(session, "unannotated")
    partial = results(session, "partial")
    loaded = [line.split()[0] for line in results(session, "driver") if int(line.split()[1]) > 0]
    unloaded = [line for line in results(session, "driver") if int(line.split()[1]) == 0]
    if black_boxes:
        checks.fail(f"netlist {mode} {corner}", f"{len(black_boxes)} black boxes: {black_boxes[0]}")
    if not unannotated or not partial:
        checks.fail(what, "no annotation report")
    elif unknown or loaded or int(partial[0]):
        detail = []
        if unknown:
            detail.append(f"{len(unknown)} SPEF names missing from the netlist ({unknown[0].split('] ', 1)[-1]})")
        if loaded:
            detail.append(f"{len(loaded)} loaded nets without parasitics, such as {loaded[0]}")
        if int(partial[0]):
            detail.append(f"{partial[0]} partly annotated drivers")
        checks.fail(what, ", ".join(detail))
    else:
        checks.ok(what, f"every loaded net annotated from {spef.name}; "
                  f"{len(unloaded)} drivers without a load have no parasitics")

    what = f"sdc {mode} {corner}"
    clocks = set(results(session, "clocks")[0].split()) if results(session, "clocks") else set()
    setup = [line.split()[-1] for line in session if line.startswith("worst slack max")]
    hold = [line.split()[-1] for line in session if line.startswith("worst slack min")]
    if clocks != MODE_CLOCKS[mode]:
        checks.fail(what, f"clocks {' '.join(sorted(clocks)) or 'none'}, expected {' '.join(sorted(MODE_CLOCKS[mode]))}")
    else:
        checks.ok(what, f"reads with clocks {' '.join(sorted(clocks))}; worst setup slack "
                  f"{setup[0] if setup else '?'} ns, hold {hold[0] if hold else '?'} ns")


def main():
    global DESIGN, MEMORIES, MEMORY_COUNT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default="build/views", help="folder of the views")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--design", default=DESIGN, help="top of the part")
    parser.add_argument("--memories", nargs="+", default=MEMORIES, help="SRAM masters of the part")
    parser.add_argument("--memory-count", type=int, default=MEMORY_COUNT, help="SRAM instances of the part")
    arguments = parser.parse_args()

    # The long part has its own top and twelve SRAMs.
    DESIGN, MEMORIES, MEMORY_COUNT = arguments.design, tuple(arguments.memories), arguments.memory_count

    views = Path(arguments.views).resolve()
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    platform = flow_home / "platforms" / "ihp-sg13g2"
    memory_views = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    log_dir = views / "check"
    checks = Checks()
    kit = {"platform": platform, "memory_views": memory_views, "memories": " ".join(MEMORIES), "design": DESIGN}

    # Every file
    files = {"gds": views / f"{DESIGN}.gds", "lef": views / f"{DESIGN}.lef", "netlist": views / f"{DESIGN}.v"}
    for mode in MODES:
        files[f"sdc {mode}"] = views / f"{DESIGN}_{mode}.sdc"
        for corner, name in CORNERS.items():
            files[f"liberty {mode} {corner}"] = views / f"{DESIGN}_{mode}_{name}.lib"
    for corner, name in CORNERS.items():
        files[f"spef {corner}"] = views / "spef" / f"{name}.spef"
    missing = [what for what, path in files.items() if not path.is_file() or path.stat().st_size == 0]
    for what in missing:
        checks.fail(what, f"{files[what]} is missing or empty")
    if not missing:
        checks.ok("files", f"{len(files)} views in {views}")

    if "gds" not in missing:
        check_gds(checks, files["gds"])

    lef_pins = {}
    if "lef" not in missing:
        session = run_session(checks, "lef", LEF_TCL.format(lef=files["lef"], **kit), log_dir, arguments.openroad)
        lef_pins = check_lef(checks, files["lef"], session)

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            what = f"liberty {mode} {corner}"
            if what in missing:
                continue
            script = LIBERTY_TCL.format(liberty=files[what], design=DESIGN)
            sessions[(mode, corner)] = run_session(checks, f"liberty_{mode}_{corner}", script, log_dir,
                                                   arguments.openroad)
    if lef_pins:
        check_liberty(checks, views, lef_pins, sessions)
    else:
        checks.fail("liberty", "no LEF pins to compare with")

    # Each mode at each corner in a session of its own
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            if {"netlist", f"spef {corner}", f"sdc {mode}"} & set(missing):
                checks.fail(f"netlist {mode} {corner}", "a view of this session is missing")
                continue
            script = NETLIST_TCL.format(cell_corner=corner_name, memory_corner=MEMORY_CORNERS[corner],
                                        netlist=files["netlist"], spef=files[f"spef {corner}"],
                                        sdc=files[f"sdc {mode}"], **kit)
            session = run_session(checks, f"netlist_{mode}_{corner}", script, log_dir, arguments.openroad)
            if session is not None:
                check_timing_session(checks, mode, corner, session, files[f"spef {corner}"])

    if checks.failed:
        print(f"views FAIL: {len(checks.failed)} checks failed; logs in {log_dir}")
        return 1
    print(f"views PASS; logs in {log_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
