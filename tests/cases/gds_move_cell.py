#!/usr/bin/env python3
"""Copies a GDS with the top's standard cell nearest the die centre moved east by one site."""

import sys

import klayout.db as db

SITE = 0.48                              # CoreSite width, um

if len(sys.argv) != 3:
    sys.exit("usage: gds_move_cell.py GDS COPY")
source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit(f"move cell: {source} has {len(tops)} top cells")
top = tops[0]
centre = top.bbox().center()

# Logic cells only, so that the move is not hidden in a gap of fillers
candidates = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("sg13g2_") or any(word in name for word in ("fill", "decap", "tap", "antenna")):
        continue
    distance = instance.bbox().center().distance(centre)
    candidates.append((distance, name, instance.trans.disp.x, instance.trans.disp.y, instance))
if not candidates:
    sys.exit(f"move cell: no standard cell placed in {top.name} of {source}")
_, name, x, y, instance = min(candidates, key=lambda item: item[:4])

step = round(SITE / layout.dbu)
instance.transform(db.Trans(step, 0))
layout.write(target)
dbu = layout.dbu
print(f"move cell: {name} at ({x * dbu:.3f}, {y * dbu:.3f}) um in {top.name} moved east by {step * dbu:.3f} um "
      f"to ({instance.trans.disp.x * dbu:.3f}, {instance.trans.disp.y * dbu:.3f}) um, written to {target}")
