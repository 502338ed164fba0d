"""Pin order report."""

import argparse
from pathlib import Path

import odb

# West and east edges read from north to south, north and south edges from west to east
EDGES = ("west", "east", "north", "south")


def pin_place(bterm, die):
    """Edge, layers and centre of a pin's shapes, or None when it has none."""
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    x_min = min(box.xMin() for box in boxes)
    y_min = min(box.yMin() for box in boxes)
    x_max = max(box.xMax() for box in boxes)
    y_max = max(box.yMax() for box in boxes)
    layers = ",".join(sorted({box.getTechLayer().getName() for box in boxes}))
    touching = [edge for edge, on_edge in (("west", x_min <= die.xMin()), ("east", x_max >= die.xMax()),
                                           ("north", y_max >= die.yMax()), ("south", y_min <= die.yMin())) if on_edge]
    edge = touching[0] if len(touching) == 1 else "inside" if not touching else "corner"
    return edge, layers, (x_min + x_max) / 2, (y_min + y_max) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="the level's database (.odb)")
    parser.add_argument("--report", required=True, help="pin order report to write")
    args = parser.parse_args()

    # Read the database
    print(f"pin_order: reading {args.database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    units = db.getTech().getDbUnitsPerMicron()

    # Sort each edge's signal pins along it, and keep those on no edge apart
    placed = {edge: [] for edge in EDGES}
    astray = []
    supplies = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            continue
        place = pin_place(bterm, die)
        if place is None or place[0] not in placed:
            astray.append((bterm.getName(), place))
            continue
        edge, layers, x, y = place
        along = y if edge in ("west", "east") else x
        placed[edge].append((along / units, layers, bterm.getName()))
    for edge in EDGES:
        placed[edge].sort(key=lambda pin: -pin[0] if edge in ("west", "east") else pin[0])

    # Write one line per pin
    name = block.getName()
    lines = [f"# Pin order of {name}, written by scripts/pin_order.py from {args.database}",
             "# West and east edges run from north to south, north and south edges from west to east",
             f"# {supplies} supply pins left out",
             "# edge layer position_um order pin"]
    for edge in EDGES:
        for order, (along, layers, pin) in enumerate(placed[edge], start=1):
            lines.append(f"{edge} {layers} {along:.3f} {order} {pin}")
        print(f"pin_order: {len(placed[edge])} pins on the {edge} edge")
    for pin, place in sorted(astray):
        where = "unplaced" if place is None else place[0]
        layers = "-" if place is None else place[1]
        lines.append(f"{where} {layers} - - {pin}")
    if astray:
        print(f"pin_order: {len(astray)} pins on no single edge, such as {astray[0][0]}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"pin_order: wrote {args.report}")


# openroad -python ends with a traceback and status 1 on any SystemExit, so the script ends
# by returning
main()
