#!/usr/bin/env python3
"""Pin order check."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

EDGES = ("west", "east", "north", "south")
ASTRAY = ("unplaced", "inside", "corner")
BIT_RE = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_report(path):
    """Pins of each edge in their order, and the pins on no edge."""
    edges = {edge: [] for edge in EDGES}
    astray = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 5 and fields[0] in ASTRAY:
            astray.append(fields[4])
            continue
        if len(fields) != 5 or fields[0] not in EDGES or not re.fullmatch(r"\d+", fields[3]):
            fail(f"{path} line {number} is not 'edge layer position_um order pin': {line}")
        try:
            position = float(fields[2])
        except ValueError:
            fail(f"{path} line {number} has no position: {line}")
        edges[fields[0]].append((int(fields[3]), position, fields[1], fields[4]))
    for edge, pins in edges.items():
        pins.sort()
        if [pin[0] for pin in pins] != list(range(1, len(pins) + 1)):
            fail(f"{path}: the {edge} edge's order does not count 1, 2, 3 and so on")
        positions = [pin[1] for pin in pins]
        falling = edge in ("west", "east")
        if any((first <= second) if falling else (first >= second) for first, second in zip(positions, positions[1:])):
            fail(f"{path}: the {edge} edge's order does not follow the positions")
    return edges, astray


def expand(entries, names, edge, problems):
    """Pin names in the order the entries give, a bus from bit 0."""
    order = []
    for entry in entries:
        if entry in names:
            order.append(entry)
            continue
        bits = sorted(int(match.group(2)) for match in map(BIT_RE.match, names) if match and match.group(1) == entry)
        if not bits:
            problems.append(f"{edge}: {entry} has no pin in the report")
        elif bits != list(range(len(bits))):
            problems.append(f"{edge}: {entry} has bits {bits[0]} to {bits[-1]} with gaps")
        order.extend(f"{entry}[{bit}]" for bit in bits)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="pin order report of scripts/pin_order.py")
    parser.add_argument("--targets", required=True, help="floorplan targets (TOML) with a [pins] table")
    args = parser.parse_args()

    # Read the report and the floorplan's pin lists
    print(f"pin_order: checking {args.report} against {args.targets}")
    edges, astray = read_report(args.report)
    if not any(edges.values()) and not astray:
        fail(f"{args.report} holds no pin")
    pins = tomllib.loads(Path(args.targets).read_text()).get("pins")
    if not pins:
        fail(f"{args.targets} has no [pins] table")
    planned = [edge for edge in EDGES if edge in pins]
    if not planned:
        fail(f"{args.targets} lists no edge under [pins]")
    names = {pin[3] for pinned in edges.values() for pin in pinned} | set(astray)

    # Compare each edge's pins with the floorplan's order
    problems = [f"{name} is on no single edge" for name in astray]
    claimed = set()
    for edge in planned:
        expected = expand(pins[edge], names, edge, problems)
        claimed.update(expected)
        found = [pin[3] for pin in edges[edge]]
        vertical = edge in ("west", "east")
        layer = pins.get("layer") or pins.get("horizontal_layer" if vertical else "vertical_layer")
        if not layer:
            problems.append(f"{edge}: {args.targets} names no pin layer")
        wrong_layer = [pin[3] for pin in edges[edge] if pin[2] != layer]
        if wrong_layer:
            problems.append(f"{edge}: {len(wrong_layer)} pins off {layer}, such as {wrong_layer[0]}")
        if found == expected:
            print(f"pin_order: {edge} edge, {len(found)} pins in the floorplan's order")
            continue
        first = next(index for index in range(max(len(found), len(expected)))
                     if index >= len(found) or index >= len(expected) or found[index] != expected[index])
        saw = found[first] if first < len(found) else "the edge's end"
        wanted = expected[first] if first < len(expected) else "the edge's end"
        problems.append(f"{edge}: pin {first + 1} is {saw}, where the floorplan puts {wanted}")
        missing = [name for name in expected if name not in found]
        if missing:
            problems.append(f"{edge}: {len(missing)} pins elsewhere, such as {missing[0]}")

    # Check that no pin stands on an edge the floorplan leaves empty or out of its lists
    stray = sorted(pin[3] for edge in EDGES for pin in edges[edge] if pin[3] not in claimed)
    if stray:
        problems.append(f"{len(stray)} pins in no list of the floorplan, such as {stray[0]}")

    # Report each difference, then the verdict
    for problem in problems:
        print(f"pin_order: {problem}")
    total = sum(len(pinned) for pinned in edges.values())
    if problems:
        count = f"{len(problems)} difference" + ("s" if len(problems) > 1 else "")
        fail(f"pin order of {args.report} differs from {args.targets}, {count}")
    print(f"PASS: pin order, {total} pins on {len(planned)} edges as {args.targets} orders them")


if __name__ == "__main__":
    main()
