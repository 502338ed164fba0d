"""Utilization, decap and spare gates of a layout."""

import argparse
import math
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

DECAP = re.compile(r"^sg13g2_decap_\d+$")
FILL = re.compile(r"^sg13g2_fill_\d+$")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SPARE = re.compile(r"^spare_(\d+)_")
# Flops and latches, scan or plain, but not the dlygate buffers
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
FUNCTION_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
SUPPLY = {"POWER", "GROUND"}

started = time.monotonic()
report_path = None
report_title = ""


def say(text):
    print(f"metrics: {text}", flush=True)


def write_report(lines):
    if report_path is None:
        return
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    Path(report_path).write_text(f"{report_title}\n\n" + "\n".join(lines) + "\n")


def fail(check, reason):
    write_report([f"result  FAIL: {reason}"])
    print(f"FAIL {check}: {reason}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def table(rows):
    width = max(len(key) for key, _ in rows)
    return [f"{key:<{width}}  {value}" for key, value in rows]


class Layout:
    """Instances of a placed database, sorted by role, in microns."""

    def __init__(self, check, path):
        try:
            import odb
        except ImportError:
            fail(check, "no odb module: run under openroad -python")
        if not Path(path).is_file():
            fail(check, f"missing database {path}")
        say(f"reading {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            fail(check, f"no block in {path}")
        block = chip.getBlock()
        self.block = block
        self.name = block.getName()
        self.dbu = block.getDbUnitsPerMicron()

        # Take the core from the rows, as the floorplan check does
        rows = list(block.getRows())
        if not rows:
            fail(check, "the layout has no rows")
        boxes = [row.getBBox() for row in rows]
        self.core = (min(b.xMin() for b in boxes) / self.dbu, min(b.yMin() for b in boxes) / self.dbu,
                     max(b.xMax() for b in boxes) / self.dbu, max(b.yMax() for b in boxes) / self.dbu)
        self.core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

        # Sort every instance by role
        self.cells = defaultdict(list)
        unknown = defaultdict(int)
        unplaced = []
        for inst in block.getInsts():
            master = inst.getMaster()
            kind = master.getType()
            name = master.getName()
            if kind == "BLOCK":
                role = "macro"
            elif DECAP.match(name):
                role = "decap"
            elif FILL.match(name):
                role = "fill"
            elif ANTENNA.match(name) or kind == "CORE_ANTENNACELL":
                role = "antenna"
            elif kind in FUNCTION_TYPES:
                role = "spare" if SPARE.match(inst.getName()) else "function"
            else:
                unknown[f"{name} ({kind})"] += 1
                continue
            if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                unplaced.append(plain(inst.getName()))
                continue
            box = inst.getBBox()
            self.cells[role].append({
                "inst": inst, "name": plain(inst.getName()), "master": name,
                "area": master.getWidth() * master.getHeight() / self.dbu ** 2,
                "x": (box.xMin() + box.xMax()) / 2 / self.dbu, "y": (box.yMin() + box.yMax()) / 2 / self.dbu,
            })
        if unknown:
            listed = ", ".join(f"{count} {what}" for what, count in sorted(unknown.items())[:5])
            fail(check, f"masters of no known role: {listed}")
        if unplaced:
            fail(check, f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
        counts = ", ".join(f"{len(self.cells[role])} {role}" for role in
                           ("function", "spare", "decap", "fill", "antenna", "macro"))
        say(f"{self.name}: core {self.core[2] - self.core[0]:.2f} x {self.core[3] - self.core[1]:.2f} um, {counts}")

    def area(self, role):
        return sum(cell["area"] for cell in self.cells[role])


def utilization(args):
    layout = Layout("utilization", args.design)
    targets_path = Path(args.targets)
    if not targets_path.is_file():
        fail("utilization", f"missing targets {targets_path}")
    targets = tomllib.loads(targets_path.read_text())

    # Take the target from the level's targets, else from the plan that the floorplan script wrote
    target = targets.get("utilization")
    target_source = str(targets_path)
    if target is None and args.plan:
        if not Path(args.plan).is_file():
            fail("utilization", f"missing plan {args.plan}")
        match = re.search(r"^utilization\s*=\s*([\d.]+)\s*$", Path(args.plan).read_text(), re.M)
        if match is None:
            fail("utilization", f"no utilization line in {args.plan}")
        target = float(match.group(1))
        target_source = args.plan
    if target is None:
        fail("utilization", f"no utilization target in {targets_path} and no --plan")
    growth = args.growth
    growth_source = "--growth"
    if growth is None:
        growth = targets.get("check", {}).get("utilization_growth")
        growth_source = str(targets_path)
    if growth is None:
        fail("utilization", f"no [check] utilization_growth in {targets_path} and no --growth")

    areas = {role: layout.area(role) for role in ("function", "spare", "decap", "fill", "antenna", "macro")}
    if areas["function"] == 0:
        fail("utilization", "no function cells")
    value = (areas["function"] + areas["macro"]) / layout.core_area
    with_extras = (areas["function"] + areas["spare"] + areas["decap"] + areas["antenna"] + areas["macro"]) / layout.core_area
    low, high = target - 0.01, target + growth
    ok = low <= value <= high
    say(f"{'pass' if ok else 'FAIL'} utilization {100 * value:.2f}% for a target of {100 * target:.2f}% "
        f"({target_source}), allowed {100 * low:.2f}% to {100 * high:.2f}% (growth {growth} from {growth_source})")

    write_report(table([
        ("core", f"{layout.core[0]:.2f} {layout.core[1]:.2f} {layout.core[2]:.2f} {layout.core[3]:.2f} um"),
        ("core_area_um2", f"{layout.core_area:.1f}"),
        ("function_cells", len(layout.cells["function"])),
        ("function_area_um2", f"{areas['function']:.1f}"),
        ("spare_area_um2", f"{areas['spare']:.1f}  (gates and their tie cells)"),
        ("decap_area_um2", f"{areas['decap']:.1f}"),
        ("fill_area_um2", f"{areas['fill']:.1f}"),
        ("antenna_area_um2", f"{areas['antenna']:.1f}"),
        ("macro_area_um2", f"{areas['macro']:.1f}"),
        ("utilization_pct", f"{100 * value:.2f}  (function cells and macros over the core)"),
        ("utilization_all_pct", f"{100 * with_extras:.2f}  (spares, decap and antenna diodes too)"),
        ("target_pct", f"{100 * target:.2f}  ({target_source})"),
        ("allowed_pct", f"{100 * low:.2f} to {100 * high:.2f}"),
        ("result", "PASS" if ok else "FAIL"),
    ]))
    return ok, f"{100 * value:.2f}% for {100 * low:.2f}% to {100 * high:.2f}%"


def decap(args):
    layout = Layout("decap", args.design)
    if not layout.cells["decap"]:
        fail("decap", "no decap cells")
    if not layout.cells["function"]:
        fail("decap", "no function cells")

    # Sum function cells and decap by the tile that holds each center
    size = args.tile
    tiles = defaultdict(lambda: [0.0, 0.0])
    for role, column in (("function", 0), ("decap", 1)):
        for cell in layout.cells[role]:
            key = (math.floor((cell["x"] - layout.core[0]) / size), math.floor((cell["y"] - layout.core[1]) / size))
            tiles[key][column] += cell["area"]
    judged = {key: areas for key, areas in tiles.items() if areas[0] > 0}
    failing = sorted((areas[1] / areas[0], key) for key, areas in judged.items() if areas[1] < args.ratio * areas[0])
    worst_ratio, worst = min((areas[1] / areas[0], key) for key, areas in judged.items())

    def where(key):
        x = layout.core[0] + key[0] * size
        y = layout.core[1] + key[1] * size
        return f"tile ({key[0]}, {key[1]}) at ({x:.2f}, {y:.2f})"

    function_area = layout.area("function")
    decap_area = layout.area("decap")
    total_ok = decap_area >= args.ratio * function_area
    say(f"{len(judged)} tiles of {size:g} um hold function cells, {len(failing)} under {100 * args.ratio:g}% decap")
    say(f"worst {where(worst)}: decap {tiles[worst][1]:.1f} um2 for {tiles[worst][0]:.1f} um2 "
        f"of cells, {100 * worst_ratio:.2f}%")
    for ratio, key in failing[:10]:
        say(f"FAIL decap in {where(key)}: {100 * ratio:.2f}% ({tiles[key][1]:.1f} for {tiles[key][0]:.1f} um2)")
    say(f"{'pass' if total_ok else 'FAIL'} decap in total {decap_area:.1f} um2 for {function_area:.1f} um2 of cells, "
        f"{100 * decap_area / function_area:.2f}%")

    ok = total_ok and not failing
    lines = table([
        ("tile_um", f"{size:g}, from the core origin ({layout.core[0]:.2f}, {layout.core[1]:.2f})"),
        ("required_pct", f"{100 * args.ratio:g} of each tile's function cell area"),
        ("function_area_um2", f"{function_area:.1f}"),
        ("decap_area_um2", f"{decap_area:.1f}"),
        ("decap_pct", f"{100 * decap_area / function_area:.2f}"),
        ("decap_cells", len(layout.cells["decap"])),
        ("tiles_with_cells", len(judged)),
        ("tiles_failing", len(failing)),
        ("worst_tile", f"{where(worst)}, {100 * worst_ratio:.2f}%"),
        ("result", "PASS" if ok else "FAIL"),
    ])
    lines += ["", "Every tile, by row from the south and column from the west", "",
              "column  row  x (um)  y (um)  cells (um2)  decap (um2)  decap (%)"]
    lines += [f"{key[0]:6d}  {key[1]:3d}  {layout.core[0] + key[0] * size:7.2f}  {layout.core[1] + key[1] * size:7.2f}"
              f"  {areas[0]:11.1f}  {areas[1]:11.1f}  {100 * areas[1] / areas[0]:9.2f}"
              for key, areas in sorted(judged.items(), key=lambda item: (item[0][1], item[0][0]))]
    if failing:
        lines += ["", "Tiles under the limit, worst first", ""]
        lines += [f"{where(key)}  {100 * ratio:.2f}%  decap {tiles[key][1]:.1f} um2  cells {tiles[key][0]:.1f} um2"
                  for ratio, key in failing[:50]]
        if len(failing) > 50:
            lines.append(f"and {len(failing) - 50} more")
    write_report(lines)
    return ok, f"{len(failing)} of {len(judged)} tiles fail, worst {100 * worst_ratio:.2f}%"


def driven_by_tie(net):
    """Why the net is not a tie cell's output, or None when it is."""
    if net is None:
        return "unconnected"
    if net.getSigType() in SUPPLY:
        return f"on supply net {plain(net.getName())}"
    name = plain(net.getName())
    drivers = [term for term in net.getITerms() if term.getIoType() in ("OUTPUT", "INOUT")]
    ports = [term.getName() for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
    if ports:
        return f"net {name} is driven by port {plain(ports[0])}"
    if not drivers:
        return f"net {name} has no driver"
    others = [term for term in drivers if not TIE.match(term.getInst().getMaster().getName())]
    if others:
        inst = others[0].getInst()
        return f"net {name} is driven by {plain(inst.getName())} ({inst.getMaster().getName()})"
    return None


def spares(args):
    layout = Layout("spares", args.design)
    members = layout.cells["spare"]
    gates = [cell for cell in members if not TIE.match(cell["master"])]
    if not gates:
        fail("spares", "no spare gates")
    function_area = layout.area("function")
    if function_area == 0:
        fail("spares", "no function cells")
    failures = 0

    # Sum the spares by group. Their own tie cells count in the area but give no reach.
    groups = defaultdict(list)
    for cell in gates:
        groups[int(SPARE.match(cell["name"]).group(1))].append(cell)
    gate_area = sum(cell["area"] for cell in gates)
    spare_area = sum(cell["area"] for cell in members)
    area_ok = spare_area >= args.area_ratio * function_area
    failures += not area_ok
    sizes = sorted(len(group) for group in groups.values())
    say(f"{len(groups)} spare groups of {sizes[0]} to {sizes[-1]} gates, {len(gates)} gates and "
        f"{len(members) - len(gates)} tie cells")
    say(f"{'pass' if area_ok else 'FAIL'} spare area {spare_area:.1f} um2, {100 * spare_area / function_area:.2f}% "
        f"of {function_area:.1f} um2 of cells, {100 * gate_area / function_area:.2f}% without the tie cells")

    # Measure from every flop to the nearest spare gate
    reach = args.distance
    buckets = defaultdict(list)
    for cell in gates:
        buckets[(math.floor(cell["x"] / reach), math.floor(cell["y"] / reach))].append(cell)
    flops = [cell for cell in layout.cells["function"] if SEQUENTIAL.match(cell["master"])]
    if not flops:
        fail("spares", "no flops")
    far = []
    worst = (-1.0, None, None)
    for flop in flops:
        column, row = math.floor(flop["x"] / reach), math.floor(flop["y"] / reach)
        near = [cell for dx in (-1, 0, 1) for dy in (-1, 0, 1) for cell in buckets.get((column + dx, row + dy), ())]
        distance, spare = min(((math.hypot(c["x"] - flop["x"], c["y"] - flop["y"]), c["name"]) for c in near),
                              default=(math.inf, None))
        if distance > reach:
            distance, spare = min((math.hypot(c["x"] - flop["x"], c["y"] - flop["y"]), c["name"]) for c in gates)
            far.append((distance, flop["name"], spare))
        if distance > worst[0]:
            worst = (distance, flop["name"], spare)
    far.sort(reverse=True)
    failures += bool(far)
    say(f"{'pass' if not far else 'FAIL'} {len(flops)} flops and latches, {len(far)} farther than {reach:g} um "
        f"from a spare gate, worst {worst[1]} at {worst[0]:.1f} um from {worst[2]}")
    for distance, flop, spare in far[:10]:
        say(f"FAIL flop {flop} is {distance:.1f} um from the nearest spare gate {spare}")

    # Trace every spare input to a tie cell
    loose = []
    for cell in gates:
        for term in cell["inst"].getITerms():
            if term.getIoType() != "INPUT" or term.getSigType() in SUPPLY:
                continue
            reason = driven_by_tie(term.getNet())
            if reason:
                loose.append((f"{cell['name']}/{term.getMTerm().getName()}", reason))
    failures += bool(loose)
    say(f"{'pass' if not loose else 'FAIL'} spare inputs tied, {len(loose)} untied")
    for pin, reason in loose[:10]:
        say(f"FAIL spare input {pin} is not tied: {reason}")

    ok = failures == 0
    lines = table([
        ("function_area_um2", f"{function_area:.1f}"),
        ("spare_groups", len(groups)),
        ("spare_gates", len(gates)),
        ("gates_per_group", f"{sizes[0]} to {sizes[-1]}"),
        ("spare_area_um2", f"{spare_area:.1f}  (gates and their tie cells)"),
        ("spare_gate_area_um2", f"{gate_area:.1f}"),
        ("spare_pct", f"{100 * spare_area / function_area:.2f}  (required {100 * args.area_ratio:g})"),
        ("spare_gate_pct", f"{100 * gate_area / function_area:.2f}"),
        ("flops", f"{len(flops)}  (flops and latches)"),
        ("flops_far", f"{len(far)}  (farther than {reach:g} um)"),
        ("worst_flop", f"{worst[1]}, {worst[0]:.1f} um from {worst[2]}"),
        ("untied_inputs", len(loose)),
        ("result", "PASS" if ok else "FAIL"),
    ])
    lines += ["", "Spare groups, for an ECO to find them", "", "group  x (um)  y (um)  gates"]
    for number in sorted(groups):
        group = sorted(groups[number], key=lambda cell: cell["name"])
        x = sum(cell["x"] for cell in group) / len(group)
        y = sum(cell["y"] for cell in group) / len(group)
        lines.append(f"{number:5d}  {x:7.1f}  {y:7.1f}  " + " ".join(f"{cell['name']} ({cell['master']})" for cell in group))
    if far:
        lines += ["", "Flops out of reach", ""] + [f"{flop}  {distance:.1f} um  nearest {spare}"
                                                    for distance, flop, spare in far[:50]]
    if loose:
        lines += ["", "Spare inputs not tied", ""] + [f"{pin}  {reason}" for pin, reason in loose[:50]]
    write_report(lines)
    return ok, f"{len(groups)} groups, {100 * spare_area / function_area:.2f}% of cell area, " \
               f"worst flop {worst[0]:.1f} um, {len(loose)} untied inputs"


def main():
    global report_path, report_title
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(prog="layout_metrics.py", description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, help):
        sub = commands.add_parser(name, help=help)
        sub.add_argument("--design", required=True, help="placed or final database (.odb)")
        sub.add_argument("--report", required=True, help="text report to write")
        return sub

    sub = command("utilization", "core utilization against the level's target")
    sub.add_argument("--targets", required=True, help="the level's floorplan.toml")
    sub.add_argument("--plan", help="floorplan.txt of the plan, for a level whose targets hold no utilization")
    sub.add_argument("--growth", type=float, help="growth bound over the target, before the targets' own")
    sub = command("decap", "decap area in every tile")
    sub.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    sub.add_argument("--ratio", type=float, default=0.05, help="decap over function cell area in each tile")
    sub = command("spares", "spare gate area, reach and ties")
    sub.add_argument("--area-ratio", type=float, default=0.01, help="spare area over function cell area")
    sub.add_argument("--distance", type=float, default=150.0, help="reach from a flop to a spare gate in um")
    args = parser.parse_args(argv)

    report_path = args.report
    report_title = f"{args.command.capitalize()} of {args.design}"
    checks = {"utilization": utilization, "decap": decap, "spares": spares}

    # Leave a failing report behind should the tool crash while reading the database
    write_report(["result  FAIL: the check did not finish"])
    ok, summary = checks[args.command](args)
    say(f"report in {args.report}, {time.monotonic() - started:.1f} s")
    print(f"{'PASS' if ok else 'FAIL'} {args.command}: {summary}", flush=True)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
