"""Antenna faults of a GDS, from the report of the kit's antenna deck."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The cumulative ratio that each of the deck's ratio rules judges
STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"[=:] (\d+(?:\.\d+)?)\.?$")


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = LIMIT.search(description.strip())
        if match:
            limits[name] = float(match.group(1))
    if not limits:
        fail(f"{path} lists no rule with a limit")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no item list")
    faults = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = ""
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                shape = text[len("polygon:"):].strip()
                continue
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = values.get(STEPS.get(layer, ""))
        if rule.startswith(("Ant.b_", "Ant.d_", "Ant.e_", "Ant.f_")) and ratio is None:
            fail(f"{path}: item of {rule} at {shape} carries no ratio")
        faults.append((rule, cell, shape, layer, ratio, limits.get(rule)))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--out", required=True, help="text report to write")
    parser.add_argument("--stand", type=float, required=True,
                        help="highest cumulative metal ratio that may stand over the rule's limit")
    args = parser.parse_args()
    if not Path(args.report).is_file():
        fail(f"no report {args.report}")
    faults = read_report(args.report)

    # One line per gate shape at its worst layer
    gates = {}
    other = []
    for rule, cell, shape, layer, ratio, limit in faults:
        if rule.startswith("Ant.b_"):
            key = (cell, shape)
            if key not in gates or ratio > gates[key][1]:
                gates[key] = (layer, ratio, limit)
        else:
            other.append((rule, cell, shape, ratio))
    lines = []
    over = 0
    for (cell, shape), (layer, ratio, limit) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        standing = ratio <= args.stand
        over += not standing
        lines.append(f"{'stands' if standing else 'FAIL':6}  {ratio:8.1f}  on {layer:9} against {limit:.0f}  "
                     f"gate {shape} in {cell}")
    for rule, cell, shape, ratio in other:
        lines.append(f"FAIL    {rule} gate {shape} in {cell}" + ("" if ratio is None else f", ratio {ratio:.1f}"))
    verdict = "pass" if over == 0 and not other else "FAIL"
    summary = (f"{verdict} antenna: gate shapes over the cumulative metal ratio {len(gates)}, over {args.stand:.0f} {over}, "
               f"faults of other rules {len(other)}")
    Path(args.out).write_text("\n".join([summary] + lines) + "\n")
    print(summary)
    for line in lines[:20]:
        print(line)
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
