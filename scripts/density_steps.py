#!/usr/bin/env python3
"""Metal density steps between 100 um windows."""

import argparse
import re
import sys
import time

import klayout.db as db

METALS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING, PIN, FILLER, SLIT = 0, 2, 22, 24
SRAM_NAME = re.compile(r"RM_IHPSG13_")


def log(message):
    print(f"density_steps: {message}", flush=True)


class Windows(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def sram_boxes(layout, top):
    """Boxes of every SRAM macro instance, in top cell coordinates (dbu)."""
    cache = {}

    def boxes_in(cell):
        if cell.cell_index() in cache:
            return cache[cell.cell_index()]
        found = []
        for inst in cell.each_inst():
            child = inst.cell
            if SRAM_NAME.match(child.name):
                found.append((child.name, inst.bbox()))
            elif child.child_cells() > 0:
                for name, box in boxes_in(child):
                    for trans in instance_transforms(inst):
                        found.append((name, box.transformed(trans)))
        cache[cell.cell_index()] = found
        return found

    return boxes_in(top)


def instance_transforms(inst):
    return list(inst.cell_inst.each_cplx_trans())


def give_up(report_path, reason, detail):
    log(detail)
    summary = f"FAIL: density_steps ({reason})"
    with open(report_path, "w") as report:
        report.write(f"{detail}\n\n{summary}\n")
    print(summary)
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--window", type=float, default=100.0, help="window size in um")
    # Oxide erosion grows with the density difference ("Dummy fill effect on CMP planarity",
    # section 3), and the field thickness follows the window-averaged density (the thesis on
    # copper plating and CMP pattern dependencies, sections 5.4 and 6.3).
    parser.add_argument("--limit", type=float, default=15.0, help="largest allowed step in points")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--absent", action="append", default=[], metavar="LAYER",
                        help="a metal that this level does not draw, reported and not judged")
    args = parser.parse_args()
    started = time.time()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        return give_up(args.report, "GDS not readable", f"cannot read {args.gds}: {error}")
    if args.top:
        if not layout.has_cell(args.top):
            return give_up(args.report, "top cell not found", f"no cell {args.top} in {args.gds}")
        top = layout.cell(args.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            return give_up(args.report, "top cell not decided", f"{len(tops)} top cells in {args.gds}; name one with --top")
        top = tops[0]
    die = top.bbox()
    if die.empty():
        return give_up(args.report, "empty top cell", f"top cell {top.name} is empty")
    dbu = layout.dbu
    log(f"{args.gds}: top {top.name}, die {die.to_dtype(dbu)}")

    # Leave out windows over SRAMs
    step = int(round(args.window / dbu))
    columns = -(-die.width() // step)
    rows = -(-die.height() // step)
    srams = sram_boxes(layout, top)
    excluded = set()
    for _name, box in srams:
        for ix in range(columns):
            for iy in range(rows):
                window = window_box(die, step, ix, iy)
                if window.overlaps(box):
                    excluded.add((ix, iy))
    log(f"{columns} x {rows} windows of {args.window:g} um, {len(srams)} SRAM instances, "
        f"{len(excluded)} windows left out")

    # Measure each metal
    lines = [
        f"Density steps of {args.gds} (top {top.name})",
        f"Windows of {args.window:g} um from the die origin {die.p1.to_dtype(dbu)}, "
        f"{columns} x {rows}, {len(excluded)} over SRAMs left out; limit {args.limit:g} points",
        "",
        f"{'layer':<10} {'min %':>7} {'max %':>7} {'step':>6}  windows (column,row)  result",
    ]
    failed = []
    for name, number in METALS:
        if name in args.absent:
            log(f"{name}: not drawn at this level, not judged")
            lines.append(f"{name:<10} not drawn at this level{'':>19}not judged")
            continue
        indexes = {datatype: layout.find_layer(number, datatype) for datatype in (DRAWING, PIN, FILLER, SLIT)}
        metal = [index for datatype, index in indexes.items() if datatype != SLIT and index is not None]
        if all(top.begin_shapes_rec(index).at_end() for index in metal):
            log(f"{name}: no shapes on {number}/0, {number}/2 or {number}/22")
            lines.append(f"{name:<10} no shapes{'':>34}FAIL")
            failed.append(f"{name} unreadable")
            continue
        density = measure(layout, top, die, step, columns, rows, metal, indexes[SLIT], args.threads)
        kept = {key: value for key, value in density.items() if key not in excluded}
        if len(density) != columns * rows or not kept:
            log(f"{name}: {len(density)} of {columns * rows} windows measured")
            lines.append(f"{name:<10} windows missing{'':>28}FAIL")
            failed.append(f"{name} windows missing")
            continue
        worst = (0.0, None, None)
        for (ix, iy), value in kept.items():
            for neighbour in ((ix + 1, iy), (ix, iy + 1)):
                if neighbour in kept:
                    difference = abs(value - kept[neighbour]) * 100.0
                    if difference > worst[0]:
                        worst = (difference, (ix, iy), neighbour)
        low = min(kept.values()) * 100.0
        high = max(kept.values()) * 100.0
        verdict = "PASS" if worst[0] <= args.limit else "FAIL"
        pair = f"({worst[1][0]},{worst[1][1]})-({worst[2][0]},{worst[2][1]})" if worst[1] else "-"
        lines.append(f"{name:<10} {low:7.2f} {high:7.2f} {worst[0]:6.2f}  {pair:<21} {verdict}")
        if worst[1]:
            first = window_box(die, step, *worst[1]).to_dtype(dbu)
            second = window_box(die, step, *worst[2]).to_dtype(dbu)
            lines.append(f"{'':<10} {kept[worst[1]] * 100:.2f} % at {first}, {kept[worst[2]] * 100:.2f} % at {second}")
        log(f"{name}: density {low:.2f} to {high:.2f} %, largest step {worst[0]:.2f} points {pair}")
        if verdict == "FAIL":
            failed.append(f"{name} step {worst[0]:.2f} at {pair}")

    # Write the report
    summary = "PASS: density_steps" if not failed else "FAIL: density_steps (" + "; ".join(failed) + ")"
    lines += ["", summary, ""]
    with open(args.report, "w") as report:
        report.write("\n".join(lines))
    log(f"report {args.report}, {time.time() - started:.1f} s")
    print(summary)
    return 0 if not failed else 1


def window_box(die, step, ix, iy):
    box = db.Box(die.left + ix * step, die.bottom + iy * step,
                 die.left + (ix + 1) * step, die.bottom + (iy + 1) * step)
    return box & die


def measure(layout, top, die, step, columns, rows, metal, slit, threads):
    """Density of each window, clipped to the die."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tiles(columns, rows)
    for position, index in enumerate(metal):
        processor.input(f"m{position}", layout, top.cell_index(), index)
    # Keep the region referenced: the processor does not own it
    die_region = db.Region(die)
    processor.input("die", die_region)
    if slit is not None:
        processor.input("slit", layout, top.cell_index(), slit)
    receiver = Windows()
    processor.output("density", receiver)
    union = " + ".join(f"m{position}" for position in range(len(metal)))
    cut = " - slit" if slit is not None else ""
    processor.queue(
        f"var area = (_tile & die).area; "
        f"_output(density, area > 0 ? to_f(((({union}){cut}) & _tile & die).area) / to_f(area) : 0.0)"
    )
    processor.execute("density")
    return receiver.values


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        log(f"error: {error!r}")
        print("FAIL: density_steps (error while measuring)")
        sys.exit(2)
