"""Writes a faulty copy of the macro abstract for the PHY trial's bad cases.

mirrored: every pin mirrored about the vertical centre line, so the eq pins
lie on the east edge; the placement check must refuse it.
stub: one more M8 piece of VDD, 2 um long from the x given, which must lie
between two of the top's M9 VDD straps, so that no via reaches it; the
supply check must refuse it.
"""

import re
import sys

fault, source, target = sys.argv[1:4]
stub_x = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
with open(source) as lef:
    text = lef.read()
width = float(re.search(r"SIZE ([0-9.]+) BY", text).group(1))
pins, obstruction = text.split("\n  OBS\n", 1)

if fault == "mirrored":
    def mirror(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{width - x2:.3f} {y1:.3f} {width - x1:.3f} {y2:.3f} ;"
    pins = re.sub(r"(RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", mirror, pins)
elif fault == "stub":
    # The first VDD strap, at its height, 1 um above its top edge: a separate piece.
    vdd = re.search(r"(  PIN VDD\n.*?LAYER M8 ;\n)(\s+RECT\s+[0-9.]+ ([0-9.]+) [0-9.]+ ([0-9.]+) ;\n)", pins, re.S)
    if not vdd:
        sys.exit(f"{source}: no M8 VDD pin")
    low, high = float(vdd.group(3)), float(vdd.group(4))
    stub = f"        RECT  {stub_x:.3f} {high + 1.0:.3f} {stub_x + 2.0:.3f} {high + 1.0 + (high - low):.3f} ;\n"
    pins = pins[:vdd.end()] + stub + pins[vdd.end():]
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as out:
    out.write(pins + "\n  OBS\n" + obstruction)
