#!/usr/bin/env python3
"""Engine floorplan and scan check."""

import argparse
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PAIR_RE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, what, detail=""):
        print(f"check: {'pass' if ok else 'FAIL'} {what}{': ' + detail if detail else ''}", flush=True)
        if not ok:
            self.failures += 1
        return ok


def fail(message):
    print(f"check: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and pin directions of every LEF macro."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S | re.M))
            if size:
                cells[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                         "class": kind.group(1) if kind else "CORE", "pins": pins}
    return cells


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if match is None:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                               text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        x, y, nx, ny, sx, sy = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + nx * sx) / units, y / units))

    components = {}
    for statement in section(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        components[plain(fields[1])] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in section(text, "PINS"):
        name = plain(statement.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        places = [(float(x) / units, float(y) / units) for x, y in
                  re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": re.findall(r"\+\s+LAYER\s+(\S+)", statement),
                      "places": places}

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        if "PLACEMENT" in statement:
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
                blockages.append(tuple(float(v) / units for v in (x1, y1, x2, y2)))

    nets = {}
    wire_layers = set()
    for statement in section(text, "NETS"):
        name = plain(statement.split()[1])
        head, _, wiring = statement.partition("+")
        nets[name] = [(plain(inst), pin) for inst, pin in PAIR_RE.findall(head)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring))

    special_layers = set()
    for statement in section(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(Metal\d|TopMetal\d)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "wire_layers": wire_layers, "special_layers": special_layers}


def module_paths(netlist, top, modules):
    """Instance paths of the named RTL modules in the hierarchical netlist of synthesis."""
    children = {}
    current = None
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"^module\s+\\?(\S+?)\s*\(", line)
        if match:
            current = match.group(1)
            children[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            match = re.match(r"^\s+\\?(\S+)\s+\\?(\S+)\s*\($", line)
            if match:
                children[current].append(match.groups())
    if top not in children:
        fail(f"module {top} not in {netlist}")
    found = []
    pending = [(top, "")]
    while pending:
        module, path = pending.pop()
        for master, instance in children[module]:
            if master not in children:
                continue
            child = f"{path}/{instance}".lstrip("/")
            base = re.match(r"^(?:\$paramod\\)?([^$\\]+)", master).group(1)
            if base in modules:
                found.append(child)
            pending.append((master, child))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="placed database (.odb) or DEF")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of synthesis")
    parser.add_argument("--targets", required=True, help="floorplan targets (TOML)")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="engine")
    args = parser.parse_args()

    for path in (args.design, args.netlist, args.targets, args.config):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    targets = tomllib.loads(Path(args.targets).read_text())
    config = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(args.config).read_text(), re.M))
    cells = read_lefs(args.lef)
    check = Check()

    # Read the layout, as DEF
    with tempfile.TemporaryDirectory() as scratch:
        def_path = args.design
        if args.design.endswith(".odb"):
            print(f"check: writing a DEF of {args.design}", flush=True)
            def_path = f"{scratch}/design.def"
            script = Path(scratch) / "def.tcl"
            script.write_text(f"read_db {{{Path(args.design).resolve()}}}\nwrite_def {{{def_path}}}\n")
            result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                    timeout=600)
            if result.returncode != 0 or not Path(def_path).is_file():
                fail(f"openroad could not write a DEF of {args.design}: {result.stderr.strip()[-300:]}")
        print(f"check: reading {def_path}", flush=True)
        layout = read_def(def_path)

    components = layout["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(cells))
    if unknown:
        fail(f"no LEF for {' '.join(unknown[:5])}")
    if not layout["rows"]:
        fail("the layout has no rows")

    # Die and core
    die = layout["die"]
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + targets["row_height"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"check: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    aspect = core_width / core_height
    check.item(abs(aspect / targets["aspect"] - 1) <= targets["check"]["aspect_tolerance"],
               "core aspect", f"{aspect:.3f} for {targets['aspect']}")

    # Utilization: cells and macros over the core
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check.item(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" if unplaced else "")
    area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in components.values())
    utilization = area / (core_width * core_height)
    target = targets["utilization"]
    growth = targets["check"]["utilization_growth"]
    check.item(target - 0.01 <= utilization <= target + growth, "utilization",
               f"{100 * utilization:.1f}% for a target of {100 * target:.0f}% and at most {100 * growth:.0f} points of growth")

    # Memories on the north edge, in R0, with their keep-outs clear
    halo = targets["keepout"]["halo"]
    channel = targets["keepout"]["channel"]
    cores = [(name, c) for name, c in components.items() if cells[c["master"]]["class"] != "BLOCK"]
    for entry in targets["macro"]:
        found = [(name, c) for name, c in components.items() if c["master"] == entry["master"]]
        if not check.item(len(found) == 1, f"one {entry['master']}", f"found {len(found)}"):
            continue
        name, macro = found[0]
        width, height = cells[entry["master"]]["size"]
        check.item(macro["orient"] == "N", f"{name} in R0", f"orientation {macro['orient']}")
        check.item(macro["status"] in ("FIXED", "FIRM"), f"{name} fixed", macro["status"])
        top = macro["y"] + height
        check.item(abs(top - core[3]) < 0.01, f"{name} on the north edge", f"top at {top:.3f}, core top {core[3]:.3f}")
        side = core[0] if entry["corner"] == "north-west" else core[2] - width
        check.item(abs(macro["x"] - side) < 0.01, f"{name} in the {entry['corner']} corner", f"x {macro['x']:.3f}")
        keepout = (max(core[0], macro["x"] - halo), max(core[1], macro["y"] - channel),
                   min(core[2], macro["x"] + width + halo), core[3])
        intruders = []
        for other, c in cores:
            w, h = cells[c["master"]]["size"]
            if c["x"] is not None and overlaps((c["x"], c["y"], c["x"] + w, c["y"] + h), keepout):
                intruders.append(other)
        check.item(not intruders, f"{name} keep-out and channel clear",
                   f"{len(intruders)} cells inside, such as {intruders[0]}" if intruders else "")
        channel_box = (keepout[0], keepout[1], keepout[2], macro["y"])
        covered = any(b[0] <= channel_box[0] + 0.01 and b[1] <= channel_box[1] + 0.01 and
                      b[2] >= channel_box[2] - 0.01 and b[3] >= channel_box[3] - 0.01 for b in layout["blockages"])
        check.item(covered, f"{name} channel blocked for placement")

    # Pins on their edges, in order from north to south
    ports = layout["pins"]
    signal_ports = {name: p for name, p in ports.items() if p["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for edge, edge_x in (("west", die[0]), ("east", die[2])):
        order = []
        absent = []
        for pattern in targets["pins"][edge]:
            matched = sorted((n for n in signal_ports if n == pattern or re.fullmatch(re.escape(pattern) + r"\[\d+\]", n)),
                             key=lambda n: int(re.search(r"\[(\d+)\]$", n).group(1)) if "[" in n else 0)
            if not matched:
                absent.append(pattern)
            order.extend(matched)
        check.item(not absent, f"ports of the {edge} edge exist", " ".join(absent))
        claimed.update(order)
        wrong = [n for n in order if not signal_ports[n]["places"] or
                 abs(signal_ports[n]["places"][0][0] - edge_x) > 2.0]
        check.item(not wrong, f"{len(order)} pins on the {edge} edge", f"off the edge: {' '.join(wrong[:5])}" if wrong else "")
        heights = [signal_ports[n]["places"][0][1] for n in order if signal_ports[n]["places"]]
        check.item(all(a > b for a, b in zip(heights, heights[1:])), f"{edge} pins in data-flow order")
        layers = {layer for n in order for layer in signal_ports[n]["layers"]}
        check.item(layers == {targets["pins"]["layer"]}, f"{edge} pins on {targets['pins']['layer']}", " ".join(sorted(layers)))
    stray = sorted(set(signal_ports) - claimed)
    check.item(not stray, "every signal port on its edge", " ".join(stray[:5]))
    supply = {name: p for name, p in ports.items() if p["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for p in supply.values() for layer in p["layers"]}
    check.item(set(supply) >= {"VDD", "VSS"} and supply_layers == {targets["routing"]["supply_pin_layer"]},
               "supply pins", f"{' '.join(sorted(supply))} on {' '.join(sorted(supply_layers))}")

    # Routing layers
    top_layer = targets["routing"]["top_layer"]
    limit = LAYERS.index(top_layer)
    check.item(config.get("MAX_ROUTING_LAYER") == top_layer, "flow routes signals up to " + top_layer,
               f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}")
    high = sorted(layer for layer in layout["wire_layers"] | {l for p in signal_ports.values() for l in p["layers"]}
                  if layer in LAYERS and LAYERS.index(layer) > limit)
    check.item(not high, f"no signal wire or pin above {top_layer}", " ".join(high))
    grid_limit = LAYERS.index(targets["routing"]["supply_pin_layer"])
    high = sorted(layer for layer in layout["special_layers"] if LAYERS.index(layer) > grid_limit)
    check.item(not high, f"power grid up to {targets['routing']['supply_pin_layer']}", " ".join(high))

    # Scan chains
    scan = targets["scan"]
    twins = set(scan["flops"].values())
    plain_masters = set(scan["flops"])
    pin_net = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def driver_of(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst != "PIN" and cells[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return inst
        return None

    first_stages = set()
    for path in module_paths(args.netlist, args.top, scan["plain_first_stage"]):
        members = {n for n, c in components.items() if n.startswith(path + "/") and (n, "D") in pin_net}
        first = {n for n in members if driver_of(pin_net[(n, "D")]) not in members}
        check.item(len(first) == 1, f"synchronizer {path} has one first stage", " ".join(sorted(first)))
        first_stages |= first
    print(f"check: {len(first_stages)} synchronizer first stages")

    def scan_loads(net, seen):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components[inst]["master"]
            if master in twins and pin == "SCD":
                found.append((inst, "Q"))
            elif master.startswith("sg13g2_dllrq") and pin == "D" and inst.startswith("scan_lockup"):
                found.append((inst, "Q"))
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found.extend(scan_loads(pin_net.get((inst, "X")), seen))
        return found

    chained = {}
    lengths = []
    for chain in range(scan["chains"]):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in ports or end not in ports:
            check.item(False, f"chain {chain} has ports {start} and {end}")
            continue
        net = next((n for n, m in layout["nets"].items() if ("PIN", start) in m), None)
        members = []
        closed = False
        while net is not None and len(members) <= len(components):
            # Other ports on the way are functional outputs
            loads = [load for load in scan_loads(net, set()) if load[0] != "PIN" or load[1] == end]
            if loads == [("PIN", end)]:
                closed = True
                break
            steps = [load for load in loads if load[0] != "PIN"]
            if len(steps) != 1 or len(loads) != 1:
                check.item(False, f"chain {chain} branches or stops after {len(members)} cells",
                           " ".join(f"{i}/{p}" for i, p in loads[:4]) or "no load")
                break
            inst = steps[0][0]
            if inst in chained:
                check.item(False, f"chain {chain} meets {inst} of chain {chained[inst]}")
                break
            chained[inst] = chain
            members.append(inst)
            net = pin_net.get((inst, "Q"))
        if closed:
            flops = [m for m in members if not m.startswith("scan_lockup")]
            lengths.append(len(flops))
            check.item(bool(flops) and flops[-1] not in first_stages, f"chain {chain} from {start} to {end}",
                       f"{len(flops)} flops, {len(members) - len(flops)} lockup latches")
    check.item(len(lengths) == scan["chains"], f"{scan['chains']} chains")
    if lengths:
        print(f"check: chain lengths from {min(lengths)} to {max(lengths)}")

    flops = {n for n, c in components.items() if c["master"] in twins | plain_masters}
    missing = sorted(n for n in flops - set(chained) if n not in first_stages)
    check.item(not missing, "every flop on a chain but synchronizer first stages",
               f"{len(missing)} left out, such as {missing[0]}" if missing else f"{len(flops)} flops")
    wrong = sorted(n for n in first_stages if components[n]["master"] not in plain_masters or n in chained)
    check.item(not wrong, "synchronizer first stages stay plain and off the chains", " ".join(wrong[:3]))

    if check.failures:
        print(f"check: {check.failures} failed")
        sys.exit(1)
    print("check: all passed")


if __name__ == "__main__":
    main()
