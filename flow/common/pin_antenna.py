# Antenna areas of a level's signal pins, written into its abstract LEF
#
# Run as: openroad -no_init -python -exit flow/common/pin_antenna.py
#   with PIN_ANTENNA_SOURCE (the routed database) and PIN_ANTENNA_LEF (its abstract, rewritten
#   in place); flow/common/pin_antenna.tcl runs it from the views' scripts.
#
# write_abstract_lef gives the pins no antenna values. The level above then sees no gate
# behind an input, and its antenna check and repair neither report nor mend a long wire that
# ends on one. Each input pin gets the gate area of the cells that its net reaches inside the
# level (ANTENNAGATEAREA), and each output pin the diffusion area of its driver
# (ANTENNADIFFAREA), both summed from the cells' own LEF values, as a standard cell's pins
# carry them. The wire inside the level between the pin and those cells is not counted.

import os
import re
import sys

from openroad import Design, Tech


def fail(message):
    print(f"views: pin antenna: {message}")
    sys.exit(1)


source = os.environ["PIN_ANTENNA_SOURCE"]
lef_path = os.environ["PIN_ANTENNA_LEF"]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

areas = {}
connected = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    areas[bterm.getName()] = (bterm.getIoType(), gate, diffusion)
    connected[bterm.getName()] = len(net.getITerms()) > 0

with open(lef_path) as file:
    text = file.read()

# Each signal pin takes the antenna lines after its DIRECTION and USE lines
counts = {"gate": 0, "diffusion": 0, "unread": 0}
UNREAD = "# unread input: no cell behind this pin"
missing = []


def annotate(match):
    name, direction = match.group(1), match.group(2)
    if name not in areas:
        return match.group(0)
    io_type, gate, diffusion = areas[name]
    if io_type != direction:
        fail(f"pin {name} is {direction} in the LEF and {io_type} in {source}")
    lines = []
    if gate > 0:
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        counts["gate"] += 1
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        counts["diffusion"] += 1
    if direction == "INPUT" and gate <= 0 and diffusion <= 0 and not connected[name]:
        # An input that reaches no cell has no gate to protect: said so in the LEF
        lines.append(f"    {UNREAD}")
        counts["unread"] += 1
    elif (direction == "INPUT" and gate <= 0) or (direction == "OUTPUT" and diffusion <= 0):
        missing.append(f"{name} ({direction})")
    return match.group(0) + "".join("\n" + line for line in lines)


pattern = re.compile(r"^  PIN (\S+)\n    DIRECTION (\w+) ;(?:\n    USE \w+ ;)?", re.M)
if "ANTENNAGATEAREA" in text or "ANTENNADIFFAREA" in text:
    fail(f"{lef_path} already has antenna values")
text = pattern.sub(annotate, text)
if missing:
    fail(f"no gate or driver inside the level behind {len(missing)} pins: {', '.join(missing[:10])}")

with open(lef_path, "w") as file:
    file.write(text)
inputs = sum(1 for io_type, _, _ in areas.values() if io_type == "INPUT")
outputs = sum(1 for io_type, _, _ in areas.values() if io_type == "OUTPUT")
print(f"views: pin antenna: {counts['gate']} pins with ANTENNAGATEAREA ({inputs} inputs), "
      f"{counts['diffusion']} with ANTENNADIFFAREA ({outputs} outputs), {counts['unread']} unread inputs, "
      f"in {lef_path}")
