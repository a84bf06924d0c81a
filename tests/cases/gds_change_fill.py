#!/usr/bin/env python3
"""Copies a GDS with the Activ fill shape nearest the die centre shrunk on every side."""

import sys

import klayout.db as db

ACTIV_FILLER = (1, 22)
SHRINK = 0.05                            # um a side, well above the 5 nm grid

if len(sys.argv) != 3:
    sys.exit("usage: gds_change_fill.py GDS COPY")
source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit(f"change fill: {source} has {len(tops)} top cells")
top = tops[0]
index = layout.find_layer(*ACTIV_FILLER)
if index is None or top.shapes(index).is_empty():
    sys.exit(f"change fill: no Activ fill in {top.name} of {source}")

centre = top.bbox().center()
shape = min(top.shapes(index).each(),
            key=lambda item: (item.bbox().center().distance(centre), item.bbox().left, item.bbox().bottom))
old = shape.polygon
shrunk = db.Region(old).sized(-round(SHRINK / layout.dbu))
if shrunk.count() != 1:
    sys.exit(f"change fill: Activ fill {old} does not shrink to one shape")
new = list(shrunk.each())[0]
shape.polygon = new
layout.write(target)


def microns(box):
    return f"({box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f};" \
           f"{box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f})"


print(f"change fill: Activ fill {microns(old.bbox())} um in {top.name} shrunk by {SHRINK} um a side "
      f"to {microns(new.bbox())} um, written to {target}")
