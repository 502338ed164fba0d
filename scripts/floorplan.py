#!/usr/bin/env python3
"""Engine floorplan generator."""

import argparse
import math
import re
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

MODULE_RE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE_RE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
MACRO_RE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
SIZE_RE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
CLASS_RE = re.compile(r"^\s*CLASS\s+(\w+)", re.M)

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MACRO_RE.finditer(text):
            body = match.group(2)
            size = SIZE_RE.search(body)
            kind = CLASS_RE.search(body)
            if size is None:
                continue
            cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return cells


def read_netlist(path, top):
    """Instances of each module and the top's ports."""
    modules = {}
    ports = []
    current = None
    for line in Path(path).read_text().splitlines():
        match = MODULE_RE.match(line)
        if match:
            current = unescape(match.group(1))
            modules[current] = []
            continue
        if current is None:
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        if current == top:
            port = PORT_RE.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((name, direction, width))
                continue
        match = INSTANCE_RE.match(line)
        if match and match.group(1) not in KEYWORDS:
            modules[current].append(unescape(match.group(1)))
    if top not in modules:
        sys.exit(f"error: module {top} not found in {path}")
    return modules, ports


def count_cells(modules, top):
    """Leaf cells of the flattened top, by master."""
    counts = {}

    def visit(name, times):
        for master in modules[name]:
            if master in modules:
                visit(master, times)
            else:
                counts[master] = counts.get(master, 0) + times

    visit(top, 1)
    return counts


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def expand_ports(ports, patterns, edge):
    """Port bits in the order the patterns give; a bus counts up from bit 0."""
    placed = []
    for pattern in patterns:
        matched = [port for port in ports if fnmatch(port[0], pattern)]
        if not matched:
            sys.exit(f"error: no port matches {pattern} on the {edge} edge")
        for name, _, width in matched:
            if width == 1:
                placed.append(name)
            else:
                placed.extend(f"{name}[{bit}]" for bit in range(width))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--targets", required=True, help="floorplan targets (TOML)")
    parser.add_argument("--top", default="engine")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl and pins.tcl")
    args = parser.parse_args()

    targets = tomllib.loads(Path(args.targets).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Count the synthesized cells
    print(f"floorplan: reading {args.netlist}")
    cells = read_lefs(args.lef)
    modules, ports = read_netlist(args.netlist, args.top)
    counts = count_cells(modules, args.top)
    scan_twin = targets["scan"]["flops"]

    logic_area = 0.0
    logic_cells = 0
    buffers = 0
    macros = []
    for master, number in sorted(counts.items()):
        if master not in cells:
            sys.exit(f"error: no LEF for {master}")
        width, height, kind = cells[master]
        if kind == "BLOCK":
            macros.extend([master] * number)
            continue
        # The flow removes synthesis buffers before placement
        if re.fullmatch(r"sg13g2_buf_\d+", master):
            buffers += number
            continue
        # Flops become scan flops right after the floorplan
        if master in scan_twin:
            width, height, _ = cells[scan_twin[master]]
        logic_area += width * height * number
        logic_cells += number
    macro_area = sum(cells[m][0] * cells[m][1] for m in macros)
    print(f"floorplan: {logic_cells} cells ({buffers} synthesis buffers left out), "
          f"{logic_area:.0f} um2 with scan flops, {len(macros)} macros of {macro_area:.0f} um2")

    # Size the core
    wanted = {m["master"] for m in targets["macro"]}
    if sorted(macros) != sorted(wanted):
        sys.exit(f"error: netlist macros {sorted(macros)} differ from the targets {sorted(wanted)}")
    site = targets["site_width"]
    row = targets["row_height"]
    core_area = (logic_area + macro_area) / targets["utilization"]
    core_height = snap(math.sqrt(core_area / targets["aspect"]), row)
    core_width = snap(core_area / core_height, site)
    margin_x = targets["margin_x"]
    margin_y = targets["margin_y"]
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))
    utilization = (logic_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width} x {die_height} um, core {core_width} x {core_height} um, "
          f"utilization {100 * utilization:.1f}%")

    # Place the memories in their corners
    halo = targets["keepout"]["halo"]
    channel = targets["keepout"]["channel"]
    placements = []
    corners = {}
    for entry in targets["macro"]:
        width, height, _ = cells[entry["master"]]
        if entry["corner"] not in ("north-west", "north-east"):
            sys.exit(f"error: corner {entry['corner']} is not on the north edge")
        x = core[0] if entry["corner"] == "north-west" else snap(core[2] - width, 0.005)
        y = snap(core[3] - height, 0.005)
        keepout = (max(core[0], round(x - halo, 3)), max(core[1], round(y - channel, 3)),
                   min(core[2], round(x + width + halo, 3)), core[3])
        placements.append((entry["master"], x, y, keepout))
        corners[entry["master"]] = entry["corner"]
        print(f"floorplan: {entry['master']} at ({x}, {y}) R0, keep-out {keepout}")

    # Pins below each memory's channel
    pin_layer = targets["pins"]["layer"]
    pitch = targets["pins"]["pitch"]
    track = targets["track_pitch_y"]
    pin_lines = []
    # A pin's location is its centre, half its length inside the die
    length = 1.0
    sides = {"west": ("north-west", length / 2), "east": ("north-east", round(die_width - length / 2, 3))}
    seen = set()
    for edge, (corner, x) in sides.items():
        names = expand_ports(ports, targets["pins"][edge], edge)
        seen.update(name.split("[")[0] for name in names)
        keepout_bottom = min(k[1] for m, _, _, k in placements if corners[m] == corner)
        y = snap_down(keepout_bottom - pitch, track)
        lowest = y - pitch * (len(names) - 1)
        if lowest < core[1]:
            sys.exit(f"error: {len(names)} pins at a pitch of {pitch} um do not fit on the {edge} edge")
        for name in names:
            pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x} {round(y, 3)}}} "
                             f"-pin_size {{{length} 0.2}} -force_to_die_boundary")
            y = snap_down(y - pitch, track)
        print(f"floorplan: {len(names)} pins on the {edge} edge")
    unplaced = sorted({p[0] for p in ports} - seen)
    if unplaced:
        sys.exit(f"error: ports on no edge: {' '.join(unplaced)}")

    # Write the flow's inputs
    scan = targets["scan"]
    flop_map = " ".join(f"{plain} {twin}" for plain, twin in scan["flops"].items())
    (out / "floorplan.mk").write_text(
        "# Written by scripts/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n"
        f"export SCAN_CHAINS = {scan['chains']}\n"
        f"export SCAN_FLOPS = {flop_map}\n"
        f"export SCAN_PLAIN_FIRST_STAGE = {' '.join(scan['plain_first_stage'])}\n")

    macro_lines = [
        "# Written by scripts/floorplan.py",
        "",
        "proc place_memory {master x y keepout} {",
        "  set block [ord::get_db_block]",
        "  set found {}",
        "  foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 1 \"expected one $master, found [llength $found]\"",
        "  }",
        "  set inst [lindex $found 0]",
        "  $inst setOrient R0",
        "  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]",
        "  $inst setPlacementStatus FIRM",
        "  odb::dbBlockage_create $block {*}[lmap value $keepout {ord::microns_to_dbu $value}]",
        "  puts \"Placed [$inst getName] ($master) at $x $y\"",
        "}",
        "",
    ]
    for master, x, y, keepout in placements:
        macro_lines.append(f"place_memory {master} {x} {y} {{{' '.join(str(v) for v in keepout)}}}")
    (out / "macros.tcl").write_text("\n".join(macro_lines) + "\n")
    (out / "pins.tcl").write_text("# Written by scripts/floorplan.py\n\n" + "\n".join(pin_lines) + "\n")

    summary = {
        "die": [die_width, die_height], "core": list(core), "utilization": round(utilization, 4),
        "logic_cells": logic_cells, "logic_area_um2": round(logic_area, 1), "macro_area_um2": round(macro_area, 1),
    }
    (out / "floorplan.txt").write_text("".join(f"{key} = {value}\n" for key, value in summary.items()))
    print(f"floorplan: wrote {out}/floorplan.mk, macros.tcl, pins.tcl")


if __name__ == "__main__":
    main()
