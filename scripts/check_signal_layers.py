#!/usr/bin/env python3
"""Signal routing stays on Metal1 to Metal5.

Stands in for signoff's routing top_layer item on this padded chip, which counts the chip's own
ports: they are pins on TopMetal2 at the bond pads. The check reads the final DEF and fails on any
wire of a signal net above Metal5, and on any port pin above Metal5 that is not at a bond pad's
centre, 105 um inside the die's edge.
"""
import argparse
import re
import sys
from pathlib import Path

TOP_LAYERS = ("TopMetal1", "TopMetal2")
BOND_PAD_OFFSET_UM = 105.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

try:
    text = Path(args.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
except (OSError, AttributeError, ValueError) as error:
    print(f"FAIL signal-layers: cannot run: {args.def_file}: {error}")
    sys.exit(1)

failures = []
wires = 0
for net in nets.split(";"):
    name = net.split()[1] if len(net.split()) > 1 else ""
    for layer in TOP_LAYERS:
        if re.search(rf"\b{layer}\b", net):
            wires += 1
            failures.append(f"net {name} has wires on {layer}")
            break

top_pins = 0
for pin in re.split(r"\n\s*- ", pins):
    layer = re.search(r"\+ LAYER (\S+)", pin)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin)
    if not layer or layer.group(1) not in TOP_LAYERS or re.search(r"\+ USE (POWER|GROUND)", pin):
        continue
    top_pins += 1
    if not place:
        failures.append(f"pin {pin.split()[0]} on {layer.group(1)} has no place")
        continue
    x, y = (float(v) / units for v in place.groups())
    edges = (x - die[0], die[2] - x, y - die[1], die[3] - y)
    if min(abs(edge - BOND_PAD_OFFSET_UM) for edge in edges) > 1.0:
        failures.append(f"pin {pin.split()[0]} on {layer.group(1)} at ({x:.1f}, {y:.1f}) um is not at a bond pad")

summary = (f"{wires} signal nets with wires above Metal5, {top_pins} port pin shapes above Metal5, "
           f"all at bond pads unless listed, in {args.def_file}")
if failures:
    for failure in failures[:20]:
        print(f"signal-layers: {failure}")
    print(f"FAIL signal-layers: {len(failures)} faults; {summary}")
    sys.exit(1)
print(f"PASS signal-layers: {summary}")
