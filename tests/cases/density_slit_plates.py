#!/usr/bin/env python3
"""Writes a 2 mm test layout with three 100 um Metal1 plates: one without slits, one with 1% and one with 9%."""

import sys

import klayout.db as db

METAL1 = 8
SLIT = 24

if len(sys.argv) != 3:
    sys.exit("usage: density_slit_plates.py GDS TOP")
target, name = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(name)
metal = layout.layer(METAL1, 0)
slit = layout.layer(METAL1, SLIT)

# PLATES
for left, slit_side in ((0, 0), (200, 10), (400, 30)):
    top.shapes(metal).insert(db.DBox(left, 0, left + 100, 100))
    if slit_side:
        top.shapes(slit).insert(db.DBox(left + 30, 30, left + 30 + slit_side, 30 + slit_side))

# The corner square sets the die at 2 mm, so that the deck's window grid has more than one
# window a side.
top.shapes(metal).insert(db.DBox(1999, 1999, 2000, 2000))
layout.write(target)
print(f"slit plates: {target}, top {name}, plates at 0, 200 and 400 um with 0%, 1% and 9% of slits")
