#!/usr/bin/env python3
"""Top-level floorplan generator."""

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


def fail(message):
    sys.exit(f"floorplan: error: {message}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def base_module(name):
    """The RTL module of an elaborated module name such as 'jtag_tap$marlstone.u_tap'."""
    return unescape(name).split("$")[0]


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MACRO_RE.finditer(text):
            body = match.group(2)
            size = SIZE_RE.search(body)
            kind = CLASS_RE.search(body)
            if size:
                cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return cells


def read_netlist(path, top):
    """Children of each module, and the top's ports."""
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
            modules[current].append((unescape(match.group(1)), unescape(match.group(2))))
    if top not in modules:
        fail(f"module {top} not found in {path}")
    return modules, ports


def leaf_areas(modules, top, cells, scan_twin):
    """Cell area of the whole top and of each of its child instances, with flops as their scan
    twins, and the module of each child."""
    totals = {"logic": 0.0, "cells": 0, "buffers": 0}
    children = {}
    blocks = []

    def visit(module, child, path):
        for master, instance in modules[module]:
            if master in modules:
                if child is None:
                    children[instance] = [base_module(master), 0.0]
                visit(master, child or instance, f"{path}{instance}/")
                continue
            if master not in cells:
                fail(f"no LEF for {master}")
            width, height, kind = cells[master]
            if kind == "BLOCK":
                blocks.append((master, path + instance))
                continue
            # The flow removes synthesis buffers before placement
            if re.fullmatch(r"sg13g2_buf_\d+", master):
                totals["buffers"] += 1
                continue
            # Flops become scan flops right after the floorplan
            if master in scan_twin:
                width, height, _ = cells[scan_twin[master]]
            totals["logic"] += width * height
            totals["cells"] += 1
            if child:
                children[child][1] += width * height

    visit(top, None, "")
    return totals, children, blocks


def read_pins(path, macro):
    """Centres of the macro's signal pins: {name: (x, y)}."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}", text, re.S | re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(1), re.S | re.M):
        body = pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def expand_ports(ports, patterns, edge):
    """Port bits in the order the patterns give; a bus counts up from bit 0."""
    placed = []
    for pattern in patterns:
        matched = [port for port in ports if fnmatch(port[0], pattern)]
        if not matched:
            fail(f"no port matches {pattern} on the {edge} edge")
        for name, _, width in matched:
            placed.extend([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, memory and engine LEF files")
    parser.add_argument("--targets", required=True, help="floorplan targets (TOML)")
    parser.add_argument("--top", default="marlstone")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, places.tcl and pins.tcl")
    args = parser.parse_args()

    targets = tomllib.loads(Path(args.targets).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Count the synthesized cells
    print(f"floorplan: reading {args.netlist}")
    cells = read_lefs(args.lef)
    modules, ports = read_netlist(args.netlist, args.top)
    band = targets["band"]
    totals, children, blocks = leaf_areas(modules, args.top, cells, targets["scan"]["flops"])
    totals["band"] = sum(area for module, area in children.values() if module in band["modules"])
    print(f"floorplan: {totals['cells']} cells ({totals['buffers']} synthesis buffers left out), "
          f"{totals['logic']:.0f} um2 with scan flops, {totals['band']:.0f} um2 of it in the north band")

    # Check the macros against the targets
    engines = targets["engines"]
    found_engines = sorted(path for master, path in blocks if master == engines["master"])
    if found_engines != sorted(engines["instances"]):
        fail(f"netlist engines {found_engines} differ from the targets {engines['instances']}")
    memories = [m["master"] for m in targets["macro"]]
    found_memories = sorted(master for master, _ in blocks if master != engines["master"])
    if found_memories != sorted(memories):
        fail(f"netlist memories {found_memories} differ from the targets {sorted(memories)}")
    engine_width, engine_height, _ = cells[engines["master"]]
    print(f"floorplan: engine {engine_width} x {engine_height} um")

    # Size the core. The height follows the engine column and the north band, the width the
    # aspect ratio; the band deepens until its free area holds its cells.
    site = targets["site_width"]
    row = targets["row_height"]
    channel = engines["channel"]
    halo = targets["keepout"]["halo"]
    memory_channel = targets["keepout"]["channel"]
    # One row cut serves every macro, so the memories' keep-out must match the engines'
    if halo != engines["halo"] or memory_channel != channel / 2:
        fail(f"the memories' halo {halo} and channel {memory_channel} must equal the engines' halo "
             f"{engines['halo']} and half their channel {channel / 2}, since one row cut serves both")
    column_height = 4 * engine_height + 3 * channel
    memory_height = max(cells[m][1] for m in memories)
    keepout_area = sum((cells[m][0] + halo) * (cells[m][1] + memory_channel) for m in memories)
    band_height = memory_height + memory_channel + band["min_rows"] * row
    for _ in range(20):
        core_height = snap_up(engines["south_band"] + column_height + channel + band_height, row)
        core_width = snap(targets["aspect"] * core_height, site)
        needed = (totals["band"] / band["utilization"] + keepout_area) / core_width
        band_height = max(band_height, needed)
    core_height = snap_up(engines["south_band"] + column_height + channel + band_height, row)
    core_width = snap(targets["aspect"] * core_height, site)
    band_height = round(core_height - engines["south_band"] - column_height - channel, 3)
    strip = round((core_width - engine_width) / 2, 3)
    if strip < engines["min_strip"]:
        fail(f"side strips of {strip} um are narrower than {engines['min_strip']} um: raise the aspect ratio")

    margin_x = targets["margin_x"]
    margin_y = targets["margin_y"]
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))
    macro_area = 4 * engine_width * engine_height + sum(cells[m][0] * cells[m][1] for m in memories)
    utilization = (totals["logic"] + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width} x {die_height} um, core {core_width} x {core_height} um, "
          f"strips {strip} um, north band {band_height} um, utilization {100 * utilization:.1f}%")

    # Stack the engines, u_engine0 at the north
    engine_x = snap(core[0] + strip, site)
    engine_places = []
    for index, name in enumerate(engines["instances"]):
        from_south = len(engines["instances"]) - 1 - index
        y = round(core[1] + engines["south_band"] + from_south * (engine_height + channel), 3)
        engine_places.append((name, engine_x, y))
        print(f"floorplan: {name} at ({engine_x}, {y}) R0")
    engine_halo = engines["halo"]
    column_keepout = (round(engine_x - engine_halo, 3), round(engine_places[-1][2] - engine_halo, 3),
                      round(engine_x + engine_width + engine_halo, 3),
                      round(engine_places[0][2] + engine_height + engine_halo, 3))

    # Place the memories in the north band's corners
    memory_places = []
    corners = {}
    for entry in targets["macro"]:
        width, height, _ = cells[entry["master"]]
        if entry["corner"] not in ("north-west", "north-east"):
            fail(f"corner {entry['corner']} is not on the north edge")
        x = core[0] if entry["corner"] == "north-west" else snap(core[2] - width, 0.005)
        y = snap(core[3] - height, 0.005)
        keepout = (max(core[0], round(x - halo, 3)), round(y - memory_channel, 3),
                   min(core[2], round(x + width + halo, 3)), core[3])
        memory_places.append((entry["master"], x, y))
        corners[entry["corner"]] = keepout
        print(f"floorplan: {entry['master']} at ({x}, {y}) R0, keep-out {keepout}")
    if "north-west" not in corners or "north-east" not in corners:
        fail("the north band needs a memory in each corner")

    # Hold each register stage beside its engine's pins on that edge
    stages = targets["stages"]
    stage_depth = {}
    regions = []
    engine_pins = read_pins(next(lef for lef in args.lef if engines["master"] in read_lefs([lef])), engines["master"])
    for edge in ("west", "east"):
        heights = [y for x, y in engine_pins.values() if (x < engine_width / 2) == (edge == "west")]
        if not heights:
            fail(f"the engine has no pins on its {edge} edge")
        low, high = min(heights) - stages["margin"], max(heights) + stages["margin"]
        for (engine, _, engine_y), name in zip(engine_places, stages[edge]):
            if name not in children:
                fail(f"no instance {name} beside {engine}")
            depth = max(stages["min_depth"], snap_up(children[name][1] / stages["utilization"] / (high - low), site))
            if edge == "west":
                box = (round(column_keepout[0] - depth, 3), round(engine_y + low, 3), column_keepout[0], round(engine_y + high, 3))
            else:
                box = (column_keepout[2], round(engine_y + low, 3), round(column_keepout[2] + depth, 3), round(engine_y + high, 3))
            regions.append((name, [name], [box]))
        stage_depth[edge] = depth
        print(f"floorplan: {edge} stages {depth} um deep beside the engines' pins, {low:.1f} to {high:.1f} um up each engine")

    # Give a corner group the band below its memory and as much of the strip's top as its area
    # needs, beyond the lane of the register stages, and the north group the band between the
    # memories
    band_bottom = round(core[3] - band_height, 3)
    for group in targets.get("group", []):
        members = sorted(name for name, (module, _) in children.items() if module in group["modules"])
        if not members:
            fail(f"no instance of {group['modules']} for group {group['name']}")
        area = sum(children[name][1] for name in members)
        wanted = area / group["utilization"]
        if group["corner"] == "north":
            boxes = [(corners["north-west"][2], band_bottom, corners["north-east"][0], core[3])]
            free = (boxes[0][2] - boxes[0][0]) * (boxes[0][3] - boxes[0][1])
            if wanted > free:
                fail(f"group {group['name']} needs {wanted:.0f} um2 between the memories, which leave {free:.0f}")
        else:
            keepout = corners[group["corner"]]
            if group["corner"] == "north-west":
                below = (core[0], band_bottom, keepout[2], keepout[1])
                strip_x = (core[0], round(column_keepout[0] - stage_depth["west"] - stages["lane_gap"], 3))
            else:
                below = (keepout[0], band_bottom, core[2], keepout[1])
                strip_x = (round(column_keepout[2] + stage_depth["east"] + stages["lane_gap"], 3), core[2])
            below_area = (below[2] - below[0]) * (below[3] - below[1])
            depth = snap_up(max(0.0, wanted - below_area) / (strip_x[1] - strip_x[0]), row)
            if depth > engine_height / 2:
                fail(f"group {group['name']} needs {depth} um of the strip beside u_engine0")
            boxes = [below] + ([(strip_x[0], round(band_bottom - depth, 3), strip_x[1], band_bottom)] if depth else [])
        regions.append((group["name"], members, boxes))
        print(f"floorplan: group {group['name']}, {area:.0f} um2, in {boxes}")

    # Regions must not overlap, or the placer has no place for either
    boxes = [(name, box) for name, _, region in regions for box in region]
    for index, (name, box) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                fail(f"regions {name} and {other} overlap")

    # Pins by edge
    pin_cfg = targets["pins"]
    horizontal_pitch = pin_cfg["horizontal_pitch"]
    vertical_pitch = pin_cfg["vertical_pitch"]
    pin_lines = []
    seen = set()

    def place(name, layer, x, y, size):
        pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{size}}} -force_to_die_boundary")

    for edge, corner, x in (("west", "north-west", 0.0), ("east", "north-east", die_width)):
        names = expand_ports(ports, pin_cfg[edge], edge)
        seen.update(name.split("[")[0] for name in names)
        y = snap_down(corners[corner][1] - horizontal_pitch, 0.42)
        if y - horizontal_pitch * (len(names) - 1) < core[1]:
            fail(f"{len(names)} pins do not fit on the {edge} edge")
        for name in names:
            place(name, pin_cfg["horizontal_layer"], x, y, "1.0 0.2")
            y = snap_down(y - horizontal_pitch, 0.42)
        print(f"floorplan: {len(names)} pins on the {edge} edge")

    gap = (corners["north-west"][2], corners["north-east"][0])
    south_span = (core[0], engine_x - engine_halo)
    for edge, (low, high), y in (("north", gap, die_height), ("south", south_span, 0.0)):
        names = expand_ports(ports, pin_cfg[edge], edge)
        seen.update(name.split("[")[0] for name in names)
        span = vertical_pitch * (len(names) - 1)
        if span > high - low:
            fail(f"{len(names)} pins need {span:.1f} um on the {edge} edge, and {high - low:.1f} um are free")
        x = snap((low + high - span) / 2, site)
        for name in names:
            place(name, pin_cfg["vertical_layer"], x, y, "0.2 1.0")
            x = snap(x + vertical_pitch, site)
        print(f"floorplan: {len(names)} pins on the {edge} edge")

    unplaced = sorted({p[0] for p in ports} - seen)
    if unplaced:
        fail(f"ports on no edge: {' '.join(unplaced)}")

    # Write the flow's inputs
    scan = targets["scan"]
    flop_map = " ".join(f"{plain} {twin}" for plain, twin in scan["flops"].items())
    (out / "floorplan.mk").write_text(
        "# Written by scripts/floorplan_top.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n"
        f"export SCAN_CHAINS = {scan['chains']}\n"
        f"export SCAN_FLOPS = {flop_map}\n"
        f"export SCAN_PLAIN_FIRST_STAGE = {' '.join(scan['plain_first_stage'])}\n"
        f"export SCAN_PLAIN_CLOCKS = {' '.join(scan['plain_clocks'])}\n")

    def tcl_list(rows):
        return "\n".join(f"  {{{' '.join(str(v) for v in row)}}}" for row in rows)

    (out / "places.tcl").write_text(
        "# Written by scripts/floorplan_top.py\n\n"
        f"set engine_master {engines['master']}\n"
        f"set engine_places {{\n{tcl_list(engine_places)}\n}}\n"
        f"set memory_places {{\n{tcl_list(memory_places)}\n}}\n"
        f"set row_halo {{{engine_halo} {channel / 2}}}\n"
        "set regions {\n" + "\n".join(
            f"  {{{name} {{{' '.join(members)}}} {{{' '.join('{' + ' '.join(map(str, box)) + '}' for box in boxes)}}}}}"
            for name, members, boxes in regions) + "\n}\n")
    (out / "pins.tcl").write_text("# Written by scripts/floorplan_top.py\n\n" + "\n".join(pin_lines) + "\n")

    summary = {
        "die": [die_width, die_height], "core": list(core), "strip_um": strip, "band_um": band_height,
        "utilization": round(utilization, 4), "logic_cells": totals["cells"],
        "logic_area_um2": round(totals["logic"], 1), "band_area_um2": round(totals["band"], 1),
        "macro_area_um2": round(macro_area, 1),
    }
    (out / "floorplan.txt").write_text("".join(f"{key} = {value}\n" for key, value in summary.items()))
    print(f"floorplan: wrote {out}/floorplan.mk, places.tcl, pins.tcl")


if __name__ == "__main__":
    main()
