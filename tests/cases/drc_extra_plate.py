#!/usr/bin/env python3
"""Copies a GDS and draws a TopMetal2 plate with no slit in its top cell.

Usage: drc_extra_plate.py IN.gds OUT.gds TOP X0 Y0 X1 Y1 (um)
A plate wider than 30 um each way breaks the kit's Slt.c.TM2, which the extra-rules check
(scripts/drc_extra.py) must then report.
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

source, target, top_name = sys.argv[1:4]
x0, y0, x1, y1 = map(float, sys.argv[4:8])
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {source}")
top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(x0, y0, x1, y1))
layout.write(target)
print(f"{target}: TopMetal2 plate ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um in {top_name}")
