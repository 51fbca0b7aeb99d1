"""Writes a faulty copy of the delivered GDS for the PHY trial's stream cases.

renamed: the top cell under another name, so that the top's copies would
stay empty; the stream must refuse it.
via: one more cut in a via cell that the top uses too, so that the copy's
cell of that name differs from the top's; the stream must refuse it.
"""

import sys

import klayout.db as db

fault, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

if fault == "renamed":
    top.name = top.name + "_other"
elif fault == "via":
    via = layout.cell("VIA_VIA12")
    if via is None:
        sys.exit(f"{source}: no cell VIA_VIA12")
    cut = layout.layer(21, 0)
    via.shapes(cut).insert(db.Box(400, 400, 472, 472))
else:
    sys.exit(f"unknown fault {fault}")

layout.write(target)
