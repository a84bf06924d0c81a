#!/usr/bin/env python3
"""Copies a GDS with its top cell renamed."""

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: density_rename_top.py GDS COPY NAME")
source, target, name = sys.argv[1:]

layout = db.Layout()
layout.read(source)
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit(f"rename top: {source} has {len(tops)} top cells")
old = tops[0].name
layout.rename_cell(tops[0].cell_index(), name)
layout.write(target)
print(f"rename top: {old} of {source} renamed {name}, written to {target}")
